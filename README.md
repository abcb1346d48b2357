# COLYTON-LDC

COLYTON-LDC corrects lens shading and lateral chromatic aberration in a camera
SoC. It takes a demosaiced 10-bit RGB stream in vertical stripes on an
AXI4-Stream port, resamples each colour plane at a source position displaced by
a radial term and a 17 x 13 correction grid, applies the plane's shading gain
and sends the corrected stream on. It is one flat block in IHP SG13G2 at 155 MHz
with 18 line-cache SRAMs (256x64) and 3 grid SRAMs (256x48), programmed over
APB3.

![routed base outline after the ECO, run signoff-10](runs/signoff-10.png)

Neither revision is signed off. Both are built from the same synthesized
netlist to GDS on the designed floorplan, repaired by three rounds of an ECO on
sign-off's own extraction, and judged by the whole sign-off run. The die is now
sized for the final cells: 3173.76 x 1984.50 um, and 3173.76 x 1863.54 um in
the second revision.

The base outline (run signoff-10, layout of commit 519cc75) ends SIGNOFF FAIL
with 27 checks passing. Setup (+0.115 ns), hold, the port-register window,
every electrical limit, IR drop, LVS and utilization (57.8%) are met. DRC
fails with 778 violations of rule NW.b1 along the back edge of the R slice's
SRAM row, where a flipped standard-cell row starts 2.18 um from the macros.
The rows now stop one row height short of every macro edge, and trial
tr_rows, routed with that change, passes sign-off's DRC check before its ECO;
the whole run with that change has not been made.
The second revision (run rev2-signoff-03, layout of commit 519cc75) ends
SIGNOFF OPEN with 28 checks passing, setup (+0.105 ns), hold and DRC among
them, and every own check passes. The mutants check is open in both,
with a 'tool:' row: the check's proof leaves six mutants that change no output
undecided, and the own check `make own-mutants` proves them.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, base | 6.4516 ns at slow, 1.08 V, 125 C | setup +0.115 ns at sign-off | 519cc75, signoff-10 |
| core clock, second revision | 6.4516 ns at slow, 1.08 V, 125 C | setup +0.105 ns at sign-off | 519cc75, rev2-signoff-03 |
| hold | met at every corner | +0.005 ns (base), +0.039 ns (second revision), fast corner | signoff-10; rev2-signoff-03 |
| port-register clock window | within 0.5 ns of the mean | 0.476 ns (base), 0.219 ns (second revision) | signoff-10; rev2-signoff-03 |
| DRC | no violation | 778 NW.b1 (base, open); 0 (second revision) | signoff-10; rev2-signoff-03 |
| sustained throughput, 3-pixel map | at least 0.8 pixel per cycle | 0.8463 (RTL and both final netlists) | signoff-10; rev2-signoff-03 |
| full 1920x1200 frame | at least 0.8 pixel per cycle | 0.9731 (RTL) | signoff-10, own-full-frame |
| throughput without bank conflicts | one pixel per cycle | 0.9701 (RTL, coordinate generator's row and cell cycles included) | 36a966a, bench identity |
| window to east output latency | at most 12 cycles | 10 cycles, checked by an RTL assertion | 36a966a, every bench run |
| planned size | about 105,000 cells | 106,237 without buffers (TAPS = 4) | 5d8195c, synth-01 |
| utilization, base outline | 58% | 57.8% of the final cells | 519cc75, signoff-10 |
| utilization, second revision | at most 66% | 63.7% of the final cells | 519cc75, rev2-signoff-03 |
| kept pins, second revision | west, east and north pins unmoved | 193 of 193 at the base's distance from the north edge | rev2-signoff-03, own-pins |
| static IR drop | at most 3% per rail | 0.13% (base, 132.9 mW) and 0.07% (second revision, 132.4 mW), fed at the chip's TopMetal2 crossings every 151.2 um | signoff-10; rev2-signoff-03 |
| signal layers | Metal1 to Metal5 | held by sign-off's routing check | signoff-10; rev2-signoff-03 |
| pins | none on the south edge or in the south 6% | held by the floorplan check | 1f0ce7b, route-03 |
| coverage | 90% of lines and branches | 99.0% of lines, 97.4% of branches | signoff-10 |
| mutants | 26 of 30, 14 of 20 in control | 22 of 30 (open, 'tool:' row), 18 of 20; the six undecided survivors proved by own-mutants | signoff-10; own-mutants at 8eb57f7 |

## RTL freeze

The RTL is frozen at commit c867ad8, the last commit that changed `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test, given in
the commit.

The outline follows the growth of the final cells over the synthesized area
(1.731 mm2): 1.291 in run signoff-08 and 1.302 in run rev2-signoff-01, taps,
trees, scan, repair and ECO included, rounded up to 1.31. At 58% of the free
core and 1.6:1 that gives a die of 3173.76 x 1984.50 um (free core 3.913
mm2), and 3173.76 x 1863.54 um for the second revision. The final cells
measured 2.261 mm2 in the base (57.8%, run signoff-10) and 2.251 mm2 in the
second revision (63.7% against at most 66%, run rev2-signoff-03). The earlier
die of 3134.88 x 1961.82 um, sized from the growth at placement (1.26), put the
final cells at 59.3% and 66.3%.

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact
reference model, the RTL at full size with TAPS = 4, the self-checking
testbench (twelve runs, passing in Verilator and in the four-state simulator,
the Murphi counterexamples among them), equivalence of the synthesized netlist
to the RTL, the Murphi models (`make model`), the constraints of both modes, the
floorplan, pins, power grid and scan chains, trees by place for nets of high
fanout, the clock tree with early SRAM branches, global and detailed routing
with no router violation, antennas, GDS, and the project's own checks (scan
shift through every chain, four-state reset, throughput on the final netlist,
a full frame on the RTL, utilization, pins of the second revision, and proofs
of the mutants that sign-off's proof leaves undecided; see the own checks in
doc/).

Also closed: the ECO on sign-off's own extraction in three rounds
(`make pnr-eco`), the rtl check (array registers listed as recoded, proved by
the equivalence check), the routed netlist's equivalence to the RTL,
abstracts (`make pnr-abstract`), and the second revision's sign-off
configuration (`signoff/colyton_ldc_rev2.toml`, `make signoff LDC_REVISION=2`).

Closed in runs signoff-10, rev2-signoff-02 and rev2-signoff-03: utilization in both revisions
(the die sized for the final cells, and the ECO no longer buying slack beyond
its margin with area), setup in the second revision (its filter misses went
with the larger die), and mutant 28 (a bench check of the output cadence with
no displacement, from the specification's one pixel per cycle without bank
conflicts).

Open, each with its figure in `signoff/pending` or in runs/:

- DRC in the base outline: 778 NW.b1 violations on the back edge of the R
  slice's SRAM row (run signoff-10). The rows are now cut one row height from
  every macro edge. Trial tr_rows, routed with that change, passes sign-off's
  DRC check before its ECO. Both revisions still need a whole run with it,
  which moves every layout figure;
- mutants: 22 of 30 caught (bar 26). Six survivors change no output, proved by
  `make own-mutants` where the check's own proof stays undecided, hence a
  'tool:' row. Survivors 18, 31 and 91 change only SRAM pins, which a bench
  may not reach, and 33 only the cycle of some output beats in one run;
- hold at the fast corner (+0.005 ns) and the port-register window (0.476 ns
  against 0.5) have little room in the base layout of signoff-10;
- CI (`.ci/run`) runs four sign-off extractions of about 13 minutes each (three
  ECO rounds and the slack check), so it takes about an hour against about 30
  minutes asked; its last passing run took 67 minutes;
- about 120 nets over 800 um were routed at more than twice their half
  perimeter in run route-03; this was not counted again on the later layouts;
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
project's own checks (`make own-checks`);
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Synthesis, the ECO rounds
and the views are redone only when the content of one of their inputs has
changed, so a second `make signoff` on a built tree, or on the same build
folder under a fresh checkout, goes straight to the sign-off command. Each
keeps a record of its inputs (`inputs.txt`, `eco_inputs.txt`), described with
the tools in tools/. From an empty build folder it
took 132 minutes at ten jobs (run signoff-08, beside other runs); the flow and
ECO of run signoff-10 took 66 minutes and its sign-off 75 minutes.
`LDC_REVISION=2` does the same for the second revision in `build/pnr_rev2`
with `signoff/colyton_ldc_rev2.toml` and its views in `build/views_rev2`; its
pin check needs the base outline built first. The views are listed in the
integration notes in doc/. Other targets: `make bench` (the
twelve runs in Verilator), `make bench-4state`, `make model`, `make synth`,
`make eqcheck`, `make place`, `make early`, `make pnr-finish`,
`make pnr-check`.
