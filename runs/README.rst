Runs
====

One row for each run of the flow that decided something. Slacks are at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty; up to
place-03 before the clock tree, so hold is judged only from route-01 on. Each
run has its record beside this table.

===============  ========  =========  ==========  ==========  =========  ========  ========  ===  ==========
run              commit    stage      WNS, ns     func. WNS   TNS, ns    hold      overflow  DRC  area, mm2
===============  ========  =========  ==========  ==========  =========  ========  ========  ===  ==========
synth-01         5d8195c   synthesis  +0.16 est.  +0.16 est.  n/a        n/a       n/a       n/a  1.697
place-01         5d8195c   placement  -12.11      -2.28       not read   not run   23.7%     n/a  2.157
place-02         c867ad8   placement  -10.72      -2.3        -14,103    not run   not run   n/a  2.255
place-03         c077bbf   placement  -3.13       -3.13       -667       not run   not run   n/a  not read
route-01         b50e475   routed     -0.409      -0.409      -26.4      met       18 edges  0    2.241
route-02         28cf2b1   routed     -0.503      -0.503      -4.4       met       19 edges  0    2.224
signoff-01       28cf2b1   sign-off   -1.129      -1.129      -48.5      -0.060    n/a       0    2.224
route-03         1f0ce7b   routed     +0.092      +0.092      0          met       0 edges   0    2.140 pl.
eco-01           1f0ce7b   sign-off   +0.039      +0.039      0          +0.071    n/a       0    n/a
signoff-02       8384489   sign-off   +0.039      +0.039      0          +0.071    n/a       0    2.311
signoff-03       48b1e1e   sign-off   -0.206      -0.206      -0.99      +0.075    n/a       0    2.244
eco-02           cba3499   sign-off   +0.030      +0.030      0          +0.077    n/a       0    n/a
eco-03           be90cdd   sign-off   +0.056      +0.056      0          +0.068    n/a       0    n/a
signoff-04       62f4b43   sign-off   -0.005      -0.005      -0.005     +0.036    n/a       0    2.311
rev2-route-01    a1cf099   routed     -0.070      -0.070      -0.26      +0.098    0 edges   0    n/a
signoff-05       9abb268   sign-off   -0.061      -0.061      -0.176     +0.032    n/a       0    2.249
t20              16ee63d   routed     +0.226      +0.226      0          +0.102    0 edges   0    n/a
signoff-06       f775613   sign-off   +0.086      +0.086      0          +0.051    n/a       0    2.245
signoff-07       f8b02a3   sign-off   -0.004      -0.004      -0.007     +0.030    n/a       0    2.265
pc_t1            38668e8   routed     -0.127      -0.127      -0.179     n/a       0 edges   0    n/a
rev2-signoff-01  f8b02a3   sign-off   -0.128      -0.128      -0.674     +0.041    n/a       0    2.253
signoff-08       73c25f3   sign-off   +0.085      +0.085      0          +0.060    n/a       0    2.235
rev2-signoff-02  7eccbec   sign-off   +0.106      +0.106      0          +0.034    n/a       0    2.251
signoff-09       7eccbec   ECO        n/a         n/a         n/a        n/a       n/a       n/a  2.319
signoff-10       519cc75   sign-off   +0.115      +0.115      0          +0.005    n/a       778  2.261
rev2-signoff-03  519cc75   sign-off   +0.105      +0.105      0          +0.039    n/a       0    2.251
tr_rows          f0b773f   routed     +0.209      +0.209      0          +0.100    n/a       0    n/a
signoff-11       51e5970   sign-off   +0.109      +0.109      0          +0.055    n/a       0    2.258
signoff-12       6474bb3   sign-off   +0.104      +0.104      0          +0.032    n/a       0    2.259
tr_reach         ceb5f8b   tree       n/a         n/a         n/a        n/a       n/a       n/a  n/a
tr_gate          b44b72e   tree       -0.10       -0.10       not read   not read  n/a       n/a  n/a
tr_band          b44b72e   tree       +0.37       +0.37       not read   not read  n/a       n/a  n/a
tr_settle        30a0585   ECO        +0.100      +0.100      0          +0.053    n/a       n/a  n/a
signoff-13       b379ba6   sign-off   +0.106      +0.106      0          +0.050    n/a       0    2.253
rev2-signoff-04  b379ba6   sign-off   +0.102      +0.102      0          +0.056    n/a       0    2.255
synth-02         6c09b44   synthesis  n/a         n/a         n/a        n/a       n/a       n/a  1.738
signoff-14       4b7fd21   ECO        -1.505      -1.505      -350.8     not read  n/a       0    2.362
rev2-signoff-05  4b7fd21   routed     not read    not read    not read   not read  1733      n/a  n/a
signoff-15       097402f   routed     not read    not read    not read   not read  2593      n/a  n/a
rev2-signoff-06  097402f   routed     not read    not read    not read   not read  7616      n/a  n/a
tr_walk          4b7fd21   placement  n/a         n/a         n/a        n/a       n/a       n/a  n/a
tr_cut           4b7fd21   routed     -0.22       -0.22       not read   not read  2090      0    n/a
tr_walk_cut      4b7fd21   sign-off   +0.027      +0.027      0          +0.041    1877      0    2.294
test-01          a05f11b   sources    n/a         n/a         n/a        n/a       n/a       n/a  n/a
===============  ========  =========  ==========  ==========  =========  ========  ========  ===  ==========

