# COLYTON-LDC

COLYTON-LDC corrects lens shading and lateral chromatic aberration in a camera
SoC. It takes a demosaiced 10-bit RGB stream in vertical stripes on an
AXI4-Stream port, resamples each colour plane at a source position displaced by
a radial term and a 17 x 13 correction grid, applies the plane's shading gain
and sends the corrected stream on. It is one flat block in IHP SG13G2 at 155 MHz
with 18 line-cache SRAMs (256x64) and 3 grid SRAMs (256x48), programmed over
APB3.

![routed base outline after the ECO, run signoff-08](runs/signoff-08.png)

Neither revision is signed off. Both are built from the same synthesized
netlist to GDS on the designed floorplan, repaired by three rounds of an ECO on
sign-off's own extraction, and judged by the whole sign-off run. The base
outline (run signoff-08, commit 73c25f3) ends SIGNOFF OPEN with 28 checks
passing, setup (+0.085 ns), hold, the port-register window and every
electrical limit among them. Only the mutants check is open (21 of 30 caught).
The second revision (run rev2-signoff-01, layout of commit f8b02a3) ends
SIGNOFF OPEN with 27 checks passing and two open: setup misses by 0.128 ns on
24 filter paths, and the mutants. Its 193 signal pins keep the base's
coordinates from the north edge. Utilization misses its target in both (59.3%
against 58%, and 66.3% against at most 66%). Each sign-off miss has a row in
`signoff/pending`.

