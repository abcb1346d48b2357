# COLYTON-LDC

COLYTON-LDC corrects lens shading and lateral chromatic aberration in a camera
SoC. It takes a demosaiced 10-bit RGB stream in vertical stripes on an
AXI4-Stream port, resamples each colour plane at a source position displaced by
a radial term and a 17 x 13 correction grid, applies the plane's shading gain
and sends the corrected stream on. It is one flat block in IHP SG13G2 at 155 MHz
with 18 line-cache SRAMs (256x64) and 3 grid SRAMs (256x48), programmed over
APB3. It is delivered in two revisions from one frozen netlist: the base outline
of 3173.76 x 1984.50 um, and a second outline of 3173.76 x 1863.54 um that gives
the south strip to a neighbour and keeps every pin in place.

Neither revision is signed off. In sign-off each is one row short of it, and
the target of one pixel per cycle without bank conflicts is missed (open items
below). Both whole runs are from commit b379ba6, made from a fresh clone with
an empty build folder: run signoff-13 (base outline) and run rev2-signoff-04
(second revision) each end SIGNOFF OPEN, with every check passing but the
mutants check, which stays open with a 'tool:' row (23 of 30 mutants caught,
bar 26; the six undecided survivors are proved by the project's own check).
DRC, LVS, IR drop, setup and hold at every corner, the clock check with its
port-register window, the die-area goal and, in the second revision, the frozen
ports and pin order all pass. The project's own checks pass on both final
layouts. The RTL at the head of the project differs from b379ba6 only in an
assertion, and its synthesized netlist is byte-identical (run record synth-02),
so these runs and figures hold for it.

| base outline, run signoff-13 | second revision, run rev2-signoff-04 |
|---|---|
| ![base outline](runs/signoff-13-overview.png) | ![second revision](runs/rev2-signoff-04-overview.png) |

The pictures show the macros in grey and the placed standard cells coloured by
the region of their unit: the west column (gather units, writers, cache
control, registers, input stage) in cyan, the coordinate channel in orange,
the R, G and B slices in red, green and blue, and the output stage in its band
of the east column, around the output pins, in violet. The routed layouts are
in the run records.

## Targets and results

Every figure is from commit b379ba6: the base outline's from run signoff-13
and the second revision's from run rev2-signoff-04, unless the row names
another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 6.4516 ns at slow, 1.08 V, 125 C | setup +0.106 ns (base), +0.102 ns (second revision) at sign-off | signoff-13; rev2-signoff-04 |
| hold | met at every corner | +0.050 ns (base), +0.056 ns (second revision), fast corner | signoff-13; rev2-signoff-04 |
| port-register clock window | within 0.5 ns of the mean | 0.348 ns (base), 0.195 ns (second revision), slow corner | signoff-13; rev2-signoff-04 |
| clock slew | at most 150 ps at the typical corner | 122.8 ps (base), 75.4 ps (second revision) | signoff-13; rev2-signoff-04 |
| die area | at most 6.3 mm2 | 6.298 mm2 (base), 5.914 mm2 (second revision) | signoff-13; rev2-signoff-04 |
| DRC, LVS | clean | clean in both | signoff-13; rev2-signoff-04 |
| sustained throughput, 3-pixel map | at least 0.8 pixel per cycle | 0.8463 (RTL and both final netlists) | both runs and own-throughput |
| full 1920x1200 frame | at least 0.8 pixel per cycle | 0.9731 (RTL) | own-full-frame, both runs |
| throughput without bank conflicts | one pixel per cycle | missed: 0.9701 (RTL); a steady stripe row of w pixels takes w + 4 + 2a cycles (see open items) | bench identity |
| window to east output latency | at most 12 cycles | 10 cycles, checked by an RTL assertion | every bench run |
| planned size | about 105,000 cells | 109,472 logic cells (TAPS = 4) | signoff-13 |
| utilization, base outline | 58% | 57.6% of the final cells | signoff-13, own-utilization |
| utilization, second revision | at most 66% | 63.8% of the final cells | rev2-signoff-04, own-utilization |
| kept pins, second revision | west, east and north pins unmoved | 193 of 193 pins unmoved; ports and pin order frozen (0 changes) | rev2-signoff-04, own-pins |
| static IR drop | at most 3% per rail | 0.081% (base, 134.4 mW) and 0.055% (second revision, 131.6 mW) | signoff-13; rev2-signoff-04 |
| coverage | 90% of lines and branches | 99.0% of lines, 97.7% of branches | signoff-13 |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30 (open, 'tool:' row), 18 of 20; the six undecided survivors proved by own-mutants | signoff-13; rev2-signoff-04 |
| planted faults | each caught by its bench run | 4 of 4; 5 of 5 with the write buffer's count left without reset | signoff-13; rev2-signoff-04; test-01 |
| hand-off views | against the port budgets and the layout's pins | own-views passes: least margin 0.495 ns (base), 0.537 ns (second revision) | signoff-13; rev2-signoff-04 |

## RTL freeze

The RTL was frozen at commit c867ad8. Two changes followed, each with its
reason in the commit. In f613b7f the APB read data leaves a register of the APB
clock domain, so that its output budget is timed and its crossing is verified
(design review, finding 16). In 6c09b44 the row start rule's assertion compares
at 12 bits, since it fired on legal frames of 2043 to 2045 rows; the change is
confined to the assertion, and the synthesized netlist is byte-identical to the
release's (run record synth-02). Later RTL changes need a reason from a report,
a review or a failing test, given in the commit.

The outline was fixed at RTL freeze from the growth of the final cells over the
synthesized area (1.731 mm2): 1.291 in run signoff-08 and 1.302 in run
rev2-signoff-01, taps, trees, scan, repair and ECO included, rounded up to
1.31. At 58% of the free core and 1.6:1 that gives a die of 3173.76 x 1984.50
um (free core 3.913 mm2), and 3173.76 x 1863.54 um for the second revision.
The floorplan keeps that outline for the later netlist, whose read data
register grew the synthesized area by 0.4% (run signoff-11).

## Closed and open

Closed: the specification, interface and review tables (doc/), the bit-exact
reference model, the RTL at full size with TAPS = 4, the self-checking
testbench (fourteen runs: the sign-off's twelve and, as its extra bench, the
frame of the greatest legal height and the identity case from a random start,
passing in Verilator and in the four-state simulator),
planted faults for each high finding of function, which the named bench runs
catch, and one for the write buffer's count left without reset, which the run
from a random start catches (sign-off's faults check, 5 of 5 in run test-01),
equivalence of the synthesized and
routed netlists to the RTL, the rtl check with every register paired by name
and none declared retimed, the Murphi models (`make model`), the constraints of
both modes, the floorplan on the outline of the RTL freeze, pins, power grid
and scan chains, trees by place for nets of high fanout, the clock tree with
early SRAM branches, routing with no router violation, antennas, DRC with the
rows cut back from the macros, LVS, IR drop, the ECO on sign-off's own
extraction with a hold margin and a step that settles the port registers'
clock arrival on sign-off's wires, the clock check (port-register window and
clock slew) in both revisions, the output stage in a band of the east column, the crossings check with the APB read data as a
qualified crossing, the second revision's frozen ports and pin order, the
hand-off views (`make views`), and the project's own checks (scan shift
through every chain, four-state reset, throughput on the final netlist, a full
frame on the RTL, utilization, kept pins, and proofs of the mutants that
sign-off's proof leaves undecided; see the own checks in doc/).

Open:

- throughput without bank conflicts: the requirement of one pixel per cycle is
  missed. The bench's identity run measures 0.9701 pixel per cycle, and a
  steady stripe row of w pixels takes w + 4 + 2a cycles, where a is the number
  of grid-cell advances in the row (0.9746 in a stripe of 384 columns at grid
  step 120, 0.909 in the last stripe of 40 of a 1920-column frame). The
  coordinate generator issues no coordinate while it reads the grid SRAMs for
  the four points of a cell at each row start and two at each cell advance,
  and its FIFO cannot make up these cycles because it too makes at most one
  coordinate a cycle. A mend (commit 78bac06: a grid reader ahead of the walk
  into column stores, a coordinate FIFO of 10 entries, and a row loop that adds
  no cycle) gave one pixel per cycle in steady rows on the bench, but three
  layouts of it in the frozen outline did not close, since the second
  revision's coordinate channel has no room for the stores (runs signoff-14 and
  signoff-15, trial tr_walk), so it was reverted. Sharing the second
  revision's cut of height with the slice channels and moving the cell walk
  west lets both revisions route (trials tr_cut and tr_walk_cut): the base then
  signs off in a whole run (setup +0.027 ns, hold +0.041 ns), but its final
  cells fill 58.6% of the free core, above its 58%, and the second revision's
  ECO ends at -0.176 ns. The row `throughput.conflict_free` in
  `signoff/pending` holds the figures;
