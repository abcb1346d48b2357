COLYTON-LDC integration notes
=============================

COLYTON-LDC is a hard block with one flat level. It is delivered in two
revisions from one frozen netlist: the base outline and a second outline
without a south strip of 6% of the base height. The west, east and north pins
have the same coordinates in both. This document lists what the chip needs to
know to place, feed, clock, constrain and program the block.

Pins and edges
--------------

Pixel input pins are on the west edge, pixel output pins on the east edge at the
height of the green plane's slice, and the APB port, both clocks, both resets
and the scan ports on the north edge, with ``clk`` towards the north-west
corner. The south edge has no pins, and no west or east pin lies in the south 6%
of the base outline, so the neighbour to the south can take that strip in the
second revision without moving any pin.

Signals use Metal1 to Metal5 only. Pins are on Metal2 (north edge) and Metal3
(west and east edges).

Timing budgets
--------------

Budgets are measured from the mean clock arrival at the block's registers.

===================  ==============  ================  ==========================
interface            clock           budget outside    notes
===================  ==============  ================  ==========================
``s_axis_*``         ``clk``         2.6 ns            both directions
``m_axis_*``         ``clk``         2.9 ns            both directions
``apb_*``            ``apb_pclk``    10 ns             both directions
``scan_*``           ``clk``         25% of period     chain 15 on ``apb_pclk``
===================  ==============  ================  ==========================

``apb_pclk`` is asynchronous to ``clk``. Both resets are asynchronous inputs
and must be held for at least 4 cycles of each clock. The drivers assumed at
every port are ``sg13g2_buf_4`` with a load of 20 fF.

Power
-----

The block's supply pins are vertical TopMetal1 straps. TopMetal2 belongs to the
chip, and the block has no shape on it. The chip's TopMetal2 straps must cross
the block's TopMetal1 straps and connect to them at every crossing. The static
IR drop budget of the block is 3% of the supply per rail, counted from those
crossings. The chip's own drop above them comes on top of this budget and must
be shared out at the chip level.

Stream use
----------

Columns within 4 pixels of an inner stripe edge are computed from a source
position clamped to the stripe and are approximations. The stripe overlap of 8
columns lets the consumer discard them. The first frame after a core reset uses
the reset values of every register. A correction map is loaded under CTRL.HOLD
(specification, section Configuration).
