Sixth whole sign-off run: balanced clock tree
=============================================

Run signoff-06 is ``make signoff JOBS=10 SIGNOFF_ARGS=--record`` in a fresh
clone of commit f775613 with an empty build folder: synthesis, the flow to GDS
with the layout tool's tree balance step after the clock tree, three rounds of
the ECO on sign-off's extraction, the whole sign-off and the own checks. The
base layout is the same DEF, byte for byte, as trial t20. Synthesis, the flow
and the ECO rounds took 58 minutes and sign-off 48 at ten jobs, beside other
runs.

Verdict, as the run printed it::

    SIGNOFF FAIL colyton_ldc (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Items that did not pass::

    fail port_skew/func/slow_1p08V_125C/clk: 0.63141 ns (at most 0.5), u_axis_out.credit_return$_DFF_PP0_/CLK at 3.29, mean 3.921; 5 of 681 port registers over
    fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 2 set aside)

Setup, hold and every electrical limit pass. The clocks check fails, and its
miss was not in the pending list of the run's commit.

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      +0.086          +1.521          +2.197
hold slack, func, ns       +0.129          +0.080          +0.051
=========================  ==============  ==============  ==============

Every slew, load and fanout limit was met. Cell area 2.245 mm2, power
129.9 mW, static IR drop 0.06%, 0 router and 0 DRC violations, LVS clean,
and the port-register window missed (below).
The own checks passed on the final netlist: 16 scan chains shift, no unknown
output sample after reset, 0.8463 pixels per cycle sustained and 0.9731 over a
full 1920x1200 frame.

ECO rounds
----------

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.109           +0.102               1,053
2             -0.172           +0.104               82
3             +0.095           +0.100               8
============  ===============  ===================  ==============

"Before" is sign-off's extraction of the round's input. With the tree
balanced, the base layout read -0.109 ns instead of -0.368, and the ECO no
longer met the filter paths that had stopped it in signoff-05. The first
round's 1,053 changes lost 0.27 ns once routed, which the second round,
with 82 changes, won back; the third changed 8 cells.

Compared with signoff-05
------------------------

=========================  ==============  ==============
figure                     signoff-05      signoff-06
=========================  ==============  ==============
setup slack, slow, ns      -0.061          +0.086
hold slack, fast, ns       +0.032          +0.051
endpoints missing setup    4               0
cell area, mm2             2.249           2.245
=========================  ==============  ==============

Port-register window
--------------------

The balance step runs after the step that moves late pixel-port registers up
their own clock path to the mean arrival (``4_port_clock.txt``), and it moved
the mean from 3.36 ns (signoff-05) to 3.92 ns at the slow corner. The five
port registers that had been placed near the old mean, ``credit_return`` among
them, now clock 0.63 ns early. Next: balance the tree first and move the port
registers after it, so that they follow the final mean.

Mutants stay open as in run mutants-01: five survivors change no output and
four only the output cycle.
