COLYTON-LDC own checks
======================

The sign-off command judges the block against its configuration, but it does
not shift the scan chains, start the netlist from an unknown state, record the
throughput of the final netlist, send a full frame, measure utilization by
the project's definition or compare the pins of the two revisions, and its
mutants check leaves mutants undecided that change no output, and it does not
judge the hand-off views. Eight checks of the project's own cover these. Three
run on the final netlist of the layout flow, two on the RTL, one on the final
DEF, one on both revisions' final DEF and one on the views.

``make own-checks`` runs all but ``own-pins``, and ``own-pins`` as well with
``LDC_REVISION=2``. ``make signoff`` runs them after the sign-off command. Each also has a target of its own. A check prints one result
line that starts with its target name and ``PASS`` or ``FAIL``, and exits
non-zero on a failure. A missing or unreadable input is a failure. Everything
that a check builds or writes is placed under ``build/own``.

Checks
------

====================  ==========  ===============================  ====================================
target                design      reads                            passes when
====================  ==========  ===============================  ====================================
``own-scan``          netlist     netlist, scan chain report       every ``scan_out`` repeats its
                                                                   ``scan_in`` after exactly the
                                                                   chain length in the report
``own-reset``         netlist     netlist                          no control output is X or Z for 256
                                                                   ``clk`` cycles after both resets
``own-throughput``    netlist     netlist, workload case           the workload run passes with
                                                                   ``sustained_throughput`` of at
                                                                   least 0.8
``own-full-frame``    RTL         generated full-frame case        every output beat equals the model
                                                                   and ``full_frame_throughput`` is at
                                                                   least 0.8
``own-utilization``   layout      final DEF, floorplan plan        standard cells, fill and decap
                                                                   left out, are at most 58% of the
                                                                   free core (66% in the second
                                                                   revision)
``own-pins``          layout      final DEF of both revisions      every signal pin of the second
                                                                   revision has the base's layer,
                                                                   shape, orientation, x and distance
                                                                   from the north edge
``own-mutants``       RTL         RTL, mutations in the script     each listed mutant is proved to
                                                                   change no output of its module
``own-views``         views       views folder, final DEF          every port fits its budget in the
                                                                   slow Liberty abstract, and every
                                                                   LEF pin has the DEF's shapes
====================  ==========  ===============================  ====================================

The netlist is ``6_final.v`` in the results folder of the layout flow, and the
chain report is ``scan_chains.txt`` in its reports folder. ``OWN_NETLIST`` and
``OWN_CHAINS`` on the make command line name other files.

Gate-level models
-----------------

The scan and throughput checks simulate the netlist in Verilator from a random
start state. The standard cells are written from their Liberty functions by
Yosys, and the SRAMs use the kit's Verilog models. The clock-gating cells have
no function in Liberty, so ``tb/own/clock_gates.v`` models them with an enable
latch that is transparent while ``CLK`` is low. The reset check needs four
states and runs the netlist in the four-state simulator with the kit's cell
models and without specify blocks.

Scan shift
----------

``scan_mode`` and ``scan_en`` are held at 1 and both clocks run together at the
shift period of 40 ns. Both port resets are held high during shift, because the
first stage of each reset synchronizer takes its port directly and
``scan_mode`` holds only the internal resets inactive.

Before each rising edge a new 16-bit word from a xorshift generator is driven
onto ``scan_in``, for the length of the longest chain plus 256 cycles. The
output of chain ``c`` must equal its input ``L`` cycles earlier in every cycle
from ``L`` on, where ``L`` is the chain's flop count in the report. The report
must list chains 0 to 15, with chain 15 on ``apb_pclk`` and the rest on
``clk``. A chain that is broken, shorter or longer than reported, or led to
another chain's port fails, and the result line gives the delay that was
actually seen.

Reset
-----

From an all-X state, with both clocks running at their nominal periods and
``scan_mode``, ``scan_en`` and the bus inputs at 0, both resets are asserted
together for 4 cycles of ``clk`` plus 4 cycles of ``apb_pclk`` (105.8 ns).
From their release on, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast``, ``apb_pready`` and ``apb_pslverr`` are sampled at every
falling edge of either clock for 256 ``clk`` cycles. The check fails on any X
or Z.

Throughput on the netlist
-------------------------

The sign-off's gate-level simulation runs every bench run on the final netlist
but only judges pass or fail. Its throughput figures come from the RTL bench.
This check therefore builds the bench on the netlist and runs the workload run
itself. The run must end with ``BENCH PASS`` and its ``FIGURE
sustained_throughput`` must be at least 0.8 pixels per cycle.

Full frame
----------

``tests/gen_full_frame.py`` writes a frame of 1920 x 1200 pixels with every
register at its reset value. The frame is six stripes, five of 384 columns and
one of 40, so 2,352,000 pixels are sent. The grid holds the displacement-limit
map of the workload case, drawn from the same seed, and the image is random.
The reference model computes every output pixel, one stripe per process, in
about 40 s on four cores. The case is written again only when its generator, the
bench case generator or the model has changed.

