Third whole sign-off run
========================

Run signoff-03 is ``make signoff JOBS=10 SIGNOFF_ARGS="--record -D pnr=build/pnr_t13"``
at commit 48b1e1e, on a layout whose floorplan and placement are those of the
clean rebuild of signoff-02 (identical stages) and whose clock tree, routing
and ECOs were rerun with the pixel-port clock step. Sign-off took 51 minutes
at ten jobs and wrote ``runs/signoff.csv``.

Verdict, as the run printed it::

    SIGNOFF FAIL colyton_ldc (not signed off): 26 passed; failed: slack, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Failing items::

    fail setup/func/slow_1p08V_125C: -0.20556 ns (at least 0), u_filter_g.row_value[3][15]$_DFF_PP0_/Q to u_filter_g.g_table.vertical_product[3][26]$_DFF_PP0_/D; 24 of 33673 endpoints miss, by 0.9919 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst fanout_tree_230719307/A 3.869 ns (at most 2.507), fanout_tree_230619306/A 3.419 ns (at most 2.507)
    fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 2 set aside)
    figures: setup_slack_ns=-0.20556 hold_slack_ns=0.075225 cell_area_um2=2.2437e+06 power_mw=130.95

The clocks check passes: the five late pixel-port registers now clock near the
mean (report ``4_port_clock.txt``: 3.81 to 3.91 ns moved to a net at 3.13 to
3.15 ns, mean 3.23). The own checks pass on the final netlist (16 chains,
0 unknown samples after reset, 0.8463 and 0.9731 pixels per cycle).

Diagnosis
---------

The new tree changed every later stage. Before its ECO the layout read
-0.368 ns at sign-off's extraction, and the ECO's repair stopped at -0.071 ns
after 32 resized cells, because its price of area for period (30) ended the
buffering step, where on route-03 the same step added 7,623 buffers and
reached +0.052 ns. Rerouting then cost another 0.13 ns. Two nets between
buffers of a high-fanout tree exceed the slew limit, and the ECO repairs
setup only. Next: repair_design with the flow's margins and a second round of
setup repair at a higher area price in the ECO on sign-off's extraction.
