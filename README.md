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

Neither revision is signed off. The base outline's latest whole run,
signoff-12 (commit 6474bb3), passes 28 of sign-off's checks, DRC, LVS, IR drop,
setup, hold and the die-area goal among them, and fails the clock check: the
output stage's registers arrive up to 0.98 ns after the registers' mean (limit
0.5 ns) and 20 of their clock pins exceed the slew limit. The cause is
found (record signoff-12) and changes to the flow and the ECO that address it
are committed, but no whole run with them exists yet. The second revision's latest whole run is
rev2-signoff-03 (SIGNOFF OPEN, only the mutants open), on a layout from before
the fixes of runs signoff-11 and signoff-12; its new layout, built beside
signoff-12, kept a setup miss of -0.047 ns through its ECO and was not signed
off. The mutants check is open in both with a 'tool:' row.

| base outline, run signoff-12 | second revision, layout built beside signoff-12 |
|---|---|
| ![base outline](runs/signoff-12-overview.png) | ![second revision](runs/rev2-layout-12-overview.png) |

The pictures show the macros in grey and the placed standard cells coloured by
the region of their unit: the west column (gather units, writers, cache
control, registers, input stage) in cyan, the coordinate channel in orange,
the R, G and B slices in red, green and blue, and the output stage in the east
column in violet. The routed layouts are in the run records.

## Targets and results

The base figures are from run signoff-12 (commit 6474bb3) and the second
revision's from run rev2-signoff-03 (layout of commit 519cc75, sign-off at
f0ee800) unless the row names another run. No one commit has a whole run of
both revisions yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, base | 6.4516 ns at slow, 1.08 V, 125 C | setup +0.104 ns at sign-off | 6474bb3, signoff-12 |
| core clock, second revision | 6.4516 ns at slow, 1.08 V, 125 C | setup +0.105 ns at sign-off; -0.047 ns on the layout tool's timer for the layout built beside signoff-12 | 519cc75, rev2-signoff-03 |
| hold | met at every corner | +0.032 ns (base), +0.039 ns (second revision), fast corner | signoff-12; rev2-signoff-03 |
| port-register clock window | within 0.5 ns of the mean | 0.984 ns (base, fails); 0.258 ns on the die of signoff-11; 0.219 ns (second revision) | signoff-12, signoff-11; rev2-signoff-03 |
| clock slew | at most 150 ps at the typical corner | 418 ps on 20 output-stage pins (base, fails); met (second revision) | signoff-12; rev2-signoff-03 |
| die area | at most 6.3 mm2 | 6.298 mm2 (base), 5.914 mm2 (second revision) | signoff-12; rev2-signoff-03 |
| DRC, LVS | clean | clean in both | signoff-12; rev2-signoff-03 |
| sustained throughput, 3-pixel map | at least 0.8 pixel per cycle | 0.8463 (RTL and the final netlist) | signoff-12 and own-throughput |
| full 1920x1200 frame | at least 0.8 pixel per cycle | 0.9731 (RTL) | own-full-frame, signoff-10 |
| throughput without bank conflicts | one pixel per cycle | 0.9701 (RTL, coordinate generator's row and cell cycles included) | bench identity, signoff-12 |
| window to east output latency | at most 12 cycles | 10 cycles, checked by an RTL assertion | every bench run |
| planned size | about 105,000 cells | 109,472 logic cells (TAPS = 4) | signoff-12 |
| utilization, base outline | 58% | 57.7% of the final cells | signoff-12, own-utilization |
| utilization, second revision | at most 66% | 63.7% of the final cells | rev2-signoff-03 |
| kept pins, second revision | west, east and north pins unmoved | 193 of 193; ports and pin order frozen in its configuration | rev2-signoff-03, own-pins |
| static IR drop | at most 3% per rail | 0.095% (base, 130.5 mW) and 0.07% (second revision) | signoff-12; rev2-signoff-03 |
| coverage | 90% of lines and branches | 99.0% of lines, 97.7% of branches | signoff-12 |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30 (open, 'tool:' row), 18 of 20; the six undecided survivors proved by own-mutants | signoff-12 |
| planted faults | each caught by its bench run | 4 of 4 | signoff-12 |

## RTL freeze

The RTL was frozen at commit c867ad8. One change followed, with its reason in
the commit (f613b7f): the APB read data now leaves a register of the APB clock
domain, so that its output budget is timed and its crossing is verified
(design review, finding 16). Later RTL changes need a reason from a report, a
review or a failing test, given in the commit.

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
testbench (twelve runs, passing in Verilator and in the four-state simulator),
planted faults for each high finding of function, which the named bench runs
catch (sign-off's faults check, 4 of 4), equivalence of the synthesized and
routed netlists to the RTL, the rtl check with every register paired by name
and none declared retimed, the Murphi models (`make model`), the constraints of
both modes, the floorplan on the outline of the RTL freeze, pins, power grid
and scan chains, trees by place for nets of high fanout, the clock tree with
early SRAM branches, routing with no router violation, antennas, DRC with the
rows cut back from the macros, LVS, IR drop, the ECO on sign-off's own
extraction with a hold margin, the crossings check with the APB read data as a
qualified crossing, the second revision's frozen ports and pin order, the
hand-off views (`make views`), and the project's own checks (scan shift
through every chain, four-state reset, throughput on the final netlist, a full
frame on the RTL, utilization, kept pins, and proofs of the mutants that
sign-off's proof leaves undecided; see the own checks in doc/).

Open:

- the output stage's clock arrival and slew in the base outline (run
  signoff-12). The port pull now has a reach of 100 um and the ECO buffers a
  clock pin that stays over its slew margin; at the tree stage the output
  stage's gated branches still read +0.59 ns late by the flow's estimate
  (trial tr_reach), so the whole run may still miss the window;
- setup in the second revision's new layout (-0.047 ns after its ECO); the ECO
  now repairs a remaining miss with area priced lower. Neither revision has a
  whole run from the current commit, so no release is made;
- mutants: 23 of 30 caught (bar 26). Six survivors change no output, proved by
  `make own-mutants` where the check's own proof stays undecided under a fixed
  CPU limit that its patience does not raise, hence a 'tool:' row. Survivors
  18, 31 and 91 change only SRAM pins, which the bench may not reach;
- the own check of the views (own-views) fails on the views of run
  signoff-12: four inputs by up to 0.343 ns, since the check launches the
  outside delays at the abstract's clock latency (3.958 ns there), which the
  output stage's late branches set, where sign-off counts from the registers'
  mean arrival (3.106 ns);
- CI (`.ci/run`) runs four sign-off extractions of about 13 minutes each, so
  it takes about an hour against about 30 minutes asked;
- the layout flow's own stages follow file dates, not content, so a change to
  a flow script needs `make pnr-clean`;
- the clock trunk down the west column is not built as a placed trunk with one
  tap per band: the tree builder builds the whole core clock tree from the
  north-west pin.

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
doc/. Other targets: `make bench` (the twelve runs in Verilator), `make
bench-4state`, `make model`, `make synth`, `make eqcheck`, `make place`, `make
early`, `make pnr-finish`, `make pnr-check`, `make detours` (long nets routed
far beyond their pins' span) and `make overview-image` (the pictures above).
