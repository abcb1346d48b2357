COLYTON-LDC integration notes
=============================

COLYTON-LDC is a hard block with one flat level. It is delivered in two
revisions from one frozen netlist: the base outline and a second outline
without a south strip of 6% of the base height. The west, east and north pins
have the same coordinates in both. This document lists what the chip needs to
know to place, feed, clock, constrain and program the block.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views`` (``build/views_rev2`` with ``LDC_REVISION=2``), and
``make signoff`` leaves them built after the sign-off run. They are built from
the final database and from sign-off's own extraction and constraints, and
none is kept in the repository.

=======================================  ========================  ==========  ================
file                                     view                      corner      mode
=======================================  ========================  ==========  ================
``colyton_ldc.gds``                      layout, SRAMs included
``colyton_ldc.lef``                      abstract: size, pins,
                                         blockages
``colyton_ldc.v``                        final netlist, scan
                                         stitched
``lib/colyton_ldc_slow_1p08V_125C.lib``  timing abstract           slow        ``func``
``lib/colyton_ldc_typ_1p20V_25C.lib``    timing abstract           typical     ``func``
``lib/colyton_ldc_fast_1p32V_m40C.lib``  timing abstract           fast        ``func``
``spef/colyton_ldc_CORNER.spef``         parasitics of sign-off's  each of     any
                                         extraction                the three
``sdc/colyton_ldc_MODE_CORNER.sdc``      constraints as sign-off   each of     ``func``,
                                         read them                 the three   ``shift``
``latency/colyton_ldc_CORNER.txt``       clock latency that the    each of     ``func``
                                         port budgets count from   the three
=======================================  ========================  ==========  ================

The slow corner is 1.08 V and 125 C with maximum RC, the typical corner 1.20 V
and 25 C, and the fast corner 1.32 V and -40 C with minimum RC. Each Liberty
abstract is written in a session of its own from the functional constraints
without the ports' driving cells, and with that corner's SPEF. The SDC files
are written by the sign-off timer for each mode and corner. Their port delays
refer to a register clock pin inside the block that arrives at the mean
(``-reference_pin``), so they serve flat timing of the chip with the netlist
and SPEF. The sign-off timer writes them with capacitance in fF and time in ns
and without a unit line, while the kit's libraries count capacitance in pF: a
timer that takes its units from the libraries must read them after setting
the capacitance unit of its commands to fF (OpenSTA: ``set_cmd_units
-capacitance fF``), or each 20 fF port load becomes 20 pF. With the Liberty
abstract the budgets below apply instead. Each latency file gives, for each
clock, the register clock pin that sign-off's functional SDC of that corner
refers the port delays to, and that pin's arrival from the clock pin with
sign-off's parasitics, derates and port driving cells; ``make views`` times it
in a session of its own for each corner.
``own-views`` (own checks, "Hand-off views") holds the slow abstract to these
budgets and the LEF pins to the final DEF.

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
and must be held for at least 4 cycles of ``apb_pclk`` and 4 cycles of ``clk``
(105.8 ns with both clocks at their nominal periods; specification, section
Resets). The drivers assumed at every port are ``sg13g2_buf_4`` with a load of
20 fF.

``apb_prdata`` leaves the bridge's read data register on ``apb_pclk``: its
arcs in the abstracts start at ``apb_pclk``, and it has the 10 ns budget of the
other APB outputs with no exception. The bounds of the crossings between
``apb_pclk`` and ``clk`` apply to the block's internal paths only. The
abstracts leave out the constraints' exceptions with ``-through`` or ``-to``
and those internal bounds, so a chip that times the block's netlist rather than
its abstract must take them from the block's constraints. The abstracts hold no arcs for
``scan_en`` and ``scan_mode``, which the functional mode holds at 0, and none for
the unread input bits and the constant output bits.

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

========  ==================  ===========  ============  ===============
revision  feed points VDD,    power        worst drop    run
          VSS
========  ==================  ===========  ============  ===============
base      533, 492            134.4 mW     0.081% (VDD)  signoff-13
second    492, 492            131.6 mW     0.055% (VSS)  rev2-signoff-04
========  ==================  ===========  ============  ===============

The power is that of the workload run at the typical corner and the nominal
clock periods. The drop was analysed at that corner only, and the chip must
allow for the slow corner's higher leakage and its own workload.

