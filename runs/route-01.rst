First routed layout
===================

Run route-01 is the layout of commit b50e475 (netlist of c867ad8) from
floorplan to GDS, at six threads, in about six minutes.



Clock tree
----------

The core clock tree has 3,573 buffers and inverters, a latency of 2.02 to
2.32 ns and a skew of 0.30 ns by the tree builder's own estimate (bound 0.3 ns).
Each SRAM clock pin then moves up its own path of the tree to the first net that
arrives at least 0.95 ns before the registers' mean (0.8 ns lead plus the
buffer that it gets beside the macro). Mean register latency 2.389 ns, SRAM
taps at 1.36 to 1.45 ns. The APB clock tree has 8 buffers and 13 ps of skew.

Hold repair added 2,862 buffers: 652 after the tree, 2,264 after global
routing and 16 in the routed ECO. Their outputs drive 1,011 scan inputs (shift
paths between neighbouring flops), 730 register data inputs and 1,115 further
hold buffers. None drives an SRAM pin, since the early SRAM clock gives those
inputs hold margin.

Routing
-------

Global routing ends with 8% of the die above the detailed router's capacity
and 18 gcell edges short, worst in the middle column of the slice channels;
the flow lets it finish and the detailed router settled everything (0
violations, 9.36 m of wire, 0 antenna violations). A routed-timing ECO follows
detailed routing.

==========================================  ===============
figure, slow corner                         value
==========================================  ===============
setup after the tree and its repair         +0.438 ns
setup after global-route repair             -0.314 ns
setup after the routed ECO (layout tool)    -0.409 ns, 174 ends
setup at sign-off extraction                -1.080 ns, 352 ends
hold at sign-off, fast corner               met
==========================================  ===============

The worst paths are the filters' multiplier paths (row value or vertical
value to the horizontal, vertical and gain products). Their nets run 1 to
1.5 mm along the slice channel, because each filter spreads over most of the
channel's length, and sign-off's maximum-RC extraction reads them about
0.6 ns slower than the layout tool's nominal extraction. Next fixes: a
pipeline stage in the filter's product tree (RTL), or a filter zone that keeps
each filter compact, and an ECO aimed at sign-off's extraction.

Trial runs of the same flow differed by up to 0.8 ns in routed slack after
small floorplan changes, and one trial with a 4.8 um gap between macros went
wrong (29 router violations, -2.75 ns), so it was not taken.