- mutants: 23 of 30 caught (bar 26) in both runs. Six survivors change no
  output, proved by `make own-mutants` where the check's own proof stays
  undecided under a fixed CPU limit that its patience does not raise, hence a
  'tool:' row in `signoff/pending`. Survivors 18, 31 and 91 change only SRAM
  pins, which the bench may not reach. The rows name the check's item `all`
  alone, so a bench run that fails with no mutant on still fails the check;
- neither revision is signed off, since only SIGNOFF PASS is; release 1.0
  (below) carries the open mutants row;
- the base tree spreads its core registers' clock arrival over 1.24 ns at the
  slow corner (2.751 to 3.991 ns), against 0.55 ns in the second revision and
  0.81 ns in run signoff-10. No limit bounds it and setup and hold pass, but
  the port registers meet their window only through the ECO's port-register
  step (38 delay buffers and 4 moved registers), since the tree stage's
  estimate reads the routed spread too narrow;
- the clock gate `u_filter_b.g_stage_gate[4]` keeps registers up to 0.61 ns
  after the mean in the base layout: its one port register was moved, and no
  earlier net of the gate's polarity lies within 200 um of it;
- CI (`.ci/run`) runs four sign-off extractions of about 13 minutes each, so
  it takes about an hour against about 30 minutes asked;
