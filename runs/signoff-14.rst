Runs signoff-14 and signoff-15 of both revisions, trials tr_walk, tr_cut and tr_walk_cut: one pixel per cycle in the frozen outline, not adopted
================================================================================================================================================

The requirement of one pixel per cycle without bank conflicts is missed: a
steady stripe row of ``w`` pixels takes ``w + 4 + 2a`` cycles for ``a`` cell
advances, because the coordinate generator stops for its grid reads at each row
start and cell advance. Commit 78bac06 mended this in the RTL:

- a grid reader reads the grid columns of each stripe row ahead of the walk, and
  each plane keeps the interpolated columns in a column store of 4 entries
  (300 registers a plane) until the pixel that uses them;
- the coordinate FIFO is sized to its credit loop, 10 entries instead of 16;
- the input stage judges its slot rule on the next cycle's release count, and
  the row start rule counts a row from the cycle that accepts its last pixel, so
  that the loop between input row ``y + 8`` and output row ``y + 2`` loses no
  cycle.

On the bench every run passed in Verilator and in the four-state simulator, and
the synthesized netlist was proved equivalent to the RTL.

==================================  ========================  ==================
figure                              RTL of b379ba6            RTL of 78bac06
==================================  ========================  ==================
steady stripe row of ``w`` pixels   ``w + 4 + 2a`` cycles     ``w`` cycles
run ``identity``                    0.9701                    0.9941
run ``workload``                    0.8463                    0.9746
full frame, own-full-frame          0.9731                    0.9999
new run ``one_per_cycle``           not run                   1.0000
synthesized logic                   1.738 mm2                 1.758 mm2
==================================  ========================  ==================

Its layout was tried three times in the outline of the RTL freeze, each time
from one clone with an empty build folder. The release's netlist was built
through detailed routing in the same flow beside the first, for comparison.

Stores in the coordinate channel (runs signoff-14 and rev2-signoff-05, commit
4b7fd21). The stores were placed with the planes, while the six FIFO entries
that they replace had sat in the west column.

=====================================  ==============  ==============  ==============
figure                                 b379ba6, base   signoff-14      rev2-signoff-05
=====================================  ==============  ==============  ==============
coordinate channel density, placed     60.0%           68.8%           94.0%
west column density, placed            50.8%           45.4%           48.9%
placed cells of the free core          55.0%           55.4%           61.2%
setup endpoints failing after global   52              1,817           not read
routing, before repair
hold buffers after routing             3,653           8,782           not read
cells of the free core after routing   57.4%           60.4%           not reached
worst setup slack after routing        +0.24 ns        -0.79 ns        not reached
=====================================  ==============  ==============  ==============

In the second revision global routing left 3,960 tracks of overflow, most of it
in the coordinate channel, and detailed routing stalled between 1,100 and 1,400
violations, so the run was stopped. The base outline routed with no violation,
but its first ECO round on sign-off's extraction began at -1.872 ns and ended
at -1.505 ns (TNS -350.8 ns, 617 endpoints), all on the R filter's stage-5
paths, and it was stopped in its second round:

::

   u_filter_r.g_table.vertical_product[27]   -1.872 ns   launched at 4.85 ns by
   u_filter_r.g_table.stage5_weight_y[1], on the stage-5 gate's branch

Stores in the west column (runs signoff-15 and rev2-signoff-06, commit
097402f). The coordinate channel placed at 61.8% in the base and 86.7% in the
second revision, but the stores' write and read nets, 75 bits for each column,
now crossed the channel's west mouth. Global routing ended with 9,860 tracks of
overflow in the base and 21,097 in the second revision, against 3,270 for the
release's netlist and 3,883 with the stores in the channel, and detailed routing
did not converge: the base went between 6,897 and
14,577 violations over five iterations, and the second revision rose from 79,481
to 393,705. Both runs were stopped.

