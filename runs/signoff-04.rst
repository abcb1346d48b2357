Fourth whole sign-off run, first from an empty build folder
===========================================================

Run signoff-04 is ``make signoff JOBS=10 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 62f4b43 with an empty build folder: synthesis, the flow to GDS
(11 minutes, the same DEF byte for byte as the working build), two rounds of
the ECO on sign-off's extraction (13 minutes each), the whole sign-off (45
minutes at ten jobs) and the own checks. The clone had no copy of the locked
limits beside it, so the lock check was not applicable, and it read the pending
list of its commit, which still held the setup and slew rows.

Verdict, as the run printed it::

    SIGNOFF FAIL colyton_ldc (not signed off): 25 passed; failed: electrical; open: mutants, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Items that did not pass::

    fail setup/func/slow_1p08V_125C: -0.004629 ns (at least 0), u_filter_b.row_value[3][3]$_DFF_PP0_/Q to u_filter_b.g_table.vertical_product[3][27]$_DFF_PP0_/D; 1 of 33673 endpoints miss
    fail pending/*: nothing fails under the pending row colyton_ldc:electrical: remove the row
    fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 2 set aside)

Every slew, load and fanout limit was met, so the electrical failure is only
the stale pending row.

The own checks passed on the final netlist: 16 scan chains shift, no unknown
output sample after reset, 0.8463 pixels per cycle sustained and 0.9731 over a
full 1920x1200 frame. The whole make took 98 minutes.

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      -0.005          +1.435          +2.149
hold slack, func, ns       +0.220          +0.097          +0.036
=========================  ==============  ==============  ==============

Cell area 2.311 mm2, power 132.9 mW, static IR drop 0.06%, 0 router and 0 DRC
violations, LVS clean.

Diagnosis
---------

The first round's setup repair stopped at -0.071 ns after 32 resized cells,
on the filter multiplier path of u_filter_b. The second round started at
-0.113 ns and reached +0.068 ns on the old wires with 8,671 new or resized
cells, then lost 0.073 ns once they were routed. The worst path shows why: an
inverter_2 that the round put on a new net (rebuffer61047) drives 127 fF at a
slew of 0.41 ns. The round had timed new nets on placement estimates, and a
probe of the same database showed that those give a 2.1 mm net no wire
capacitance at all, against 0.49 pF from global-route estimates and 0.65 pF
extracted.

Fixes, in the next run: new nets are timed on global-route estimates, the
ECO's setup margin is 0.1 ns, and a third round starts from the second's
routed wires.
