# COLYTON-LDC

COLYTON-LDC corrects lens shading and lateral chromatic aberration in a camera
SoC. It takes a demosaiced 10-bit RGB stream in vertical stripes on an
AXI4-Stream port, resamples each colour plane at a source position displaced by
a radial term and a 17 x 13 correction grid, applies the plane's shading gain
and sends the corrected stream on. It is one flat block in IHP SG13G2 at 155 MHz
with 18 line-cache SRAMs (256x64) and 3 grid SRAMs (256x48), programmed over
APB3.

![placed design, run place-02](runs/place-02.png)

The design is not signed off. It is placed on its designed floorplan; clock
tree, routing, GDS and the whole sign-off run have not been done yet.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 6.4516 ns at slow, 1.08 V, 125 C | placed: functional setup about -2.3 ns, recovery -10.72 ns (open) | c867ad8, place-02 |
| sustained throughput, 3-pixel map | at least 0.8 pixel per cycle | 0.8463 (RTL) | 36a966a, bench workload |
| throughput without bank conflicts | one pixel per cycle | 0.9701 (RTL, coordinate generator's row and cell cycles included) | 36a966a, bench identity |
| window to east output latency | at most 12 cycles | 10 cycles, checked by an RTL assertion | 36a966a, every bench run |
| planned size | about 105,000 cells | 106,237 without buffers (TAPS = 4) | 5d8195c, synth-01 |
| utilization, base outline | 58% | 63.9% after placement (open) | c867ad8, place-02 |
| utilization, second revision | at most 66% | not built | |
| static IR drop | at most 3% per rail | not run | |
| signal layers | Metal1 to Metal5 | set in the flow, held by the floorplan check | c867ad8, place-02 |
| pins | none on the south edge or in the south 6% | held by the floorplan check | c867ad8, place-02 |
| coverage | 90% of lines and branches | 99.0% lines, 97.4% branches | 36a966a |
| mutants | 26 of 30, 14 of 20 in control | 21 of 30 (open), 18 of 20 | 36a966a |

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact
reference model, the RTL of every unit at full size with TAPS = 4, the
self-checking testbench (twelve runs, passing in Verilator and in the
four-state simulator), equivalence of the synthesized netlist to the RTL, the
Murphi models of the slot protocol and the gather pipeline (`make model`), the
constraints of both modes, the floorplan, pins, power grid and scan chains
through placement.

Open, each with its figure in `signoff/pending` or in runs/:

- placed timing: recovery and the clock-edge reset paths fail because the reset
  nets of the largest units are repaired as buffer chains (-10.72 ns), and the
  coordinate generator's interpolation sum, the grid read data before the early
  SRAM clock branch and a gather address still miss by about 2 ns;
- utilization 63.9% against 58%: scan and repair add 30% to the synthesized
  area, not the planned 18%, so the trial die is too small;
- mutants: 21 of 30 caught; the survivors are listed with reasons in
  `signoff/pending`;
- the `counterexamples` bench run is still a single normal frame; the Murphi
  counterexamples (Murphi models of the line cache, section Counterexamples and
  decisions) are
  not yet bench cases;
- not started: clock tree, routing, GDS, IR drop, the whole sign-off run, the
  second revision, coverage and frozen RTL.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and
the four tools whose versions and steps are given in tools/.
`make model` needs the Debian package rumur.

The test command, which CI runs with the rest of `.ci/run`:

    signoff run signoff/colyton_ldc.toml --only lock,design,bench,coverage,mutants

Other targets: `make bench` (the twelve runs in Verilator), `make bench-4state`,
`make model`, `make synth`, `make eqcheck`, `make place`, `make early`.
