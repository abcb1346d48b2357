Second routed layout
====================

Run route-02 is the layout of commit 28cf2b1 (netlist of c867ad8), the one
that the sign-off run signoff-01 judges. It differs from route-01 in two
settings: the repairs keep 20% of every slew and load limit in hand, because
sign-off extracts the wires at 12% over the flow's nominal values, and the port
buffers are kept through repair.

.. image:: route-02.png

==========================================  ===============  ===============
figure, slow corner                         route-01         route-02
==========================================  ===============  ===============
placement, before repair                    -4.49 ns         -4.58 ns
setup after the tree and its repair         +0.438 ns        +0.339 ns
setup after the routed ECO (layout tool)    -0.409 ns        -0.503 ns
total negative slack after the ECO          -26.4 ns         -4.4 ns
router violations                           0                0
wire length                                 9.36 m           9.38 m
core clock latency, skew (tree estimate)    2.02-2.32 ns     2.29-2.58 ns
hold buffers                                2,862            2,131
==========================================  ===============  ===============

The core clock tree has 3,803 cells. Hold repair added 763 buffers after the
tree, 1,348 after global routing and 20 in the ECO. Global routing again
ended with 8% of the die above the detailed router's capacity and 19 short
gcell edges, all settled by the detailed router. The worst paths are the blue
filter's vertical products.
