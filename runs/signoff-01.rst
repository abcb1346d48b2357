First whole sign-off run
========================

Run signoff-01 is ``signoff run signoff/colyton_ldc.toml`` on the layout of run
route-02 (commit 28cf2b1), with the kit's extra DRC rules left out. It took 42
minutes at ten jobs. The project's own checks (``make own-checks``) ran on the
same final netlist afterwards and all passed.

Verdict and checks, as the run printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 35 s
    PASS  placement    3 of 3 items passed, 81 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 204 s
    PASS  crossings    8 of 8 items passed, 245 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  macros       11 of 11 items passed, 389 s
    PASS  parasitics   3 of 3 items passed, 498 s
    FAIL  electrical   8 of 19 items passed, 498 s
    FAIL  slack        36 of 39 items passed, 503 s
    PASS  corners      12 of 12 items passed, 504 s
    PASS  gatesim      24 of 24 items passed, 653 s
    PASS  clocks       16 of 16 items passed, 730 s
    PASS  constrained  19 of 19 items passed, 731 s
    PASS  exceptions   3 of 3 items passed, 731 s
    PASS  sdc          21 of 21 items passed, 732 s
    PASS  power        4 of 4 items passed, 826 s
    PASS  routing      6 of 6 items passed, 988 s
    OPEN  mutants      1 of 2 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 1529 s
    PASS  lvs          11 of 11 items passed, 1534 s
    FAIL  rtl          5 of 6 items passed, 2501 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL colyton_ldc (not signed off): 25 passed; failed: rtl, slack, electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Failing items::

    fail slew/func/slow_1p08V_125C: 21 pins over; worst rebuffer15345/A 3.397 ns (at most 2.507), u_filter_b._13700_/B2 3.397 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_filter_b.row_value[1][7]$_DFF_PP0_/Q 782.3 fF (at most 600), rebuffer8583/X 614.2 fF (at most 600)
    fail slew/func/typ_1p20V_25C: 4 pins over; worst rebuffer15345/A 2.534 ns (at most 2.507), u_filter_b._13700_/B2 2.533 ns (at most 2.507)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_filter_b.row_value[1][7]$_DFF_PP0_/Q 703.9 fF (at most 600)
    fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_filter_b.row_value[1][7]$_DFF_PP0_/Q 625.8 fF (at most 600)
    fail slew/shift/slow_1p08V_125C: 21 pins over; worst rebuffer15345/A 3.397 ns (at most 2.507), u_filter_b._13700_/B2 3.397 ns (at most 2.507)
    fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst u_filter_b.row_value[1][7]$_DFF_PP0_/Q 782.3 fF (at most 600), rebuffer8583/X 614.2 fF (at most 600)
    fail slew/shift/typ_1p20V_25C: 4 pins over; worst rebuffer15345/A 2.534 ns (at most 2.507), u_filter_b._13700_/B2 2.533 ns (at most 2.507)
    fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_filter_b.row_value[1][7]$_DFF_PP0_/Q 703.9 fF (at most 600)
    fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_filter_b.row_value[1][7]$_DFF_PP0_/Q 625.8 fF (at most 600)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn
    fail setup/func/slow_1p08V_125C: -1.1289 ns (at least 0), u_filter_b.row_value[1][7]$_DFF_PP0_/Q to u_filter_b.g_table.vertical_product[1][27]$_DFF_PP0_/D; 229 of 33673 endpoints miss, by 48.48 ns in all
    fail hold/func/fast_1p32V_m40C: -0.059863 ns (at least 0), u_tap_b.pin[248]$_DFF_P_/Q to u_filter_b.g_table.horizontal_product[3][1][8]$_DFF_PP0_/SCD; 15 of 33669 endpoints miss, by 0.3664 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.059865 ns (at least 0), u_tap_b.pin[248]$_DFF_P_/Q to u_filter_b.g_table.horizontal_product[3][1][8]$_DFF_PP0_/SCD; 15 of 33669 endpoints miss, by 0.3664 ns in all
    fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 2 set aside); see /var/cache/colyton/build/signoff/colyton_ldc/mutants/mutants.csv [open: the bench catches 21 of 30 mutants over all modules (bar 26) and 18 of 20 in control lo
    fail registers: 2196 of 10974 registers' next states differ from the RTL: u_coord.g_entry[0].stored[0], u_coord.g_entry[0].stored[100], u_coord.g_entry[0].stored[101], u_coord.g_entry[0].stored[102], u_coord.g_entry[0].stored[103] and 2191 more
    error run: runs/signoff.csv has no row for colyton_ldc: run once with --record, and commit it

Own checks on the final netlist::

    own-scan: PASS 16 chains of 56 to 1066 flops (16035 in all) follow scan_in by their reported length over 1322 shift cycles
    own-reset: PASS checked 256 clk cycles after 105.8 ns of reset, 0 unknown samples on build/pnr/results/ihp-sg13g2/colyton_ldc/base/6_final.v
    own-throughput: PASS sustained_throughput 0.8463 pixels per cycle on build/pnr/results/ihp-sg13g2/colyton_ldc/base/6_final.v (floor 0.8)
    own-full-frame: PASS full_frame_throughput 0.9731 pixels per cycle over 1920x1200 (floor 0.8)

Diagnosis
---------

Setup, hold and the slew and load limits fail on one group of nets: the
filters' multiplier operands (row value and vertical value registers), whose
loads spread 1 to 1.5 mm along the slice channel. The layout tool's ECO
left them at -0.50 ns on its nominal extraction; sign-off reads them at
-1.13 ns with maximum RC, and the longest net loads its register with 782 fF.
The hold misses (15 endpoints, -0.060 ns at the fast corner) are scan inputs of
filter registers fed from the tap pin registers. Recovery and the clock checks
passed: the port registers lie within 0.5 ns of the mean clock arrival.

The rtl check pairs registers by name and leaves 5,061 array registers on each
side unpaired (flattened RTL names against the netlist's two-index names), so
their next states cannot be compared; the synthesized netlist is proved equal
to the RTL by the project's equivalence check and the final one to it by
sign-off's equiv check.

Next fixes, in order: one more pipeline stage in the filter's product tree, or
a filter zone that keeps each filter within a few hundred microns; an ECO that
aims at sign-off's maximum-RC extraction; register names of arrays kept through
synthesis; then record the figures in ``runs/signoff.csv``.

Not run: the second revision, the hand-off views, metal density and fill, the
kit's extra DRC rules.
