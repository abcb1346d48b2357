Tenth whole sign-off run: the die sized for the final cells
===========================================================

Run signoff-10 is the base outline built in a fresh clone of commit 519cc75
with an empty build folder (``make synth pnr-finish pnr-eco``), then the whole
``signoff run signoff/colyton_ldc.toml -j 10 --record`` and ``make
own-checks`` at commit f0ee800, which changed only records, the pending rows
and the own checks, not the layout or its scripts. The steps are those of
``make signoff``, run in two parts so that this run's sign-off did not overlap
the second revision's. Against signoff-08 the die grows to 3173.76 x
1984.50 um (area growth 1.31 in place of 1.26), the ECO prices area at the
layout tool's default, and the bench has the cadence check that catches
mutant 28.

Verdict, as the run printed it::

    SIGNOFF FAIL colyton_ldc (not signed off): 27 passed; failed: drc; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Timing, every electrical limit, the port-register window, IR drop, LVS and
utilization are met. The new die brought a DRC miss that no earlier outline
had::

    fail rule/NW.b1: 778 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2455.62, 1431.34) in colyton_ldc, (2160.16, 1431.34) in colyton_ldc, (2416.28, 1431.34) in colyton_ldc and 775 more

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      +0.115          +1.542          +2.209
hold slack, func, ns       +0.203          +0.067          +0.005
port-register window, ns   0.476           0.278           0.165
=========================  ==============  ==============  ==============

Cell area 2.261 mm2 (140,394 placed cells), power 132.9 mW, static IR drop
0.13%, 0 router violations, LVS clean, coverage 99.0% of lines and 97.4% of
branches, and the routed netlist equals the synthesized one. The mutants check
caught 22 of 30 (bar 26) and 18 of 20 in control logic. The own checks of
utilization passed on the final DEF: 57.8% of the free core of 3.913 mm2.

Cause of the DRC miss
---------------------

The violations lie along y = 1431.34 um, the back (north) edge of the R slice's
SRAM row at 1430.44 um. The core's first standard-cell row above it starts at
1432.62 um and is flipped, so its N-well faces the macros' N-well across
2.18 um less the well's overhang, under the 1.8 um of P-well that the rule
asks between wells of different nets. Only the pin edges of the SRAM rows have
a keep-out; on the back edges the rows ran up to the macro. On the die of
signoff-08 the first row above the same edge also started 2.18 um away, but
unflipped, with its P-well toward the macro. Fill cells alone are enough to
draw the wells.

Fix: the rows now stop one row height (3.78 um) short of every macro's top
and bottom edge (``cut_rows -halo_width_y`` in the flow's own tap-cell step).
Trial tr_rows, the base flow from the same netlist with that change, routed
with 0 router violations and +0.209 ns of setup by the layout tool's own timer
(+0.194 ns in this run), on 1% fewer row sites. Sign-off's DRC check on its
routed design before any ECO (``signoff run signoff/colyton_ldc.toml --only
drc -D pnr=... -D variant=base``) passed with no violation. The whole run with
the fix, ECO included, was not made.

ECO rounds
----------

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.271           +0.096               4,060
2             +0.032           +0.104               104
3             +0.114           +0.114               13
============  ===============  ===================  ==============

The first attempt at this die (run signoff-09, commit 7eccbec) priced area at
30 times the default in the ECO. Its first round spent 7,590 buffers (1.7% of
the cell area) on lifting the slack from +0.066 to +0.117 ns against the
margin of 0.1 ns, and the final cells filled 59.3% of the free core, the same
miss as on the smaller die. That run was stopped in its sign-off. With the
default price the first round changed 4,060 cells for +0.4% of the area.

Compared with signoff-08
------------------------

=========================  ==============  ==============
figure                     signoff-08      signoff-10
=========================  ==============  ==============
die, um                    3134.88 x       3173.76 x
                           1961.82         1984.50
setup slack, slow, ns      +0.085          +0.115
hold slack, fast, ns       +0.060          +0.005
port-register window, ns   0.333           0.476
cell area, mm2             2.235           2.261
utilization, own check     59.3%           57.8%
mutants caught             21 of 30        22 of 30
DRC violations             0               778
=========================  ==============  ==============

Hold at the fast corner and the port-register window are close to their
limits on this layout: the ECO's first round left hold at +0.024 ns on its own
wires, and sign-off read +0.005 ns.

.. image:: signoff-10.png
   :width: 600
