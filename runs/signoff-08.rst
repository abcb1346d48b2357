Eighth whole sign-off run: port buffers at their pins
=====================================================

Run signoff-08 is ``make signoff JOBS=10 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 73c25f3 with an empty build folder. Against signoff-07 it
places each port buffer at its pin after global placement, with the repeaters
chained behind it on the straight line to its logic, and the ECO reads the
functional SDC again on sign-off's parasitics, so that its port budgets count
from sign-off's mean clock arrival. The flow and ECO took 51 minutes and the
sign-off 68 minutes, part of it beside the second revision's sign-off.

Verdict, as the run printed it::

    SIGNOFF OPEN colyton_ldc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The only item that did not pass is the mutants check (21 of 30 caught, bar 26),
as in run mutants-01. Setup, hold, the port-register window and every
electrical limit pass.

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      +0.085          +1.673          +2.258
hold slack, func, ns       +0.166          +0.110          +0.060
port-register window, ns   0.333           0.226           0.171
=========================  ==============  ==============  ==============

Cell area 2.235 mm2, power 128.4 mW, static IR drop 0.06%, 0 router and 0 DRC
violations, LVS clean. The four own checks of the run's commit passed on the
final netlist: 16 scan chains shift, no unknown output sample after reset,
0.8463 pixels per cycle sustained and 0.9731 over a full frame. The
utilization check, added after the run and run on its final DEF, fails: the
final cells fill 59.3% of the free core by the project's definition, against
the target of 58%.

ECO rounds
----------

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.126           +0.100               1,250
2             +0.093           +0.107               49
3             +0.107           +0.107               7
============  ===============  ===================  ==============

The base layout's two misses at sign-off's extraction (gather B, -0.126 ns,
trial pc_t1) were met in the first round, and the second and third rounds
read the layout within 0.02 ns of the final sign-off.

Compared with signoff-07
------------------------

=========================  ==============  ==============
figure                     signoff-07      signoff-08
=========================  ==============  ==============
setup slack, slow, ns      -0.004          +0.085
hold slack, fast, ns       +0.030          +0.060
endpoints missing setup    2               0
cell area, mm2             2.265           2.235
placed cells               142,953         138,168
wire length, m             9.12            8.86
utilization, own check     60.1%           59.3%
=========================  ==============  ==============

The layout has 3% fewer cells and 3% less wire than signoff-07. The repairs
no longer had to buffer detours to misplaced port buffers, but the repeaters
saved that way were not counted.

Open
----

- Mutants, as in run mutants-01.
- Utilization 59.3% against the target of 58%: the outline was sized from the
  growth measured at placement (1.26), and the final cells grew by 1.29. The
  outline that puts these cells at 58% is 3165.60 x 1980.72 um; it was not
  built in this run.

.. image:: signoff-08.png
   :width: 600