Cell walk in the west column (trial tr_walk, stores in the channel). The cell
walk, the grid reader's counters and the position tokens, which reach the planes
only through registered operands, were moved to the west column to free the
channel. At placement the coordinate channel held 66.1% in the base and 92.7%
in the second revision, above the 86% at which it is known to route, so the
trial was stopped there.

=====================  =============  =============  =============
coordinate channel     signoff-14     signoff-15     tr_walk
=====================  =============  =============  =============
base                   68.8%          61.8%          66.1%
second revision        94.0%          86.7%          92.7%
=====================  =============  =============  =============

The second revision takes its whole cut of height from the coordinate channel
(flow settings), which leaves the channel no room for the stores. Two trials,
built through detailed routing after the mend was reverted, shared that cut
with the slice channels (weights 434028, 289900, 285155 and 282213 instead of
397445, 302294, 297346 and 294278, so the slice channels lose 4% of their
height). Trial tr_cut keeps the zones of 4b7fd21, and trial tr_walk_cut also
moves the cell walk west. Their figures are the layout tool's own, before any
ECO.

=====================================  ==============  ==============  ==============
figure                                 tr_cut, rev. 2  tr_walk_cut,    tr_walk_cut,
                                                       base            rev. 2
=====================================  ==============  ==============  ==============
coordinate channel density, placed     89.4%           66.1%           85.7%
slice channel density, placed          60.9 to 61.9%   58.7 to 59.6%   60.8 to 62.0%
global route overflow, tracks          5,207           4,560           8,237
detailed route violations              0               0               0
worst setup slack after routing        -0.22 ns        +0.16 ns        -0.02 ns
cells of the free core after routing   64.1%           58.2%           64.4%
=====================================  ==============  ==============  ==============

With the cut shared and the walk in the west column both revisions route, and
their slacks before the ECO are near the release's (+0.24 ns in the base).
Trial tr_walk_cut was then taken through the three ECO rounds in both
revisions and through a whole sign-off of the base outline, in its own clone
and not from a commit of the project (the two flow settings above on 4b7fd21).

==========================================  ===================  ===================
figure                                      base                 second revision
==========================================  ===================  ===================
ECO rounds on sign-off's extraction         +0.106 and +0.040    -0.151, -0.175 and
                                            ns after rounds 1    -0.176 ns after
                                            and 2                each round
sign-off                                    every check passes   not run
                                            but mutants (open,
                                            24 of 30) and the
                                            record of the
                                            release's figures
setup slack, functional, slow corner        +0.027 ns            -0.176 ns (ECO)
hold slack, functional, fast corner         +0.041 ns            not read
port-register window, clock slew            0.295 ns, 126.0 ps   not read
static IR drop                              0.088%               not read
final cells                                 2.294 mm2, 58.6% of  not reached
                                            the free core
==========================================  ===================  ===================

Lines of the base's sign-off report (trial tr_walk_cut):

::

   PASS  slack        39 of 39 items passed, 663 s
   PASS  clocks       16 of 16 items passed, 974 s
   PASS  equiv        6 of 6 items passed, 316 s
   OPEN  mutants      1 of 2 items passed, 1448 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 2119 s
   FAIL  record       14 of 17 items passed, 0 s
           fail bench_conflict_free_throughput: 0.9941, recorded as 0.9701 (within 0.0194)

The second revision's last misses are on the filters' ``row_value`` and
``vertical_product`` paths (140 endpoints, TNS -7.7 ns), which the ECO's
further steps did not gain. The base signs off, but its final cells fill 58.6%
of the free core against the base outline's 58%. The outline was fixed at RTL
freeze, and the die is at its area goal (6.298 of at most 6.3 mm2), so the mend
does not fit the base outline's utilization without a smaller store, which
brings back slower rows in narrow stripes (``model/reader_model.py`` of
78bac06, 3 entries).

The mend was reverted (commit d496728), and the miss stays listed in
``signoff/pending`` (``throughput.conflict_free``). The figures of the release,
runs signoff-13 and rev2-signoff-04, stand.
