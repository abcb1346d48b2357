COLYTON-LDC design review
=========================

The plan of COLYTON-LDC was reviewed twice against its requirements before
design work, by working concrete cases through it. Every finding of the first
two tables changed the plan or the specification. Finding 16 was added after
RTL freeze, the third table holds the review of its change, and the last table
what the sign-off runs showed. The last column names the bench run, model or
layout run that shows the fix. For the high findings of function it also names
the fault that sign-off's faults check plants in a copy of the RTL, which that
bench run must fail.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One configuration snapshot served both ends of the block. With back-to-back
       frames and a change of k1 or STRIPE_WIDTH, frame N+1's TUSER arrives while
       about 280 output pixels of frame N are still owed, so a snapshot at the
       input gives them the new coefficients, and one at the output packs
       frame N+1's first rows with the old geometry.
     - medium
     - COMMIT and a two-entry configuration queue taken at the input TUSER. The
       input side and the output side each take the frame's entry at their own
       frame start.
     - bench run ``frames``
   * - 2
     - An output FIFO sized to the pixels in flight (10 entries) against a credit
       round trip of about 13 cycles caps the rate at 10/13 = 0.77, below the
       required 0.8.
     - high
     - The FIFO is sized to the credit round trip, 16 entries.
     - bench run ``identity`` (output cadence), which fails with the planted
       fault ``output_fifo_ten``. Runs ``workload`` and ``handshake`` pass with
       that fault. The sustained_throughput of ``workload`` then falls to 0.706,
       below the goal of 0.8, which the run itself does not check.
   * - 3
     - A latency goal on a bench figure could not be measured, because the
       bench cannot see the window address register.
     - high
     - No latency figure. The stages after the window never stall, and an RTL
       assertion in the top checks the constant latency of 10 cycles (limit 12).
     - assertion in ``colyton_ldc``, active in every bench run, and the mutants
       run
   * - 4
     - A short or malformed frame hung the block until reset. With FRAME_HEIGHT
       1200 and a TUSER after row 999 of stripe 2, output row 994 waits for input
       row 1000, and the new frame's first row needs the slot of row 996.
     - high
     - After a core reset or an error the input stage drops pixels until TUSER.
       An early TUSER or a wrong row length closes the stripe at the last
       complete row, a short row is padded, the cache control clamps and releases
       there, and ERROR is set.
     - bench run ``malformed``, which fails with the planted fault
       ``early_tuser_stripe_open``, bench run ``reset_core`` (pixels dropped
       until TUSER) and the message model with a stripe closed early
   * - 5
     - Frame starts depended on the APB domain, and each reset alone broke the
       crossing. With apb_presetn held, a snapshot request at TUSER is never
       answered. An APB reset between acknowledge and load corrupted copied data.
       After rst_n alone an access could wait for the whole reset.
     - high
     - The registers live in the core domain behind a bridge that holds each
       access and passes it by request and acknowledge. Nothing at a frame start
       waits for the APB domain. An access in flight at a core reset ends with
       PSLVERR within a stated bound. Each reset lasts at least 4 cycles of each
       clock.
     - bench run ``crossing`` (core reset during an access), which fails with
       the planted fault ``core_reset_hidden_from_bridge``, and bench runs
       ``reset_core``, ``reset_apb`` and ``reset_both``
   * - 6
     - Grid words were written in place during a frame. A map of 1326 accesses
       takes longer than the gap between frames, and stripes 0 and 1 share grid
       columns, so one stripe can use an old point and the next a new one.
     - medium
     - CTRL.HOLD holds the next TUSER. Software waits for STATUS.IDLE, loads the
       map and clears HOLD. A grid write without HOLD is carried out, and the
       specification states that the frame in progress can mix points.
     - bench run ``mapload``
   * - 7
     - An asynchronous core reset could corrupt a grid word. Control registers
       clearing 0.3 ns after a write's clock edge move MEN, WEN and ADDR inside
       the macro's hold window, which static timing does not check for a reset.
     - medium
     - The registers that drive SRAM pins take a reset that asserts on a clock
       edge.
     - bench run ``reset_core`` (grid read back after rst_n alone), crossings
       and timing in the whole sign-off run signoff-01
   * - 8
     - The outline was sized from the synthesized estimate. Tree, scan and repair
       add 15 to 20 percent, which puts the second revision at 73.9 percent
       against its limit of 66, and the slots between macro backs were counted
       as free.
     - high
     - The trial die came from the first synthesis's area plus 18 percent at 58
       percent. At RTL freeze the outline followed the growth of 26 percent
       measured at placement, and since runs signoff-08 and rev2-signoff-01 it
       follows the growth of the final cells, 1.31 (measured 1.291 and 1.302):
       3173.76 x 1984.50 um, 3173.76 x 1863.54 um in the second revision, with
       channel heights by each channel's routed cell area. Slots between macro
       backs are abutted or blocked, and utilization has its own definition and
       check.
     - own-utilization on the final DEF: 57.8 percent in the base outline (run
       signoff-10) and 63.7 percent in the second revision (run
       rev2-signoff-03); on the earlier die of 3134.88 x 1961.82 um the final
       cells stood at 59.3 and 66.3 percent (runs signoff-08 and
       rev2-signoff-01); the second revision routes clean once its cut comes
       out of the coordinate channel alone (run rev2-route-01)
   * - 9
     - The side columns held over a quarter of the free core but few cells, so
       the bank channels reached 74 to 79 percent density in the base outline.
     - high
     - The gather units (address generation, write buffers, conflict logic) go
       into the west column, which the placer fills at each slice's height.
       The coordinate generator's radial registers stay with their logic in the
       coordinate channel, because zoning the registers alone sent about 1,700
       nets through the channel's west end. Region contents follow the first
       synthesis.
     - density by region in runs place-03 and route-02; slice channels at 72
       percent of their rows in route-02 sent about 170 long nets round the
       macro rows, which channel heights by routed area cured (run route-03)
   * - 10
     - Hold into the SRAM inputs failed by about 0.7 ns at the slow corner on
       about 1,500 pins, because the macros' input hold times are near 1 ns.
     - medium
     - Every SRAM clock pin is clocked about 0.8 ns early on its own branch, and
       the byte masks are tied high.
     - hold at every corner in the whole sign-off runs signoff-01 (run route-02),
       signoff-03 (+0.075 ns) and signoff-05 (+0.032 ns)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - Cache control switched to frame N+1's height at its TUSER while frame N's
       last rows were still being output. With 600 rows followed by 1200, output
       row 594 waits for input row 600 that never comes, while row 2 of the new
       frame needs a slot still held, and the stream stops.
     - high
     - The arrival logic takes the input-side queue entry. Row start, clamp and
       release keep the output-side entry until that frame's last output row.
     - bench run ``counterexamples`` (a frame of two stripes cut in its last
       stripe by a narrower frame), which fails with the planted fault
       ``cache_control_input_entry``, and the message model. Run ``frames``
       passes with that fault, because the clamp follows the row count that the
       input side reports for each stripe, and a well-formed frame's last
       stripe is set up before the next TUSER arrives.
   * - 12
     - An APB reset during a write could clear held address and data bits at
       different times while the synchronized request was still high, so the
       core wrote a partly cleared value to a partly cleared address.
     - high
     - The bridge's held address and data, and the read data held in the core,
       have no reset. Only the request control is reset.
     - bench runs ``reset_apb`` and ``crossing``
   * - 13
     - The core registers that feed the SRAM pin registers were cleared
       asynchronously, so a grid write waiting there could reach the pins with a
       mixed address before the clocked reset arrived.
     - high
     - Every register that feeds an SRAM pin register takes the clock-edge
       reset too, so its paths are timed.
     - bench run ``reset_core`` (grid read back), crossing structure in the whole
       sign-off run signoff-01
   * - 14
     - CTRL.HOLD belonged to the committed set, which takes effect only at a
       TUSER, so clearing HOLD needed the TUSER that HOLD was blocking.
     - high
     - HOLD lies outside the committed set and acts as soon as it is written.
     - bench run ``mapload``
   * - 15
     - The line cache's rule dropped pixels until TUSER after either reset,
       while the register section let the stream run on through an APB reset.
     - medium
     - Only a core reset makes the input stage drop pixels until TUSER.
     - bench run ``reset_apb`` (every output pixel unchanged)
   * - 16
     - ``apb_prdata`` came straight from the core's held read data, a ``clk``
       register. The maximum delay from ``clk`` to ``apb_pclk`` bounded it to
       20 ns in place of its 10 ns output budget, its hold was not checked,
       and its crossing was listed with the scheme that sign-off does not
       verify.
     - medium
     - The bridge loads the read data into a register of its own when the
       synchronized acknowledge meets a read request, and raises PREADY one
       ``apb_pclk`` cycle later. The bound from ``clk`` ends at the bridge's
       register inputs, and the crossing is listed as qualified. A register
       read that finds the bridge idle takes 7 cycles of ``apb_pclk`` in place
       of 6.
     - bench runs ``crossing`` (a read set up in the first ``apb_pclk`` cycle
       after each kind of reset, with its data, PREADY and PSLVERR checked) and
       ``reset_apb``, and every bench run's reads; the crossings check of the
       next whole sign-off run, which does not exist yet

