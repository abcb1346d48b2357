Second revision, fourth whole sign-off run
==========================================

Run rev2-signoff-04 is the second revision (die 3173.76 x 1863.54 um, south
strip given away) at commit b379ba6, in the clone and build folder of run
signoff-13, which was empty when that run began. Its layout and ECO rounds
were built beside signoff-13 (``make pnr-finish pnr-eco LDC_REVISION=2``);
once signoff-13's ``make signoff`` had ended, ``make signoff LDC_REVISION=2
JOBS=14 SIGNOFF_ARGS=--record`` found synthesis and the ECO rounds unchanged
by their records and went to the sign-off, the views and the own checks. The
frozen check compares its ports and pin order with the base layout of
signoff-13.

Verdict, as the run printed it::

    SIGNOFF OPEN colyton_ldc_rev2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

Every check passes but the mutants check, open with its 'tool:' row (23 of
30, bar 26; 18 of 20 in control logic), as in the base. The frozen check
passes with no change of ports or pin order against the base's final DEF.

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      +0.102          +1.606          +2.231
hold slack, func, ns       +0.176          +0.098          +0.056
port-register window, ns   0.195           0.154           0.122
=========================  ==============  ==============  ==============

Worst paths of the functional mode:

==========  ======  =============================================  ================================================
corner      check   from                                           to
==========  ======  =============================================  ================================================
slow        setup   ``u_tap_r.tap_taps[153]``                      ``u_filter_r.g_table.horizontal_product[17]``
slow        hold    ``u_gather_g.din[50]``                         ``u_bank_g0.u_macro``
typical     setup   ``u_axis_out.read_index[0]``                   ``m_axis_tdata[4]``
typical     hold    ``u_gather_g.din[50]``                         ``u_bank_g0.u_macro``
fast        setup   ``u_axis_out.read_index[3]``                   ``m_axis_tdata[27]``
fast        hold    ``u_gather_g.din[50]``                         ``u_bank_g0.u_macro``
==========  ======  =============================================  ================================================

Die 5.914 mm2, cell area 2.255 mm2 (141,018 placed cells), power 131.6 mW,
static IR drop 0.054% (VDD) and 0.055% (VSS), clock slew 75.4 ps at the
typical corner, 0 router violations, DRC and LVS clean, rtl check 13,920 of
16,068 next states proved, the four planted faults caught. ``make detours``
counted 8 of 1,195 nets over 800 um routed at more than twice their half
perimeter.

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.256           +0.081               1,279
2             -0.072           +0.102               59
3             +0.102           +0.102               4
============  ===============  ===================  ==============

The setup miss of the layout built beside run signoff-12 (-0.047 ns after its
ECO) does not recur: this layout's tree and repair differ (output stage in its
band, port pull with the gate rule), and the rounds met setup at the default
area price, so the lower-priced repair of the ECO did not run. The port pull
moved nothing at the tree stage, and the ECO's port-register step found every
port register within 0.35 ns of the mean in each round.

The own checks that followed in the same call:

==================  ======  ==============================================
check               result  figure
==================  ======  ==============================================
own-scan            pass    16 chains of 89 to 1,066 flops, 16,068 in all
own-reset           pass    0 unknown samples after 105.8 ns of reset
own-throughput      pass    0.8463 pixels per cycle on the final netlist
own-full-frame      pass    0.9731 over 1920 x 1200 (RTL)
own-utilization     pass    63.8% of the free core (at most 66%)
own-mutants         pass    6 of 6 survivors change no output
own-views           pass    182 ports, least margin 0.537 ns
                            (``s_axis_tuser``), ``clk`` budgets from
                            3.227 ns; 195 LEF pins equal to the DEF
own-pins            pass    193 signal pins, 0 differences from the base
                            of run signoff-13; strip 120.96 um
==================  ======  ==============================================

The core registers' clock arrival spreads over 2.862 to 3.411 ns at the slow
corner (mean 3.073 ns), and the SRAM clock pins lead that mean by 0.615 ns
(bank B0) to 0.940 ns (bank B2), 0.837 ns on average.

.. image:: rev2-signoff-04.png
   :width: 600