``tb/own/full_frame_tb.sv`` writes the grid over APB, sends the frame without
gaps into a sink that is always ready and compares every output beat with the
model. It prints ``FIGURE full_frame_throughput``, the output pixels divided by
the cycles from the first output beat to the last. It runs on the RTL and is
not one of the sign-off's bench runs. The check fails on any differing or extra
beat and below 0.8 pixels per cycle.

Results
-------

The layout flow has not yet written a final netlist, so the checks were
developed on the placed netlist with stitched scan chains and its chain report.

==================  ==========================================================
target              result on the placed netlist (full frame on the RTL)
==================  ==========================================================
``own-scan``        16 chains of 56 to 1066 flops (16,035 in all), 1322 cycles
``own-reset``       no unknown sample
``own-throughput``  0.8463 pixels per cycle
``own-full-frame``  0.9731 pixels per cycle, every pixel equal to the model
==================  ==========================================================

Every check was also run once on a bad input and failed, as listed below.

==================  ==========================================  ===============================
target              bad input                                   result
==================  ==========================================  ===============================
``own-scan``        ``scan_out[3]`` driven from the chain's     chain 3 follows after 1065
                    second-last flop                            cycles, 130 of 256 bits differ
``own-scan``        chain report without chain 15, and one      the report is rejected
                    with an unreadable count
``own-reset``       reset pin of the ``m_axis_tvalid`` flop     343 unknown samples
                    tied high
``own-throughput``  ``m_axis_tdata[0]`` tied low                the workload run fails at the
                                                                first output beat
``own-throughput``  floor raised to 0.9                         0.8463 is below the floor
``own-full-frame``  one expected pixel changed                  the bench fails at that beat
``own-full-frame``  floor raised to 0.99                        0.9731 is below the floor
all but the last    no final netlist                            each fails on the missing file
==================  ==========================================  ===============================

Pins of the second revision
---------------------------