Review of the read data register
--------------------------------

The change of finding 16 was reviewed by a reader who had no part in it and was
given only the requirements and the changed sections of the specification and
the interface. Each finding was then worked through the RTL. Sections named
below are those of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - A read could take the acknowledge of an earlier request: a grid read
       waiting for the coordinate generator when ``apb_presetn`` is held for
       its minimum, or a write answered with PSLVERR whose acknowledge comes
       late.
     - high
     - Not a fault of the design. A grid access never waits for the
       coordinate generator, the core acknowledges only a request that is
       still high and is idle 8 ``clk`` cycles (51.6 ns) after the request
       falls, the bridge leaves an APB reset with its synchronized
       acknowledge high, and it raises no request while it answers PSLVERR.
       The rules are now stated (Register access, Resets).
     - bench run ``crossing``: a core reset at every ``clk`` cycle of four
       kinds of access, and an APB reset at every ``clk`` cycle of a read
       followed by a read at the release
   * - 18
     - An access set up while the bridge is still held by its reset
       synchronizer could be missed, and an acknowledge that is already low
       never falls.
     - medium
     - Not a fault of the design. The bridge takes an access in any cycle
       with PSEL high once it is ready, so the access phase serves as well.
       The rule and the release delay of 7 ``apb_pclk`` edges are now
       stated (Register access, Resets).
     - bench runs ``crossing`` and ``reset_apb`` (a read set up in the first
       cycle after each reset)
   * - 19
     - Register reads back to back were said to start every 9 cycles, 8 at
       some phases, but the acknowledge must fall and be seen low first.
     - medium
     - Fixed in the specification (Register access). Reads back to back give
       PREADY every 10 cycles, or 9 at about one phase in ten, with the
       return of the request and the acknowledge derived.
     - bench run ``crossing`` (PREADY every 9 to 10 cycles) and five other
       runs (10)
   * - 20
     - A read in flight when ``rst_n`` falls can end OKAY, against the
       statement that such an access ends with PSLVERR. The priority of the
       two answers was not given.
     - medium
     - Fixed in the specification (Resets). An access whose PREADY register
       is set at the first or second ``apb_pclk`` edge after ``rst_n`` falls
       ends OKAY with its data, and PSLVERR takes priority at the third.
     - bench run ``crossing`` (reads cut by a core reset answered OKAY with
       their data or with PSLVERR)
   * - 21
     - The PSLVERR bound after ``rst_n`` rises named no reference event, and
       the other reset cases and the answer latency were missing.
     - medium
     - Fixed in the specification (Resets). An access set up more than 45.8 ns
       after ``rst_n`` rises ends OKAY, also after both resets in either
       order. An APB reset alone gives no PSLVERR, and PSLVERR comes in the
       first cycle of the access phase.
     - bench run ``crossing``, which now holds PSLVERR to that bound and
       prints the latest one seen (19.7 ns)
   * - 22
     - The latency of grid accesses and their wait for the coordinate
       generator were not bounded.
     - medium
     - Fixed in the specification (Register access). The grid access takes 6
       ``clk`` cycles for a write and 7 for a read and never waits, because
       it takes the SRAMs ahead of the generator.
     - bench runs ``crossing`` (grid reads of 8 to 9 cycles) and ``mapload``
   * - 23
     - ``apb_prdata`` was said never to be unknown, but a grid read of an
       unwritten word returns an unknown word in simulation, and the
       register is not defined before an APB reset.
     - medium
     - Fixed in the specification (Register access) and the interface.
       ``apb_prdata`` holds the last word read, or 0 after an APB reset, and
       is defined once ``apb_presetn`` has been applied.
     - four-state runs of the bench (no unknown ``apb_prdata`` at the end of a
       read)
   * - 24
     - The bound of the crossing into the read data register was not given,
       and the list of crossings left out the request, the acknowledge and
       the core reset.
     - medium
     - Fixed in the specification (Clocking). Every crossing is listed with
       its bound, and the held values are shown to settle 2 cycles of the
       receiving clock before use.
     - the crossings check of the next whole sign-off run, which does not
       exist yet
   * - 25
     - The outcome of writes cut off by a reset was not given. A grid write
       answered with PSLVERR can already be in the SRAM.
     - medium
     - Fixed in the specification (Resets). A cut-off write is carried out
       whole or not at all, and is carried out if its request rose more than
       one ``clk`` cycle before the reset.
     - bench run ``crossing`` (a grid write cut by a core reset at every
       ``clk`` cycle reads back as the old or the new word)
   * - 26
     - "Raises PREADY one cycle later" can be read as one cycle after the
       load, and the extra cycle applies to writes too.
     - low
     - Fixed in the specification (Register access) and the interface.
       PREADY rises with the read data register, one cycle after the
       synchronized acknowledge, for reads and writes.
     - every bench run's accesses

