Fifth whole sign-off run: three ECO rounds
==========================================

Run signoff-05 built the layout with ``make signoff JOBS=10`` in a fresh clone
of commit 9abb268 with an empty build folder: synthesis, the flow to GDS (the
same base DEF as signoff-04), and three rounds of the ECO on sign-off's
extraction, with new nets timed on global-route estimates and a setup margin of
0.1 ns. The whole sign-off then ran with ``--record`` at commit f750ffa, which
adds only the pending row for the setup miss that the third round had reported,
followed by ``make own-checks``. Sign-off took 65 minutes at ten jobs, beside
other runs.

Verdict, as the run printed it::

    SIGNOFF OPEN colyton_ldc (not signed off): 27 passed; open: mutants, slack; not applicable: frozen, rebuilt, levels, faults, record

Open items::

    fail setup/func/slow_1p08V_125C: -0.061041 ns (at least 0), u_filter_b.row_value[3][16]$_DFF_PP0_/Q to u_filter_b.g_table.vertical_product[3][27]$_DFF_PP0_/D; 4 of 33673 endpoints miss, by 0.1758 ns in all
    fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 2 set aside)

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      -0.061          +1.429          +2.184
hold slack, func, ns       +0.211          +0.091          +0.032
=========================  ==============  ==============  ==============

Every slew, load and fanout limit was met. Cell area 2.249 mm2, power
131.0 mW, static IR drop 0.06%, 0 router and 0 DRC violations, LVS clean,
clock skew 1.011 ns as sign-off reports it (the SRAM branches run about 0.8 ns
early on purpose), port registers within 0.318 ns of the mean arrival.
The own checks passed on the final netlist: 16 scan chains shift, no unknown
output sample after reset, 0.8463 pixels per cycle sustained and 0.9731 over a
full 1920x1200 frame.

Diagnosis
---------

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.368           -0.071               1,201
2             -0.078           -0.067               68
3             -0.060           -0.061               8
============  ===============  ===================  ==============

"Before" is sign-off's extraction of the round's input, so round 3's figure is
within 1 ps of the sign-off run. Every round stopped on the same filter
multiplier paths of u_filter_b, where sizing and buffering gained less than
they cost. The clock is the cause: the launch register ``row_value`` is
clocked through the gated branch of stage 5, 0.79 ns below its clock gate and
4.19 ns from the clock pin, while the capture register ``vertical_product``
sits 0.56 ns below the gate of stage 6, at 3.25 ns. The tree builder balances
gated branches only coarsely, so the path loses 0.94 ns to skew.

Fix, in the next run: the layout tool's own tree balance step after the tree
is built. In trial t20, built from the same placement, it took the base layout
from -0.368 to -0.109 ns at sign-off's extraction (the flow's routed view from
+0.132 to +0.226 ns, hold from +0.071 to +0.102 ns), and the first ECO round
reached +0.102 ns on the old wires.