The second revision's layout predates the two changes of signoff-08 (port
buffers at their pins, the ECO's port budgets from sign-off's wires), which
were not yet run on it.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, base | 6.4516 ns at slow, 1.08 V, 125 C | setup +0.085 ns at sign-off | 73c25f3, signoff-08 |
| core clock, second revision | 6.4516 ns at slow, 1.08 V, 125 C | setup -0.128 ns on 24 filter endpoints (open) | f8b02a3, rev2-signoff-01 |
| hold | met at every corner | +0.060 ns (base), +0.041 ns (second revision), fast corner | 73c25f3, signoff-08; rev2-signoff-01 |
| port-register clock window | within 0.5 ns of the mean | 0.333 ns (base), 0.405 ns (second revision) | signoff-08; rev2-signoff-01 |
| sustained throughput, 3-pixel map | at least 0.8 pixel per cycle | 0.8463 (RTL and both final netlists) | signoff-08; rev2-signoff-01 |
| full 1920x1200 frame | at least 0.8 pixel per cycle | 0.9731 (RTL) | signoff-08, own-full-frame |
| throughput without bank conflicts | one pixel per cycle | 0.9701 (RTL, coordinate generator's row and cell cycles included) | 36a966a, bench identity |
| window to east output latency | at most 12 cycles | 10 cycles, checked by an RTL assertion | 36a966a, every bench run |
| planned size | about 105,000 cells | 106,237 without buffers (TAPS = 4) | 5d8195c, synth-01 |
| utilization, base outline | 58% | 59.3% of the final cells (fails; 56.8% after placement) | 73c25f3, signoff-08 |
| utilization, second revision | at most 66% | 66.3% of the final cells (fails; 63.0% after placement) | f8b02a3, rev2-signoff-01 |
| kept pins, second revision | west, east and north pins unmoved | 193 of 193 at the base's distance from the north edge | rev2-signoff-01, own-pins |
| static IR drop | at most 3% per rail | 0.06% (base, 128.4 mW) and 0.08% (second revision, 129.4 mW), fed at the chip's TopMetal2 crossings every 151.2 um | signoff-08; rev2-signoff-01 |
| signal layers | Metal1 to Metal5 | held by sign-off's routing check | signoff-08; rev2-signoff-01 |
| pins | none on the south edge or in the south 6% | held by the floorplan check | 1f0ce7b, route-03 |
| coverage | 90% of lines and branches | 99.0% of lines, 97.4% of branches | 73c25f3, signoff-08 |
| mutants | 26 of 30, 14 of 20 in control | 21 of 30 (open), 18 of 20 | signoff-08; mutants-01 |

## RTL freeze

The RTL is frozen at commit c867ad8, the last commit that changed `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test, given in
the commit.

The outline follows the measured growth from synthesis to placement (1.26):
a die of 3134.88 x 1961.82 um at 1.6:1 (run route-03, commit 1f0ce7b), with
2.140 mm2 of placed standard cells at 56.8% of the free core of 3.768 mm2.
The final cells grew by 1.29 instead (2.235 mm2 in signoff-08, taps, trees,
scan, repair and ECO included), which puts them at 59.3% of that free core,
and the second revision's at 66.3%. At 58% this area needs a die of
3165.60 x 1980.72 um at 1.6:1 (free core 3.885 mm2, from the floorplan script
with a growth of 1.2993), whose second revision, 3165.60 x 1859.76 um, puts the
same cells at 64.0% (limit 66%). That outline has not been built.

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
a full frame on the RTL; doc/own_checks.rst).

Also closed: the ECO on sign-off's own extraction in three rounds
(`make pnr-eco`), which meets every electrical limit and hold, the rtl check
(array registers listed as recoded, proved by the equivalence check), the
routed netlist's equivalence to the RTL (`make eqcheck` with
`EQCHECK_NETLIST`, exit 0 on run eco-01), abstracts (`make pnr-abstract`: LEF
and one Liberty view a corner, tried on run eco-01), and the second revision's
routing (no short gcell edge, no router violation, pins unmoved; run
rev2-route-01).

Also closed in runs signoff-08 and rev2-signoff-01: the port-register
window in both revisions (the tree balance step now runs before the port
registers are set to the mean arrival), setup in the base outline (port
buffers at their pins), the second revision's sign-off configuration
(`signoff/colyton_ldc_rev2.toml`, `make signoff LDC_REVISION=2`), and the own
checks of utilization and of the second revision's pins.

Open, each with its figure in `signoff/pending` or in runs/:

- setup in the second revision, -0.128 ns on 24 filter paths whose launch
  registers clock 0.30 ns after their capture registers (one tree level more
  below their stage clock gate); three ECO rounds, a round with cell moves, and
  the tree balance step and tree builder with a useful-skew budget gained
  nothing (run rev2-signoff-01);
- the second revision's layout has not been rebuilt with the port-buffer and
  ECO changes of signoff-08;
- utilization, 59.3% against 58% and 66.3% against at most 66%: the outline
  for 58% above is the next step, and it moves every result;
- mutants: 21 of 30 caught; five survivors change no output and four change
  only the output cycle (run mutants-01), so no bench reaches the bar of 26 on
  this draw;
- CI (`.ci/run`) runs four sign-off extractions of about 13 minutes each (three
  ECO rounds and the slack check), so it takes about an hour even with the
  source checks and equivalence beside the layout, against about 30 minutes
  asked; its last passing run took 78 minutes;
- about 120 nets over 800 um were routed at more than twice their half
  perimeter in run route-03; after the port-buffer change this was not counted
  again;
- the clock trunk down the west column is not built as a placed trunk with one
  tap per band: the tree builder builds the whole core clock tree from the
  north-west pin.

The kit's extra DRC rules are left out of the sign-off run, as a release run
leaves them out above 10,000 cells; in an earlier run they took over 75 minutes
each on one core. Metal density was not checked, and no metal fill is drawn.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and
the four tools whose versions and steps are given in tools/.
`make model` needs the Debian package rumur.

The test command, which CI runs with the rest of `.ci/run`:

    signoff run signoff/colyton_ldc.toml --only lock,design,bench,coverage,mutants

`make signoff` synthesizes, builds the layout to GDS, runs the three ECO rounds
on sign-off's extraction (`make pnr-eco`), the whole sign-off on the last
variant and then the project's own checks (`make own-checks`);
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From an empty build folder it
took 132 minutes at ten jobs (run signoff-08, beside other runs).
`LDC_REVISION=2` does the same for the second revision in `build/pnr_rev2`
with `signoff/colyton_ldc_rev2.toml`; its pin check needs the base outline
built first. Other targets: `make bench` (the
twelve runs in Verilator), `make bench-4state`, `make model`, `make synth`,
`make eqcheck`, `make place`, `make early`, `make pnr-finish`,
`make pnr-check`.
