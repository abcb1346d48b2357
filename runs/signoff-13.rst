Thirteenth whole sign-off run: port registers settled on sign-off's wires
=========================================================================

Run signoff-13 is the base outline at commit b379ba6, from a fresh clone with
an empty build folder: ``make synth``, then ``make signoff JOBS=10
SIGNOFF_ARGS=--record`` (layout, three ECO rounds, sign-off, views and own
checks in one call). The second revision's layout was built beside it in the
same clone (``make pnr-finish pnr-eco LDC_REVISION=2``) and signed off after it
(run rev2-signoff-04).

Verdict, as the run printed it::

    SIGNOFF OPEN colyton_ldc (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

Every check passes but the mutants check, which stays open with its 'tool:'
row (23 of 30 caught, bar 26; 18 of 20 in control logic). The clock check now
passes::

    pass port_skew/func/slow_1p08V_125C/clk: 0.34774 ns (at most 0.5), u_gather_r.context_width[2]$_DFFE_PP_/CLK at 2.92, mean 3.268; 0 of 685 port registers over
    pass slew/func/typ_1p20V_25C: 122.82 ps (at most 150), u_axis_in.slot[2]$_DFFE_PP0P_/CLK; 0 of 16068 pins over

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      +0.106          +1.486          +2.128
hold slack, func, ns       +0.085          +0.095          +0.050
port-register window, ns   0.348           0.180           0.129
=========================  ==============  ==============  ==============

Worst paths of the functional mode (``timing/func/CORNER/setup.rpt`` and
``hold.rpt`` of the run):

==========  ======  =============================================  ================================================
corner      check   from                                           to
==========  ======  =============================================  ================================================
slow        setup   ``u_filter_g.row_value[52]``                   ``u_filter_g.g_table.vertical_product[114]``
slow        hold    ``u_tap_r.pin[129]``                           ``u_tap_r.pin[128]``
typical     setup   ``u_axis_out.read_index[0]``                   ``m_axis_tdata[24]``
typical     hold    ``u_tap_r.pin[129]``                           ``u_tap_r.pin[128]``
fast        setup   ``u_axis_out.read_index[0]``                   ``m_axis_tdata[24]``
fast        hold    ``u_axis_in.height[2]``                        ``u_axis_in.pixel_column[6]``
==========  ======  =============================================  ================================================

Die 3173.76 x 1984.50 um (6.298 mm2, goal at most 6.3), cell area 2.253 mm2
(139,160 placed cells), power 134.4 mW on the workload run at the typical
corner, static IR drop 0.081% (VDD) and 0.063% (VSS), 0 router violations,
DRC and LVS clean, rtl check 13,918 of 16,068 next states proved (the rest on
random runs), crossings with the APB read data qualified, the four planted
faults caught, coverage 99.0% of lines and 97.7% of branches. ``make
detours`` counted 6 of 1,327 nets over 800 um routed at more than twice their
half perimeter.

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.128           +0.100               1,276
2             +0.060           +0.104               102
3             +0.085           +0.107               15
============  ===============  ===================  ==============

The port-register step of round 1 moved three late registers up their clock
paths (``u_tap_b.tap_taps[113]`` and ``[143]``,
``u_filter_b.g_table.horizontal_product[117]``, +0.52 to +0.55 ns on
sign-off's wires) and put 37 delay buffers in front of early registers and
clock gates (the input stage's pixel gate, 44 registers at -0.53 to -0.48 ns,
two buffers; nine of the output FIFO's entry gates; 22 groups of registers on
one leaf net), all then within 0.35 ns of the mean by the ECO's timer. Round 2 moved one register and added one buffer,
round 3 nothing. The clock gate ``u_filter_b.g_stage_gate[4]`` stays late
(registers up to +0.61 ns, only one of them a port register, which was
moved): no earlier net of its polarity lies within 200 um.

The own checks that followed in the same ``make signoff`` call:

==================  ======  ==============================================
check               result  figure
==================  ======  ==============================================
own-scan            pass    16 chains of 89 to 1,066 flops, 16,068 in all
own-reset           pass    0 unknown samples after 105.8 ns of reset
own-throughput      pass    0.8463 pixels per cycle on the final netlist
own-full-frame      pass    0.9731 over 1920 x 1200 (RTL)
own-utilization     pass    57.6% of the free core of 3.913 mm2
own-mutants         pass    6 of 6 survivors change no output
own-views           pass    182 ports, least margin 0.495 ns
                            (``s_axis_tlast``), ``clk`` budgets from
                            3.433 ns; 195 LEF pins equal to the DEF
==================  ======  ==============================================

How the clock check was closed
------------------------------

Run signoff-12 failed the port window at 0.984 ns: the output FIFO's
registers, spread over the whole east column, hung on long clock branches.
Three steps followed, each judged before the next whole run.

#. Tree trial tr_gate (commit b44b72e without the band, on the placed design
   of f0ad099): the port pull no longer hangs registers on a clock gate's net
   and moves late gates instead. Each FIFO entry's registers then arrived
   within 0.05 ns of each other, and four of the eight late gates moved; the
   other four found no earlier net within reach.
#. Tree trial tr_band (commit b44b72e): the output stage in an 840 um band of
   the east column, centred on its pins. No output FIFO register was among
   the late port registers; by the flow's estimate at the tree stage all port
   registers lay within -0.30/+0.29 ns of the mean, and the post-tree repair
   ended at +0.37 ns of setup by the flow's estimate (-0.11 ns before).
#. The whole layout of b44b72e, timed with sign-off's extraction before any
   ECO, put the same registers at -0.53/+0.55 ns: the estimate at the tree
   stage compresses the spread of the routed tree. A whole sign-off of it was
   stopped before the sign-off step. Trial tr_settle ran one ECO round with
   the port-register step (commit 30a0585) on that layout, and sign-off's
   clocks check passed on the result (window 0.356 ns, slew 122.8 ps). This
   run is that flow from a fresh clone.

The spread of all 15,979 core registers' clock arrival at the slow corner is
2.751 to 3.991 ns (mean 3.268 ns, each arrival the mean of its early and late
value), wider than in run signoff-10 (0.806 ns); sign-off bounds only the port
registers, and setup and hold pass with the tree as built. The SRAM clock pins
arrive 0.309 ns (bank B0) to 1.627 ns (bank G4) before the registers' mean,
1.097 ns on average.

.. image:: signoff-13.png
   :width: 600
