# COLYTON-LDC

COLYTON-LDC corrects lens shading and lateral chromatic aberration in a camera
SoC. It takes a demosaiced 10-bit RGB stream in vertical stripes on an
AXI4-Stream port, resamples each colour plane at a source position displaced by
a radial term and a 17 x 13 correction grid, applies the plane's shading gain
and sends the corrected stream on. It is one flat block in IHP SG13G2 at 155 MHz
with 18 line-cache SRAMs (256x64) and 3 grid SRAMs (256x48), programmed over
APB3.

![routed design after the ECO, run signoff-06](runs/signoff-06.png)

The design is not signed off. It is built from an empty folder to GDS on its
designed floorplan, with a balanced clock tree, and repaired by three rounds of
an ECO on sign-off's own extraction. In the last whole run, signoff-06 (commit
f775613), 27 checks pass, setup (+0.086 ns), hold and every electrical limit
among them. It fails the port-register clock window (0.631 ns against 0.5 on 5
of 681 registers), because the tree balance step moved the mean arrival after
those registers had been set to it, and the bench catches 21 of 30 mutants.
The run before, signoff-05 (layout of commit 9abb268), ended SIGNOFF OPEN
with setup -0.061 ns on 4 endpoints. Each miss has a row in `signoff/pending`.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 6.4516 ns at slow, 1.08 V, 125 C | setup +0.086 ns at sign-off; -0.061 ns without the tree balance step | f775613, signoff-06; 9abb268, signoff-05 |
| hold | met at every corner | +0.051 ns (fast corner) | f775613, signoff-06 |
| port-register clock window | within 0.5 ns of the mean | 0.631 ns on 5 registers (fails); 0.318 ns without the tree balance step | f775613, signoff-06; 9abb268, signoff-05 |
| sustained throughput, 3-pixel map | at least 0.8 pixel per cycle | 0.8463 (RTL), 0.8463 (final netlist) | 2a6971d, bench workload and own-throughput |
| full 1920x1200 frame | at least 0.8 pixel per cycle | 0.9731 (RTL) | 2a6971d, own-full-frame |
| throughput without bank conflicts | one pixel per cycle | 0.9701 (RTL, coordinate generator's row and cell cycles included) | 36a966a, bench identity |
| window to east output latency | at most 12 cycles | 10 cycles, checked by an RTL assertion | 36a966a, every bench run |
| planned size | about 105,000 cells | 106,237 without buffers (TAPS = 4) | 5d8195c, synth-01 |
| utilization, base outline | 58% | 56.8% after placement (planned 57.9%) | 1f0ce7b, route-03 |
| utilization, second revision | at most 66% | 63.0% after placement (planned 64.2%); routed with no router violation, flow's setup -0.070 ns | 6120884, rev2-place-01; a1cf099, rev2-route-01 |
| static IR drop | at most 3% per rail | 0.06% at 129.9 mW, fed at the chip's TopMetal2 crossings every 151.2 um (520 VDD and 492 VSS points) | f775613, signoff-06 |
| signal layers | Metal1 to Metal5 | held by the floorplan check and sign-off's routing check | f775613, signoff-06 |
| pins | none on the south edge or in the south 6% | held by the floorplan check | 1f0ce7b, route-03 |
| coverage | 90% of lines and branches | 99.0% of lines, 97.4% of branches | f775613, signoff-06 |
| mutants | 26 of 30, 14 of 20 in control | 21 of 30 (open), 18 of 20 | f775613, signoff-06; mutants-01 |

## RTL freeze

The RTL is frozen at commit c867ad8, the last commit that changed `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test, given in
the commit.

The outline follows the measured growth from synthesis to placement (1.26):
a die of 3134.88 x 1961.82 um at 1.6:1 (run route-03, commit 1f0ce7b), with
2.140 mm2 of placed standard cells at 56.8% of the free core of 3.768 mm2.

Sign-off counts 2.249 mm2 of standard cells in the final layout of signoff-05
(taps, trees, scan, repair and ECO included), 59.7% of that free core, and
2.245 mm2 in signoff-06. At 58%
this area needs a die of 3165.60 x 1980.72 um at 1.6:1 (free core 3.885 mm2,
from the floorplan script with a growth of 1.2993 = 2.249 / 1.731 mm2). The
second revision of that outline, 3165.60 x 1859.76 um, puts the same cells at
64.0% of its free core (limit 66%). The layout keeps the current outline,
whose second revision places at 63.0% and routes clean (runs rev2-place-01 and
rev2-route-01).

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

Open, each with its figure in `signoff/pending` or in runs/:

- the port-register window in signoff-06: the tree balance step runs after the
  step that sets late pixel-port registers to the mean arrival, and moves the
  mean by 0.56 ns (next: balance first, then move the port registers);
- without the balance step (signoff-05) setup missed by 0.061 ns on filter
  paths whose launch registers clock 0.94 ns after their capture registers;
- mutants: 21 of 30 caught; five survivors change no output and four change
  only the output cycle (run mutants-01), so no bench reaches the bar of 26 on
  this draw;
- the second revision has not been through the ECO on sign-off's extraction or
  a sign-off run (the flow's own setup view: -0.070 ns);
- CI (`.ci/run`) now runs three ECO rounds and a router check after each, and
  takes longer than its last passing run (30 minutes);
- about 120 nets over 800 um are still routed at more than twice their half
  perimeter; none of them is late in the layout tool's view;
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
took 98 minutes with two ECO rounds (run signoff-04). Other targets: `make bench` (the
twelve runs in Verilator), `make bench-4state`, `make model`, `make synth`,
`make eqcheck`, `make place`, `make early`, `make pnr-finish`,
`make pnr-check`.
