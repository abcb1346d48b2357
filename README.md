# COLYTON-LDC

COLYTON-LDC corrects lens shading and lateral chromatic aberration in a camera
SoC. It takes a demosaiced 10-bit RGB stream in vertical stripes on an
AXI4-Stream port, resamples each colour plane at a source position displaced by
a radial term and a 17 x 13 correction grid, applies the plane's shading gain
and sends the corrected stream on. It is one flat block in IHP SG13G2 at 155 MHz
with 18 line-cache SRAMs (256x64) and 3 grid SRAMs (256x48), programmed over
APB3.

![routed design, run route-02](runs/route-02.png)

The design is not signed off. It is routed to GDS on its designed floorplan,
and the whole sign-off run (signoff-01) ends SIGNOFF FAIL: 25 checks pass, and rtl, slack, electrical and record fail, with mutants open; the misses are
listed below, each with a row in `signoff/pending`.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 6.4516 ns at slow, 1.08 V, 125 C | setup -1.13 ns on 229 endpoints at sign-off (open); +0.339 ns after the clock tree and its repair | 28cf2b1, route-02 and signoff-01 |
| hold | met at every corner | -0.060 ns on 15 endpoints at the fast corner (open) | 28cf2b1, signoff-01 |
| sustained throughput, 3-pixel map | at least 0.8 pixel per cycle | 0.8463 (RTL), 0.8463 (final netlist) | 2a6971d, bench workload and own-throughput |
| full 1920x1200 frame | at least 0.8 pixel per cycle | 0.9731 (RTL) | 2a6971d, own-full-frame |
| throughput without bank conflicts | one pixel per cycle | 0.9701 (RTL, coordinate generator's row and cell cycles included) | 36a966a, bench identity |
| window to east output latency | at most 12 cycles | 10 cycles, checked by an RTL assertion | 36a966a, every bench run |
| planned size | about 105,000 cells | 106,237 without buffers (TAPS = 4) | 5d8195c, synth-01 |
| utilization, base outline | 58% | 60.6% after placement (open) | 28cf2b1, route-02 |
| utilization, second revision | at most 66% | not built; 64.1% proposed (below) | |
| static IR drop | at most 3% per rail | 0.09% (VDD), 0.05% (VSS) at 132.6 mW, fed at the chip's TopMetal2 crossings every 151.2 um | 28cf2b1, signoff-01 |
| signal layers | Metal1 to Metal5 | held by the floorplan check and sign-off's routing check | 28cf2b1, signoff-01 |
| pins | none on the south edge or in the south 6% | held by the floorplan check | 28cf2b1, route-02 |
| coverage | 90% of lines and branches | 99.0% lines, 97.4% branches | eadfe3b, signoff-01 |
| mutants | 26 of 30, 14 of 20 in control | 21 of 30 (open), 18 of 20 | eadfe3b, signoff-01 |

## RTL freeze

The RTL is frozen at commit c867ad8, the last commit that changed `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test, given in
the commit.

The routed design of run route-02 has 2.224 mm2 of standard cells (taps,
trees, scan and repair included; 4.114 mm2 with the SRAMs). At 58% of the free
core this needs a core of about 3082 x 1926 um, a die of about 3142 x 1986 um at
1.6:1, against 3069 x 1920 um now. The second revision, 6% shorter, would then
hold the same cells at about 64.1% of its free core (limit 66%). The outline is
proposed, not yet built.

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

Open, each with its figure in `signoff/pending` or in runs/:

- routed setup and hold, and slew and load limits on the same nets: the
  filters' multiplier nets run 1 to 1.5 mm along the slice channels and read
  about 0.6 ns slower at sign-off's extraction than in the layout tool (next: a
  pipeline stage in the filter's product tree, or a compact filter zone);
- sign-off's rtl check pairs registers by name and leaves 5,061 registers of
  arrays unpaired; the equivalence check of the synthesized netlist and
  sign-off's equiv check of the final one stand in until the array registers
  keep their names;
- `runs/signoff.csv` (the record check) is written once timing is met;
- utilization 60.6% against 58%: scan, trees and repair add about 26% to the
  synthesized area, not the planned 18%; the outline above is proposed;
- mutants: 21 of 30 caught; the survivors and why no port rule reaches them are
  in `signoff/pending`;
- the second revision, the hand-off views (LEF, Liberty) and the equivalence
  check of the routed netlist have not been run;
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

`make signoff` builds the layout to GDS, runs the whole sign-off and then the
project's own checks (`make own-checks`). Other targets: `make bench` (the
twelve runs in Verilator), `make bench-4state`, `make model`, `make synth`,
`make eqcheck`, `make place`, `make early`, `make pnr-finish`,
`make pnr-check`.