``own-pins`` reads the PINS sections of the base's final DEF
(``OWN_BASE_DEF``, by default the base build folder's) and of the second
revision's. The die must have the same width and be lower, the two pin lists
must be equal, and each pin must keep its shape, orientation and x, and its y
less the strip height. The supply pins are the grid's TopMetal1 straps, which
end at the die edge in each revision, and are left out. The base layout must
have been built first. On the final DEF of a trial that moved the stream pins
by 45 um the check reports 72 differences and fails.

Hand-off views
--------------

``own-views`` (``scripts/check_views.py``) reads the views folder that
``make views`` writes (``build/views``, or ``build/views_rev2`` with
``LDC_REVISION=2``) and the final DEF of the same revision. Every view of the
integration notes must be present and not empty, and the three Liberty files
must parse completely. A statement that the parser does not know fails the
check with its line number.

In the slow-corner Liberty abstract each port is judged by the rule below that
first matches its name. Tables are read at an ideal edge on the clock and data
pins, since the abstract is written without the ports' driving cells, and at
the interface load of 20 fF on outputs. The late arcs are used (the abstract
writes the early ones in groups with an ``sdf_cond``). The latency ``L`` is
the one that the budgets count from: the arrival, at the slow corner, at the
register clock pin that sign-off's functional SDC refers the port's clock's
outside delays to (the views' latency file, "Hand-off views" in the
integration notes). ``U`` is the setup uncertainty of 0.19 ns. The abstract's
``max_clock_tree_path`` is printed beside it.

=================================  ==========  ========  ====================================
ports                              clock       budget    passes when
=================================  ==========  ========  ====================================
``s_axis_*``                       ``clk``     2.6 ns    input: L + budget + setup arc <=
                                                         period - U
``m_axis_*``                       ``clk``     2.9 ns    output: clock-to-output arc - L +
                                                         budget <= period - U
``apb_*``                          apb_pclk    10 ns     as ``s_axis_*`` or ``m_axis_*``
``scan_in[15]``, ``scan_out[15]``  apb_pclk    5 ns      as ``s_axis_*``
other ``scan_in``, ``scan_out``    ``clk``     1.613 ns  as ``s_axis_*``
``rst_n``, ``apb_presetn``         own clock   0         as an input, with no outside delay
``scan_en``, ``scan_mode``,        none        none      no timing arc (held by case analysis
unread and constant bits                                 or not connected)
=================================  ==========  ========  ====================================

A port that no rule names, a timed port without the arc that its rule needs,
and a static port with an arc all fail. The Liberty pins must also equal the
LEF's signal pins in name and direction. Each LEF pin, the supply pins
included, must have the direction and the exact set of layer shapes of the
same pin in the DEF's PINS section, placed and oriented, in database units.

Until run signoff-12 the check took ``L`` from the abstract's
``max_clock_tree_path``, the latest register rather than the mean, and failed
four inputs of run signoff-12's views by up to 0.343 ns that sign-off passes.
On those views, with the latency files made afterwards from the same final
database, SPEF and SDC, ``L`` is 3.260 ns for ``clk`` (reference pin
``u_filter_r.g_table.vertical_product[65]``; the abstract's longest path is
3.958 ns) and 0.700 ns for ``apb_pclk``, and the check passes: 182 ports
judged, least margin 0.354 ns at ``m_axis_tready``, 195 LEF pins equal to the
DEF. The reference pin's arrival includes sign-off's derates and the clock
port's driving cell, which the abstract's arcs leave out, so the margins are
not sign-off's slacks and differ from them by that share.

==============  ===================================================================
revision        result (runs signoff-13 and rev2-signoff-04)
==============  ===================================================================
base            ``L`` 3.433 ns (``clk``) and 0.622 ns (``apb_pclk``); 182 ports
                judged, least margin 0.495 ns at ``s_axis_tlast``; 195 LEF pins
                equal to the DEF
second          ``L`` 3.227 ns and 0.569 ns; least margin 0.537 ns at
                ``s_axis_tuser``; 195 LEF pins equal to the DEF
==============  ===================================================================

On edited copies of the base views the check failed as listed below.

==============================================  =====================================
bad input                                       result
==============================================  =====================================
``clk`` pin moved 0.48 um east in the LEF       shapes of ``clk`` differ
late arc of ``m_axis_tdata[25]`` 1.2 ns slower  0.152 ns over its budget
a line that is not Liberty                      unparsed statement, with its line
``m_axis_tuser`` renamed in the Liberty         each name only in one of the views
typical-corner SPEF removed                     missing view
slow latency file: ``clk`` 1 ns later           four inputs over their budget, by up
                                                to 0.450 ns (``s_axis_tlast``)
latency file with a line that is not a latency  unparsed line, with its line
typical-corner latency file removed             missing view
==============================================  =====================================

Utilization
-----------

``own-utilization`` runs the floorplan check's macro and utilization items on
the final DEF (``--final``). The free core is the core less the macros, their
halos and the hard blockages, and the cells are every standard cell but fill
and decap. The same items run on the placed design in ``make pnr-check``.

Mutants that change no output
-----------------------------

The sign-off's mutants check replaces a mutant that changes no output only
when its own proof decides that within about a minute, which it does not for
six of the block's survivors. ``own-mutants`` (``scripts/prove_mutants.py``)
proves these six in the module that holds each one, against the unchanged
module, from the RTL.

======  ==========================================  ===================================
mutant  change                                      proved in
======  ==========================================  ===================================
3       ``operand_rho_square`` without reset        ``ldc_coord_plane``
5       ``gain_product[11]`` stuck at 1             ``ldc_filter``
14      ``stage3`` of the request synchronizer      ``ldc_regs``
        without reset
17      ``start_early`` without reset               ``ldc_cache_ctrl``
26      ``head_bank[2]`` stuck at 0 in the match    ``ldc_axis_in``, ``ldc_writer`` and
        for bank 2                                  ``ldc_gather`` in turn
99      ``decode_column`` reset to 2                ``ldc_gather`` (green plane)
======  ==========================================  ===================================

The mutated module and the original take the same inputs, both start from the
same arbitrary state, and both resets come from a copy of
``ldc_reset_sync``. Each reset after the first is held for at least four clock
edges, as the specification asks, and the two synchronizer chains may see a
change of the reset port one edge apart. ``scan_en`` and ``scan_mode`` are held
at 0, and clock gates become register enables through the gating cells' models
of the other checks (``tb/own/clock_gates.v``). Outputs are compared in every cycle
once the first reset has acted. The two designs share every register but the
mutated one, and the property also requires each shared register to load the
same value in both, so that the sharing is proved as well. ABC's register
correspondence runs first, then its induction, property-directed reachability
and bounded model checking race on what is left. A proof that times out or
ends undecided fails.

At the gather's own ports mutant 26 does change an output, since a free
``word_bank`` input may be 6. Its proof therefore has three parts: the input
stage keeps the pixel slot below 12, the writer then keeps the word's bank
below 6, and under that assumption the gather equals the original.

The equivalence tool was tried first on the same folders
(``tools/eqcheck_mutants.sh``). It proved mutants 5 and 17, left 3 and 99
undecided, and reported 14 and 26 as different: for 14 with a reset shorter
than the specification allows, for 26 with a bank of 6 at the gather's input,
which it cannot rule out by an assumption.

In ``make own-mutants``, beside a sign-off run, the six proofs took 1 min 53 s. The
check fails on changes that do reach an output: ``gain_product[20]`` stuck at 1
(mutant ``5-bit20``) ends with a counterexample in cycle 14, and so do
``operand_k2`` also without reset (``3-k2``), the bank 4 match in the gather
(``26-bank4``), the writer without the slot assumption (``26-writer-open``) and
``decode_active`` reset to 1 (``99-active``). Mutant 14 with resets of a single
edge (``--reset-cycles 1``) fails in cycle 11.
