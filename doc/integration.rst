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

``make own-pins`` compares every signal pin of the second revision's final
layout with the base's: layer, shape, orientation, x and distance from the
north edge.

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

The block's supply pins are vertical TopMetal1 straps, 5 um wide, with VDD and
VSS alternating every 37.8 um (75.6 um between straps of one net). TopMetal2
belongs to the chip, and the block has no shape on it. The chip's TopMetal2
straps must run east to west over the block, one VDD and one VSS strap in every
151.2 um, and connect to the block's straps of their own net at every crossing.
The static IR drop budget of the block is 3% of the supply per rail, counted
from those crossings, and the sign-off's drop analysis feeds each rail at
exactly these points (generated into the sign-off configuration by
``scripts/power_sources.py`` from the routed DEF). The chip's own drop above
them comes on top of this budget and must be shared out at the chip level.

Clocks
------

``clk`` enters at the north-west corner. Its tree is built after placement with
leaf clusters of at most 8 sinks and a skew bound of 0.3 ns. The SRAM clock pins
are not balanced with the registers: each is moved to the net on its own tree
path that arrives about 0.8 ns ahead of the registers' mean, through a buffer
beside the macro, which gives the SRAM read paths that time. Port budgets count
from the registers' mean arrival, so the chip must present ``clk`` at the pin
with the latency that its own tree balances against that mean. ``apb_pclk``
has a small tree of its own near the north pins.

Stream use
----------

Columns within 4 pixels of an inner stripe edge are computed from a source
position clamped to the stripe and are approximations. The stripe overlap of 8
columns lets the consumer discard them. The first frame after a core reset uses
the reset values of every register. A correction map is loaded under CTRL.HOLD
(specification, section Configuration).
