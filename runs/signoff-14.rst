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
their slacks before the ECO are near the release's (+0.24 ns in the base). But
the base's cells then fill 58.2% of the free core after routing, against the
58% of the base outline, before the ECO adds its buffers (0.2 points in run
signoff-13). The outline was fixed at RTL freeze, and the die is at its area
goal (6.298 of at most 6.3 mm2), so the mend does not fit the base outline's
utilization without a smaller store, which brings back slower rows in narrow
stripes (``model/reader_model.py`` of 78bac06, 3 entries).

The mend was reverted (commit d496728), and the miss stays listed in
``signoff/pending`` (``throughput.conflict_free``). The figures of the release,
runs signoff-13 and rev2-signoff-04, stand.