"est." marks the synthesis tool's own estimate of the layout; "pl." the placed
cell area of the floorplan check. Sign-off rows give sign-off's own figures;
eco-01 was judged with ``--only slack,electrical``, eco-02 and eco-03 the same
way on the clean rebuild's base layout: eco-02 is the first ECO round alone,
with one slew pin over its limit (2.571 ns against 2.507), and eco-03 adds a
second round with the wider slew margin, which met every electrical limit. Run
mutants-01 judged only the mutants, with the same draw as signoff-03. Trial t20
is the clean rebuild with the tree balance step (its flow's own routed figures;
sign-off's extraction read -0.109 ns before any ECO, record signoff-05). Trial
pc_t1 is the base layout of signoff-07 rebuilt from global placement with the
port buffers at their pins, judged by sign-off's slack check alone before any
ECO. Run rev2-signoff-01 is the second revision, whose layout was built at
f8b02a3 and signed off at 73c25f3. Run rev2-signoff-02 is the second revision
on the die sized for the final cells. Run signoff-09 is the base outline on
that die with the ECO's area priced at 30: it was stopped in its sign-off once
its final cells measured 59.3% (record signoff-10), and its area is the
floorplan check's. Run signoff-10 counts 778 DRC violations (rule NW.b1).
Run rev2-signoff-03 is the second revision with the ECO of signoff-10.
Trial tr_rows is the base flow with the rows cut back from the macros, with
its flow's own routed figures; its DRC column is sign-off's DRC check alone,
before any ECO. Run signoff-11 is the base outline with the fixes of the
sign-off findings, its layout built at 51e5970 and signed off at 947da56; it
failed on its die area and one clock pin's slew. Run signoff-12 is the same
netlist on the die of the RTL freeze; it failed on the output stage's clock
arrival and slew. Trial tr_reach takes the flow with the port pull's reach of
100 um to the tree stage only (record signoff-12). Trials tr_gate and tr_band
take the flow with the port pull's gate rule to the tree stage, on the placed
design of commit f0ad099, the output stage over the whole east column (tr_gate), and
with the output stage in its east band from global placement on (tr_band);
their slacks are the layout tool's after the post-tree repair (record
signoff-13). Trial tr_settle is one ECO round with the port-register step on
the base layout of commit b44b72e, with the ECO's own slacks on the old wires;
sign-off's clocks check alone passed on it (record signoff-13). Runs
signoff-13 and rev2-signoff-04 are the whole runs of both revisions from one
commit and one fresh clone; each ends SIGNOFF OPEN with only the mutants row
open. Run synth-02 is the synthesis of the row start rule's 12-bit assertion,
byte-identical to the release's netlist. Runs signoff-14 and signoff-15 and
their second revisions took the RTL of one pixel per cycle (commit 78bac06) to
layout with the column stores in the coordinate channel and in the west column,
and trial tr_walk with the cell walk moved west; all were stopped and the RTL
was reverted (record signoff-14). Trial tr_cut is the second revision
with its cut of height shared with the slice channels, and trial tr_walk_cut
moves the walk west as well; its row is the base, taken through the ECO and a
whole sign-off in its own clone, and its second revision, whose ECO ended at
-0.176 ns, is in the record. The slack of tr_cut is the layout tool's own after
routing, before any ECO; the base's final cells of tr_walk_cut fill 58.6% of
the free core. The slack of signoff-14 is that of its first
ECO round on sign-off's extraction, and its area the routed cells before that
round. The three runs marked routed were stopped in detailed routing before it
converged. Routed slacks are the layout tool's after
its ECO; sign-off reads them worse (run signoff-01). From place-03 on, the
overflow column gives the gcell edges left short by global routing. The
overflow of place-01 is the share of the die above routing capacity in a
global-route probe that writes no database. TAPS and the cell count of each
setting are in synth-01. Run test-01 is the test command with the bench run
from a random start and the planted fault of the write buffer's count, with
the same command on a copy that holds the fault (record test-01).