Findings from the sign-off runs
-------------------------------

These were found by reading the results of the whole sign-off runs up to
signoff-10 and rev2-signoff-03, after RTL freeze. Finding 16 is the one among
them that changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - Registers of two-index arrays kept both indices in the netlist
       (``horizontal_product[1][2][14]``) and the coordinate unit's record
       queue kept its generate names, while sign-off's rtl check reads the RTL
       with one index over each array (``horizontal_product[212]``,
       ``fifo_entry[2100]``). The check left 7,336 register bits and all that
       they feed to random runs, and three entries declared registers as
       retimed that synthesis had only named differently.
     - medium
     - Synthesis names every register as the check reads the RTL. No
       register is declared retimed, since the register record shows none
       moved or recoded.
     - sign-off's rtl check on the synthesized netlist: every register
       paired, 13,881 of 16,035 next states proved (the rest, the multipliers'
       products, on random runs), 19 minutes against 74; the rtl check of
       runs signoff-11 and signoff-12 (13,912 and 13,922 of 16,068 proved, 32
       and 29 minutes)
   * - 28
     - Mutant 33 (each grid register access issued twice) survived, because
       the specification did not fix what a grid access costs the stream, so
       no test could hold the block to a cycle count.
     - medium
     - A grid register access takes its plane's grid SRAM port for one cycle
       and delays the stream by at most one cycle (Pipeline). The reference
       model counts it.
     - bench run ``mapload``, whose last 50 frames each carry one grid read at
       a sliding start; it fails with mutant 33, and sign-off's mutants check
       catches 23 of 30
   * - 29
     - The second revision had no frozen table, so nothing of sign-off held
       its ports and pin order to the base outline's final layout.
     - medium
     - The second revision's configuration freezes ports and pin order
       against the base's final DEF. Logic is left to the equivalence check,
       since each layout stitches its scan chains by location. The own check
       own-pins holds the coordinates.
     - the frozen check on the layouts of runs signoff-10 and
       rev2-signoff-03 (2 of 2 items), and in the whole run rev2-signoff-04
       against the base layout of run signoff-13 (0 changes of ports or pin
       order); own-pins in the same run (193 pins, 0 differences)
   * - 30
     - The table named a bench run for each functional finding, but no run
       showed that the named run catches the fault.
     - medium
     - Each high finding of function has a planted fault that sign-off's
       faults check applies to a copy of the project (findings 2, 4, 5 and
       11). Two named runs did not catch their fault, and finding 11's fault
       was caught by no run until a case was added to ``counterexamples``.
     - sign-off's faults check, each of the four caught, in the test command
       and the whole runs
   * - 31
     - Hold at the fast corner read +0.005 ns and the port-register window
       0.476 ns of 0.5 in run signoff-10. The ECO repaired hold only where an
       end missed. The window was set by the end of scan chain 9, which
       sign-off counts as a port register in the functional mode, while the
       flow's clock pull took the pixel ports alone, and the tree stage's
       estimate read some registers 0.27 ns earlier than sign-off's
       extraction.
     - medium
     - The ECO keeps 0.03 ns of hold at every end under it. The clock pull
       takes the ends of the core clock's chains too, at a window of 0.15 ns.
       A register that the pull hangs on an upper net of the tree can sit far
       from that net's driver: 161 ps of clock slew against 150 in run
       signoff-11, and in run signoff-12 registers hung on clock gates' outputs
       600 um away made those gates' other registers 1 ns late. The pull now
       takes a tap only within 100 um of the register and never the net of a
       clock gate, whose late registers move the gate instead; the output
       stage holds a band of the east column around its pins, so that each
       FIFO entry's clock branch is short; and the ECO sizes up or buffers the
       driver of every clock pin over 0.2 ns at the slow corner. The tree
       stage's estimate still placed the port registers within -0.30/+0.29
       ns where sign-off's wires read -0.53/+0.55 ns (base layout of commit
       b44b72e), so each ECO round brings them back within 0.35 ns of the
       mean on sign-off's wires, moving late ones up their path and putting
       small delay buffers in front of early ones.
     - hold +0.055 ns and window 0.258 ns in run signoff-11; run signoff-12
       failed the window (0.984 ns) and clock slew; trials tr_gate, tr_band and
       tr_settle (record signoff-13); runs signoff-13 and rev2-signoff-04 pass
       the clock check (window 0.348 and 0.195 ns, slew 122.8 and 75.4 ps)
       with hold +0.050 and +0.056 ns at the fast corner
   * - 32
     - About 120 nets over 800 um were routed at more than twice their half
       perimeter in route-03 and were not counted again.
     - low
     - ``make detours`` counts them on the final layout. The layouts of
       signoff-10 and rev2-signoff-03 had 11 of 1,361 and 16 of 1,382, so the
       cause that route-03 found (slice channels short of horizontal tracks)
       no longer stands.
     - ``make detours`` on the final layouts of runs signoff-11 (9 of 1,334,
       and 8 of 1,241 in the second revision's layout built beside it),
       signoff-12 (9 of 1,273), signoff-13 (6 of 1,327) and rev2-signoff-04
       (8 of 1,195)
   * - 33
     - ``make signoff`` ran the three ECO rounds again on a built tree, so a
       second call cost 45 minutes before the sign-off.
     - low
     - Synthesis, the ECO rounds and the views keep a record of their inputs'
       content and run only when it changes.
     - runs signoff-11, signoff-12 and rev2-signoff-04, whose ``make
       signoff`` found synthesis and the ECO rounds unchanged and went to the
       sign-off
   * - 34
     - The own check of the views launched the outside delays at the Liberty
       abstract's longest clock path (3.958 ns in run signoff-12), while the
       port budgets count from the registers' mean arrival, and failed four
       inputs by up to 0.343 ns that sign-off's port timing meets.
     - low
     - ``make views`` writes a latency file for each corner: the arrival, with
       sign-off's SPEF and SDC, at the register clock pin that sign-off's SDC
       refers the port delays to. The check judges the slow abstract at it.
       Sign-off's SDC gives loads in fF without a unit line; the latency step
       reads it so, and the integration notes say so.
     - own-views on run signoff-12's views with latency files made from the
       same database (pass, 0.354 ns), on edited copies (fails, own checks in
       doc/), and in runs signoff-13 and rev2-signoff-04 (pass, 0.495 and
       0.537 ns)
