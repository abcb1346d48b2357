Test command with the run from a random start
=============================================

Run test-01 is the test command,
``signoff run signoff/colyton_ldc.toml --only lock,design,bench,coverage,mutants,faults -j 8``,
at commit a05f11b, from a fresh clone with an empty build folder and an empty
HOME (signoff 1.6d). Outside the workspace the lock check has nothing to
compare; ``signoff lock`` in the workspace at the same commit passed (39 locked
files unchanged).

The fault
---------

With the line ``buffer_count <= '0;`` of the write buffer in ``ldc_gather``
removed, the count keeps its power-up value through the reset, while the read
and write pointers are cleared. Every bench run starts from zeros, where the
fault changes nothing. A core reset in the middle of a run does not show it
either: a probe bound into the three gathers (not committed) read a count of 0
at every clock-edge reset of all thirteen earlier runs, since the writer's
pushes stop at the asynchronous reset, four ``clk`` edges before the clock-edge
reset, and the buffer drains in between. From a power-up count of 1 to 3 or 5
to 7 the buffer drains after the reset with the read pointer ahead of the write
pointer, and each cache write then lags its word, so the output is wrong at
the ports.

The run from a random start
---------------------------

The identity case with Verilator's random reset (``+verilator+rand+reset+2
+verilator+seed+1``) is the second run of the extra bench and the fourteenth
of ``scripts/run_bench.sh``. Bench script runs on the RTL of commit 8f72db9
and on a copy with the fault:

=================================  ========================  =================================
start                              RTL                       RTL with the fault
=================================  ========================  =================================
zeros, thirteen earlier runs       13 pass                   13 pass
random, seeds 1, 2 and 3,          13 pass in each seed      identity fails in each seed (a
thirteen earlier runs                                        gap inside a stripe row at output
                                                             beat 2); seeds 1 and 2: 10 of 13
                                                             fail, reset_core, reset_both and
                                                             crossing pass
four-state simulator, identity     passes (also from the     fails: unknown s_axis_tready,
                                   random start's plusargs)  m_axis_tvalid or scan_out
=================================  ========================  =================================

The four-state simulator catches the fault on its own (``make bench-4state``),
but CI does not run it.

Sign-off lines
--------------

At commit a05f11b:

::

   signoff 1.6d: colyton_ldc (block, ihp-sg13g2); logs in build/signoff/test
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  bench        16 of 16 items passed, 42 s
   OPEN  mutants      1 of 2 items passed, 335 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 2 set aside); ...
   PASS  faults       5 of 5 items passed, 48 s
   SIGNOFF PARTIAL colyton_ldc (not signed off): 4 passed; open: mutants; not applicable: lock; ...

The mutants check draws and catches as in runs signoff-13 and rev2-signoff-04:
23 of 30 over all modules, 18 of 20 in control logic, with the same survivors,
so its 'tool:' row stays. The faults check's new item reads "the command
exited with 1 and printed 'BENCH FAIL'".

At the same commit with ``tests/faults/write_buffer_count_without_reset.patch``
applied:

::

   ERROR coverage     1 of 2 items passed, 31 s
           error run: run test=identity,verilator+rand+reset+2,verilator+seed+1 of ldc_tb does not pass: BENCH FAIL: with no displacement, a gap of 1 cycles before output beat 2 ...
   ERROR mutants      0 of 1 items passed, 58 s
           error run: with no mutant on, run test=identity,verilator+rand+reset+2,verilator+seed+1 of ldc_tb does not pass on the RTL as Yosys reads it: ...
   ERROR faults       4 of 5 items passed, 46 s
           error write_buffer_count_without_reset: the command fails without the fault: ...
   SIGNOFF FAIL colyton_ldc (not signed off): 2 passed; failed: coverage, mutants, faults; ...
   exit 1

The faults item errs there because its copy without the patch already holds
the fault. The coverage check runs the extra bench too, so the test command
fails on the new run even without the narrowed pending rows; the commit
message of a05f11b says otherwise, from an earlier run of design, bench and
mutants alone. The narrowed rows keep the mutants check from taking such a
failure as open.