- the layout flow's own stages follow file dates, not content, so a change to
  a flow script needs `make pnr-clean`;
- the clock trunk down the west column is not built as a placed trunk with one
  tap per band: the tree builder builds the whole core clock tree from the
  north-west pin.

## Release 1.0

Release 1.0 is commit b379ba6, whose whole runs signoff-13 and rev2-signoff-04
give every figure above; the records in runs/ hold their sign-off lines, worst
paths and pictures, and `runs/signoff.csv` their figures. `make signoff` and
`make signoff LDC_REVISION=2` rebuild both revisions and their hand-off views
from the committed files. Both runs end SIGNOFF OPEN, open only on the mutants
row above, so the release is not signed off; `signoff run --release`, whose
bars leave nothing open, was not run.

The kit's extra DRC rules are left out of the sign-off run, as a release run
leaves them out above 10,000 cells; in an earlier run they took over 75 minutes
each on one core. Metal density was not checked, and no metal fill is drawn.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts, Verilator, KLayout, Yosys with read_slang and ABC (for
`make own-mutants`), the IHP SG13G2 kit in `$PDK_ROOT` and the four tools whose
versions and steps are given in tools/.
`make model` needs the Debian package rumur.

The test command, which CI runs with the rest of `.ci/run`:

    signoff run signoff/colyton_ldc.toml --only lock,design,bench,coverage,mutants,faults

At commit a05f11b it ends SIGNOFF PARTIAL with only the mutants row open (run
test-01).

`make signoff` synthesizes, builds the layout to GDS, runs the three ECO rounds
on sign-off's extraction (`make pnr-eco`), the whole sign-off on the last
variant, the hand-off views (`make views`, into `build/views`) and then the
project's own checks (`make own-checks`); `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. Synthesis, the ECO rounds and the views are redone only
when the content of one of their inputs has changed, so a second `make
signoff` on a built tree, or on the same build folder under a fresh checkout,
goes straight to the sign-off command. Each keeps a record of its inputs
(`inputs.txt`, `eco_inputs.txt`), described with the tools in tools/. The
layout flow's own stages follow the dates of their files, so a change to a
flow script needs `make pnr-clean` first. `LDC_REVISION=2` does the same for
the second revision in `build/pnr_rev2` with `signoff/colyton_ldc_rev2.toml`
and its views in `build/views_rev2`; its frozen check and pin check need the
base outline built first. The views are listed in the integration notes in
doc/. Other targets: `make bench` (the fourteen runs in Verilator), `make
bench-4state`, `make model`, `make synth`, `make eqcheck`, `make place`, `make
early`, `make pnr-finish`, `make pnr-check`, `make detours` (long nets routed
far beyond their pins' span) and `make overview-image` (the pictures above).
