Second placement
================

The RTL at commit c867ad8 (reset copies per unit, registered read
acknowledge, per-plane operands, FIFO heads, weights in tap selection) was
synthesized again (114,421 cells, 109,982 without buffers and ties, 1.730 mm2
of logic) and placed on the same floorplan flow. The die follows the new area:
the floorplan check passed 51 items and left one open.

.. image:: place-02.png

==========================================  =====================
figure                                      value
==========================================  =====================
cell area after placement                   2.255 mm2 (+30%)
utilization of the free core                63.9% (target 58%)
worst recovery slack, slow corner           -10.72 ns
worst setup slack, clock-edge reset paths   -3.80 ns
worst functional setup slack                about -2.3 ns
APB-to-core crossing (bound 6.45 ns)        +0.06 ns
==========================================  =====================

Density by region: west 55.9%, east 44.8%, coordinate channel 69.1%, slices
R, G and B 68.4 to 68.7%. The coordinate channel and the slice channels are
now fuller than the design's 63.9%, and the west column emptier.

The flow's own report gave the recovery and reset figures. The functional
figure comes from a separate OpenSTA session on the placed DEF with placement
parasitics and ideal clocks, starting from every register but the reset
synchronizers. It was not run at the fast corner, and no congestion probe was
run on this placement.

Findings
--------

The reset copies did not cure the recovery misses. The coordinate generator's
copy still reaches about 6,200 reset pins spread along the whole coordinate
channel, and the repair again built a chain of buffers instead of a tree
(-10.72 ns to ``u_coord.g_plane[2]``). The clock-edge reset of the gather units
fails the same way into the bank enables (-3.80 ns). Both need a buffered reset
tree built like a clock tree (or repair that does not chain buffers on these
nets), and the coordinate generator needs one copy per plane.

The functional paths moved. The worst are now the coordinate generator's
horizontal interpolation sum of plane G (``u_plane.sum_x``, -2.27 ns), the grid
read data into ``u_coord.grid_data`` (-2.15 ns; this pin register gains 0.8 ns
once the SRAM clock branch is built early, which the ideal-clock analysis does
not show) and a bank address of the gather unit of plane R (-2.00 ns). The
earlier groups (register read acknowledge, k products, FIFO read multiplexer,
filter weight table) no longer appear among the worst.

Not reached: the placed slack target of -0.32 ns. Next fixes: a reset tree per
unit, the interpolation sum split over two stages, and the gather units'
address registers placed at the west end of their channel beside the banks
they drive.
