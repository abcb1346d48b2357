Second revision with the ECO at the default price of area
=========================================================

Run rev2-signoff-03 is the second revision built in the clone of run
signoff-10 (layout of commit 519cc75, ``make pnr-finish pnr-eco
LDC_REVISION=2``), then ``signoff run signoff/colyton_ldc_rev2.toml -j 10
--record`` and ``make own-checks LDC_REVISION=2`` at commit f0ee800. Against
rev2-signoff-02 the ECO prices area at the layout tool's default and the bench
has the cadence check. The rows are not yet cut back from the macros (commit
f0b773f came later).

Verdict, as the run printed it::

    SIGNOFF OPEN colyton_ldc_rev2 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Only the mutants check is open (22 of 30, bar 26; 18 of 20 in control logic),
under its 'tool:' row.

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      +0.105          +1.511          +2.140
hold slack, func, ns       +0.106          +0.066          +0.039
port-register window, ns   0.219           0.180           0.150
=========================  ==============  ==============  ==============

Cell area 2.251 mm2, power 132.4 mW, static IR drop 0.07%, 0 router and 0 DRC
violations, LVS clean, and the routed netlist equals the synthesized one. Every
own check passed: 16 scan chains shift, no unknown output sample after reset,
0.8463 pixels per cycle on the final netlist and 0.9731 over a full frame,
63.7% of the free core (limit 66%), 193 of 193 signal pins at the base's
coordinates from the north edge, and the six mutant proofs.

ECO rounds
----------

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.271           +0.064               1,432
2             +0.080           +0.105               123
3             +0.094           +0.104               9
============  ===============  ===================  ==============

.. image:: rev2-signoff-03.png
   :width: 600
