Third placement: trees for nets of high fanout
==============================================

Run place-03 is the placement stage of the layout at commit c077bbf, from the
netlist of commit c867ad8. The repair of place-02 buffered every large reset
net as one chain along its Steiner tree, so the farthest reset pin of the
coordinate generator sat about 90 buffers from its copy register. The layout
now keeps the 282 nets with more than 24 loads (resets, the scan enable, wide
selects) out of the timed placement's buffering, and gives each a tree by place
after global placement: the loads are halved along the longer side into groups
of at most 8, a buffer stands at each group's centre, and the levels repeat up
to the driver (``flow/fanout_tree.tcl``; 5,999 buffers).

Two floorplan findings of the same runs went in with it. The radial registers
of the coordinate generator had been zoned into the west column while their
logic stayed in the coordinate channel, which sent about 1,700 nets through the
west end of that channel and made global routing fail. They now stay with
their logic. At commit 13cfde1 the gather units moved to the west column, as
the architecture places them, which evened the densities (west 61.6%,
coordinate channel 67.6%, slices 61%, design 60.7%) and let global routing
finish.

==================================  ============  ============
figure, slow corner, placement      place-02      place-03
==================================  ============  ============
worst recovery slack                -10.72 ns     +2.06 ns
total negative slack                -14,103 ns    -667 ns
==================================  ============  ============

The remaining placement-stage misses are functional paths before any timing
repair (worst -3.13 ns, long nets driven by small inverters). The tree stage
repairs them: in run route-01 setup slack after the tree and its repair is
+0.438 ns with placement parasitics, so the placed target of -0.32 ns is met
there. The placement-stage figure of route-01 itself, before repair, is
-4.49 ns.
