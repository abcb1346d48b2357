First placement
===============

The netlist of the first synthesis (commit 5d8195c, TAPS = 4, 113,848 cells)
was placed on the trial floorplan: a die of 3050.88 x 1908.90 um, taken from
1.698 mm2 of synthesized logic grown by 18% at 58% utilization and 1.6:1, with
a core inset of 30.24 um. Scan flops were swapped in after the floorplan
(15,256 flops) and sixteen chains stitched by location after global placement:
chains 0 to 14 hold 1,013 or 1,014 flops of the ``clk`` domain, chain 15 the 55
flops of the ``apb_pclk`` domain. The floorplan check passed 51 of 52 items.

================================  ================
figure                            value
================================  ================
cell area after placement         2.157 mm2 (+27%)
utilization of the free core      62.3% (target 58%)
worst setup slack, slow corner    -12.11 ns (recovery)
worst functional setup slack      -2.28 ns
congestion probe, Metal3 / 2      99% / 81%
die area above routing capacity   23.7%
run time to detailed placement    48 s on 4 threads
================================  ================

Density by region was 60.6% in the west column, 62.0% in the coordinate
channel, 65.1 to 65.6% in the three slice channels and 44.3% in the east
column.

Paths
-----

The worst path was a recovery check from the core reset synchronizer to the
filters' reset pins through over 100 buffers in series: one reset net reached
about 11,000 reset pins across the die. The clock-edge reset of the gather units
failed by 6.9 ns the same way. Of the functional paths, four groups failed.

=======  ===========================================  ===========================
slack    from                                         to
=======  ===========================================  ===========================
-2.28    ``u_regs.grid_write``                        ``u_regs.ack_rdata[0]``
-2.03    ``u_coord.token_rho_square[0]``              ``u_coord...k2_product``
-1.49    ``u_tap_g.tap_frac_x[1]``                    ``u_filter_g...horizontal_product``
-0.60    ``u_coord.read_pointer[2]``                  ``u_gather_g.split_gain[5]``
=======  ===========================================  ===========================

The SRAM read paths into the pin registers and the crossing from the APB domain
were met.

Fixes
-----

Each failing group was traced to one cause and fixed in the RTL (commits
9cc8ddc and c867ad8): one reset register for each unit, loaded from the
synchronizer's last stage; register reads acknowledged from a register one
cycle after the grid answers; per-plane copies of the coordinate generator's
shared operands and the k products split over two stages; a registered head on
each coordinate FIFO; and the filter weights looked up in tap selection. The
result is run place-02.
