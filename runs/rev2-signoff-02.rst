Second revision on the die sized for the final cells
====================================================

Run rev2-signoff-02 is the second revision built in a fresh clone of commit
7eccbec with an empty build folder (``make pnr-finish pnr-eco LDC_REVISION=2``
beside the base outline's flow), then ``signoff run
signoff/colyton_ldc_rev2.toml -j 10 --record``. Against rev2-signoff-01 the
outline grows to 3173.76 x 1984.50 um in the base and 3173.76 x 1863.54 um in
the second revision (area growth 1.31 in place of 1.26), the port buffers stand
at their pins, and the ECO takes its port budgets from sign-off's wires. The
ECO still priced area at 30 times the default in this run.

Verdict, as the run printed it::

    SIGNOFF FAIL colyton_ldc_rev2 (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Setup is met, so the only failed item is the pending row for the second
revision's setup, which the run reported as stale::

    fail pending/*: nothing fails under the pending row colyton_ldc_rev2:slack: remove the row

The row was removed in commit 635892e. The mutants check is open as in the
base (21 of 30 with the bench of this commit).

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      +0.106          +1.511          +2.140
hold slack, func, ns       +0.101          +0.063          +0.034
port-register window, ns   0.219           0.180           0.155
=========================  ==============  ==============  ==============

The worst setup path is now in the coordinate generator
(``u_coord.g_plane[2].u_plane.operand_dy[1]`` to ``radial_y[9]``), and the
filter paths of rev2-signoff-01 meet. Cell area 2.251 mm2, power 132.4 mW,
static IR drop 0.07% with this die's feed points, 0 router and 0 DRC
violations, LVS clean, and the routed netlist equals the synthesized one.

The own checks of utilization and pins were run by hand on the final DEF:
the final cells fill 63.7% of the free core (limit 66%), and the 193 signal
pins keep the base's coordinates from the north edge (0 differences, against
the base layout of the same clone). The scan, reset and throughput checks were
not run on this netlist.

ECO rounds
----------

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.271           +0.058               1,396
2             +0.053           +0.102               144
3             +0.092           +0.101               29
============  ===============  ===================  ==============

Compared with rev2-signoff-01
-----------------------------

=========================  ==================  ==================
figure                     rev2-signoff-01     rev2-signoff-02
=========================  ==================  ==================
die, um                    3134.88 x 1840.86   3173.76 x 1863.54
setup slack, slow, ns      -0.128              +0.106
hold slack, fast, ns       +0.041              +0.034
endpoints missing setup    24                  0
cell area, mm2             2.253               2.251
utilization, own check     66.3%               63.7%
=========================  ==================  ==================

The die is 1.2% wider and taller, and the cells fill 2.6 points less of the
free core. The tree steps were not changed, so the filter misses of
rev2-signoff-01 went with the placement on the larger die, not with a clock
fix. The filter paths of this layout were not traced further.

.. image:: rev2-signoff-02.png
   :width: 600
