First whole sign-off of the second revision
===========================================

Run rev2-signoff-01 built the second revision in the clone of run signoff-07
(commit f8b02a3), from the same synthesized netlist, with
``make pnr-finish pnr-eco LDC_REVISION=2``: the flow to GDS and three rounds of
the ECO on sign-off's extraction. The whole sign-off then ran as
``signoff run signoff/colyton_ldc_rev2.toml -j 10 --record`` at commit 73c25f3,
whose changes after f8b02a3 touch neither the layout nor the checks of this
revision, and the own checks as ``make own-checks LDC_REVISION=2``. The base
layout of the revision is the same DEF, byte for byte, as its trial rev2_t1.
The sign-off took 70 minutes beside other runs.

Verdict, as the run printed it::

    SIGNOFF OPEN colyton_ldc_rev2 (not signed off): 27 passed; open: mutants, slack; not applicable: frozen, rebuilt, levels, faults, record

Items that did not pass::

    fail setup/func/slow_1p08V_125C: -0.12787 ns (at least 0), u_filter_r.g_table.horizontal_product[3][2][5]$_DFF_PP0_/Q to u_filter_r.row_value[3][16]$_DFF_PP0_/D; 24 of 33673 endpoints miss, by 0.6735 ns in all
    fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 2 set aside)

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      -0.128          +1.552          +2.261
hold slack, func, ns       +0.131          +0.126          +0.041
=========================  ==============  ==============  ==============

The port-register window is 0.405 ns at the slow corner (limit 0.5), and every
slew, load and fanout limit was met. Cell area 2.253 mm2, power 129.4 mW,
static IR drop 0.08% with the feed points of this outline, 0 router and 0 DRC
violations, LVS clean, and the routed netlist equals the synthesized one. The
193 signal pins stand where the base outline has them (``own-pins``, 0
differences), and the other four own checks passed on the final netlist
(scan shift, reset, 0.8463 pixels per cycle, full frame). The utilization
check, added after the run and run on its final DEF, fails: the final cells
fill 66.3% of the free core against the limit of 66%.

ECO rounds
----------

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.265           -0.160               1,085
2             -0.168           -0.140               75
3             -0.130           -0.130               12
============  ===============  ===================  ==============

Cause of the setup miss
-----------------------

All 24 failing ends are filter paths, worst in the R filter from the
horizontal products to the row values. Their launch registers sit below the
stage-4 clock gate, whose tree is one level deeper than that of the stage-5
gate above the capture registers, so they clock 0.30 ns later (3.546 against
3.243 ns). The path also has a 334 um net between two carry cells of the
adder, since the R filter's cells spread 500 um along the channel. The base
outline's worst path to the same endpoint has 0.68 ns of such skew, with
shorter wires, and meets setup after its ECO.

Attempts that gained nothing:

- the three ECO rounds above, whose repair takes back its last moves;
- a fourth round with cell moves allowed (trial rev2_e4), which found no move
  that gains (-0.130 ns before and after);
- the tree balance step judged by the worst slack, with four rounds, and with
  a useful-skew budget of 0.3 ns, and the tree builder with the same budget
  (trials rev2_t2 to rev2_t4): every variant kept the same tree, by the tree
  step's log in rev2_t2 and rev2_t3 and byte for byte in the routed DEF of
  rev2_t4.

Next: delay the stage-5 gate's branch by a buffer on its clock input where
the paths that it launches have room, or keep each filter's stages in a
smaller region of the channel.

.. image:: rev2-signoff-01.png
   :width: 600
