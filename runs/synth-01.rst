First synthesis and the choice of TAPS
======================================

The RTL at commit 5d8195c was synthesized at the slow corner (1.08 V, 125 C)
against 6.4516 ns, once for each value of TAPS. The counts leave out buffers
and tie cells, as the size check of the sign-off does.

=====  ======================  =============  =========  ===============
TAPS   cells without buffers   all cells      registers  logic area, um2
=====  ======================  =============  =========  ===============
4      106,237                 113,848        15,256     1,697,288
3      92,129                  95,836         14,233     1,477,310
2      70,426                  73,415         13,132     1,200,693
=====  ======================  =============  =========  ===============

TAPS = 4 lies 1.2% above the planned 105,000 cells and is the nearest setting,
so it stays the default. The specification now gives 106,000 cells as the
planned size. TAPS = 2 saves 34% of the cells, close to the 40% the
requirements expect for the bilinear variant.

Cells and area by unit at TAPS = 4:

===================  =======  ============
unit                 cells    area, um2
===================  =======  ============
u_coord              41,533   845,708 (633,158 without its 3 grid SRAMs)
u_filter_r, g, b     14,500   168,000 each
u_gather_r, g, b     3,430    66,000 each
u_regs               3,464    67,791
u_tap_r, g, b        2,780    54,600 each
u_cache_ctrl         1,522    23,529
u_axis_in            856      15,580
u_axis_out           641      28,512
u_writer_r, g, b     520      12,800 each
u_bridge             164      3,482
===================  =======  ============

The coordinate generator is the largest unit: 2,400 of its 6,200 registers are
the three 16-entry coordinate FIFOs, and it holds nine grid interpolators and
three radial products.

The synthesis estimate of the layout meets 6.4516 ns with 0.16 ns to spare.
The latest paths run from the fraction register of tap selection through the
Catmull-Rom weight table into the first horizontal product of a filter
(+0.162 ns), the gain product (+0.167 ns) and the radial product of the
coordinate generator (+0.175 ns). The equivalence check proved the netlist
equal to the RTL.
