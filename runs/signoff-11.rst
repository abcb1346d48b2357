Eleventh whole sign-off run: the fixes of the sign-off findings, first layout
=============================================================================

Run signoff-11 is the base outline built in a fresh clone of commit 51e5970
with an empty build folder (``make synth pnr-finish pnr-eco``), then ``make
signoff JOBS=14 SIGNOFF_ARGS=--record`` at commit 947da56, which changed only
the bench, the model, the documents, the pending rows and configuration keys
that the layout does not read. ``make signoff`` found synthesis and the ECO
rounds unchanged by their records of inputs and went to the sign-off. Against
signoff-10 the run has the APB read data register, the register names of the
rtl check, the rows cut back from the macros, the ECO's hold margin and the
port-register pull that takes the scan chain ends. The second revision's
layout was built beside it in the same clone. The views and own checks were
stopped once the sign-off had shown the two misses below, since both needed a
new layout.

Verdict, as the run printed it::

    SIGNOFF FAIL colyton_ldc (not signed off): 27 passed; failed: clocks, goals; open: mutants; not applicable: frozen, rebuilt, levels, record

DRC, LVS, IR drop (0.075%), timing at every corner and the crossings check,
with the read data now a qualified crossing (32 crossings), pass. The rtl
check paired every register (13,912 of 16,068 next states proved, the rest on
random runs) in 32 minutes. Two checks fail::

    fail slew/func/typ_1p20V_25C: 161.35 ps (at most 150), u_axis_out.credit_return$_DFF_PP0_/CLK; 1 of 16068 pins over
    fail die_area_um2: 6.3199e+06 (at most 6.3e+06)

=========================  ==============  ==============
figure                     signoff-10      signoff-11
=========================  ==============  ==============
die, um                    3173.76 x       3178.56 x
                           1984.50         1988.28
setup slack, slow, ns      +0.115          +0.109
hold slack, fast, ns       +0.005          +0.055
port-register window, ns   0.476           0.258
DRC violations             778             0
cell area, mm2             2.261           2.258
mutants caught             22 of 30        23 of 30
=========================  ==============  ==============

Causes and fixes
----------------

The die grew because the floorplan sizes it from the synthesized area, and the
read data register of the APB bridge, added after RTL freeze, grew the netlist
by 0.4% (1.7386 against 1.7307 mm2). The outline is now held at the
synthesized area of the RTL freeze (``LDC_SYNTH_AREA_UM2``), which gives the
3173.76 x 1984.50 um die of the specification again.

The clock pin over the slew limit belongs to a register that the
port-register pull hung on an upper net of the tree. That net's driver, a
``buf_2``, stood 420 um from the register. The layout tool's timer on
sign-off's extraction read 0.268 ns at the slow corner there, and no other
register clock pin above 0.129 ns. The second revision's layout had one such
pin too (``u_axis_in.held_last``, 0.273 ns). The ECO now sizes up the driver of
every register clock pin over 0.2 ns at the slow corner (``buf_4`` reads
0.153 ns on this pin) and routes its clock nets again.

Both changes need a new layout of each revision. The hold margin of the ECO
lifted hold at the fast corner from +0.005 to +0.055 ns, and the clock pull on
the scan chain ends brought the port-register window from 0.476 to 0.258 ns.
The rows cut back from the macros cleared the 778 NW.b1 violations.

``make detours`` on this layout counted 9 of 1,334 nets over 800 um routed at
more than twice their half perimeter (8 of 1,241 in the second revision's
layout).
