Twelfth whole sign-off run: the outline of the RTL freeze
=========================================================

Run signoff-12 is the base outline on the die of the RTL freeze (3173.76 x
1984.50 um), laid out anew from the synthesized netlist of signoff-11 in the
same clone at commit 6474bb3 (``make pnr-clean``, then ``make pnr-finish
pnr-eco``), then ``make signoff JOBS=14 SIGNOFF_ARGS=--record`` at the same
commit, which found synthesis and the ECO rounds unchanged by their records and
went to the sign-off. Its ECO rounds carry the clock-slew step of
af698c9 (sizing drivers only); the buffering step of cc5f171 came after them.

Verdict, as the run printed it::

    SIGNOFF FAIL colyton_ldc (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, levels, record

Everything but the clock check passes: the die-area goal (6.298 mm2), DRC,
LVS, IR drop (0.095%), setup at every corner, hold with the ECO's margin, the
crossings check, the rtl check (13,922 of 16,068 next states proved, the rest
on random runs, no register declared retimed) and the four planted faults. The
clock check fails at the output stage::

    fail port_skew/func/slow_1p08V_125C/clk: 0.9843 ns (at most 0.5), u_axis_out.g_entry[14].word[26]$_DFF_PP0_/CLK at 4.09, mean 3.106; 248 of 684 port registers over
    fail slew/func/typ_1p20V_25C: 418.14 ps (at most 150), u_axis_out.g_entry[10].word[0]$_DFF_PP0_/CLK; 20 of 16068 pins over

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      +0.104          +1.556          +2.205
hold slack, func, ns       +0.174          +0.079          +0.032
port-register window, ns   0.984           0.578           0.332
=========================  ==============  ==============  ==============

Cell area 2.259 mm2 (141,253 placed cells), power 130.5 mW, 0 router
violations, coverage 99.0% of lines and 97.7% of branches, mutants 23 of 30
(bar 26) and 18 of 20 in control logic. ``make detours`` counted 9 of 1,273
nets over 800 um routed at more than twice their half perimeter.

The own checks that followed in the same ``make signoff`` call:

==================  ======  ==============================================
check               result  figure
==================  ======  ==============================================
own-scan            pass    16 chains of 89 to 1,066 flops, 16,068 in all
own-reset           pass    0 unknown samples after 105.8 ns of reset
own-throughput      pass    0.8463 pixels per cycle on the final netlist
own-full-frame      pass    0.9731 over 1920 x 1200 (RTL)
own-utilization     pass    57.7% of the free core of 3.913 mm2
own-mutants         pass    6 of 6 survivors change no output
own-views           fail    see below
==================  ======  ==============================================

own-views failed twice over. It read the 32 bits of ``apb_prdata`` as
launched by ``clk``, as they were before the read data register, and could not
judge them: the check was corrected after the run (commit 3f7a987). On the
same views it then judges every port and still fails four inputs, by up to
0.343 ns (``m_axis_tready``), because the abstract's ``clk`` latency of
3.958 ns, which the check takes for the launch of the outside delays, includes
the output stage's late branches; sign-off's own port timing, which counts
from the registers' mean arrival (3.106 ns), meets every budget.

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.275           +0.100               1,305
2             +0.036           +0.105               3,446
3             +0.022           +0.108               19
============  ===============  ===================  ==============

Cause of the clock misses
-------------------------

The output stage's FIFO has 16 entries of 32 registers, each entry behind a
clock gate, and its registers are port registers. The tree stage's pull moves
a port register that arrives late onto an earlier net of its path. On this
layout it hung 24 of them (``word[0]`` of most entries) directly on their
clock gates' outputs, up to 600 um from the gate, since the gates stand at
one height of the east column and their registers spread along it. Each
such wire slowed the gate's whole branch: the other registers of those
entries arrived up to 1 ns after the registers' mean, and the hung registers'
own clock pins reached 418 ps of slew. On the slightly larger die of
signoff-11 the pull had moved seven registers, none onto a gate, and the
window read 0.258 ns.

The ECO's clock step of this run could only size buffers, and a clock gate
has one size. Two fixes followed, neither yet in a whole run:

- the pull takes a tap only if its driver lies within 100 um of the register
  (``LDC_PORT_CLOCK_REACH``, commit ceb5f8b). Judged at the tree stage of the
  same netlist (trial tr_reach), it moved 26 registers, each near its gate, and
  the latest of the other output-stage registers read +0.59 ns against the
  mean by the flow's estimate, so the output stage's gated branches stay late
  even without the long wires;
- the ECO gives a clock pin that is still over 0.2 ns at the slow corner a
  buffer of its own beside its driver (commit cc5f171). On this layout a
  ``buf_8`` each brought all ten gate-driven pins under 0.12 ns before
  routing.

The second revision's layout, built beside this run, kept -0.047 ns of setup
through its ECO rounds, every further repair step taken back as dearer than
its gain (``u_filter_r.g_table.vertical_product[85]``). The ECO now repairs a
remaining miss again with area priced lower (commit b10f2fa). No sign-off of
that layout was run.

.. image:: signoff-12.png
   :width: 600