Clocks
------

``clk`` enters at the north-west corner. Its tree is built after placement with
leaf clusters of at most 8 sinks and a skew bound of 0.3 ns. The SRAM clock pins
are not balanced with the registers: each is moved to the net on its own tree
path that arrives about 0.8 ns ahead of the registers' mean by the tree
stage's estimate (1.10 ns on average on sign-off's wires in the base, 0.84 ns
in the second revision), through a buffer beside the macro, which gives the
SRAM read paths that time. The registers on
port paths are held within 0.35 ns of the registers' mean on sign-off's wires
by the ECO, with small delay buffers in front of early ones. ``apb_pclk`` has a
small tree of its own near the north pins.

Port budgets count from the registers' mean arrival, so the chip must clock
the outside registers of each port at the latency of the views' latency file
for its clock and corner: the arrival at the register clock pin that
sign-off's SDC refers the port delays to. The abstracts give the block's
insertion delay as clock tree path arcs at the clock pins, the maximum at the
latest register and the minimum at the earliest SRAM clock pin; a chip
balanced to the maximum gives the inputs less and the outputs more time than
the budgets. The arcs below are read at an ideal edge on the pin; the
latency files include sign-off's derates and the port's driving cell.

==========  ==============  ======================  ======================  ======================
revision    corner          ``clk`` arcs min / max  ``apb_pclk`` arcs min   latency file ``clk`` /
                            (ns)                    / max (ns)              ``apb_pclk`` (ns)
==========  ==============  ======================  ======================  ======================
base        slow            1.544 / 3.895           0.461 / 0.470           3.433 / 0.622
base        typical         1.037 / 2.392           0.297 / 0.307           2.159 / 0.398
base        fast            0.731 / 1.543           0.205 / 0.216           1.435 / 0.270
second      slow            2.031 / 3.310           0.337 / 0.350           3.227 / 0.569
second      typical         1.328 / 2.168           0.220 / 0.230           2.083 / 0.358
second      fast            0.926 / 1.515           0.156 / 0.166           1.440 / 0.236
==========  ==============  ======================  ======================  ======================

The base figures are from run signoff-13 and the second revision's from run
rev2-signoff-04. At the latency files' values the least margin of a port at
the slow corner is 0.495 ns (``s_axis_tlast``, base) and 0.537 ns
(``s_axis_tuser``, second revision), by ``own-views``.

Second revision
---------------

The second revision gives the neighbour a strip of 120.96 um along the south
edge (6% of the base height), so its die is 3173.76 x 1863.54 um against
3173.76 x 1984.50 um. The west, east and north edges are kept: every signal pin
has the base's layer, shape and x, and the same distance from the north edge,
which ``make own-pins`` checks. The supply straps end at the die edge in each
revision, and the feed points follow the cut die.

Left to the chip
----------------

Sign-off runs without metal fill and without the kit's density rules and
extra rules, which took too long at this die size. The chip must add fill
over the block and meet the density rules across it, and run the full rule
decks on the assembled GDS. The figures of this document come from runs
signoff-13 and rev2-signoff-04 (commit b379ba6). Both end SIGNOFF OPEN, open
only on the mutants check, which does not touch the views, so the views that
``make signoff`` builds at that commit are the hand-off views of release 1.0;
neither revision is signed off.

SRAM models
-----------

The kit ships Liberty views of both SRAM macros at all three corners, so no
timing view rests on a typical-only SRAM model. The SRAMs' fast view is
characterized at -55 C, not at the -40 C of the cells' fast corner, and the
fast abstract combines the two. In DRC and LVS the SRAMs are black boxes: only
their pins and the spacing to their metal are checked, and their insides are
the kit's. The block's LEF and Liberty files are abstracts themselves: the LEF
blocks Metal1 to TopMetal1 over the whole die and leaves TopMetal2 free, and
the Liberty files model the ports only.

Stream use
----------

Columns within 4 pixels of an inner stripe edge are computed with their tap
columns clamped to the stripe and are approximations. The stripe overlap of 8
columns lets the consumer discard them. The first frame after a core reset uses
the reset values of every register. A correction map is loaded under CTRL.HOLD
(specification, section Configuration).
