Mutant survivors
================

Run mutants-01 is ``signoff run signoff/colyton_ldc.toml --only mutants -j 4``
at commit 0118c65 (665 s). Its draw is that of signoff-03: 21 of 30 mutants
over all modules are caught (bar 26), with 2 proved equivalent and 2 set aside
and both replaced, and 18 of 20 in control logic (bar 14).

Each survivor was read in the RTL and then simulated by hand, with the mutation
applied to a scratch copy of the RTL, against all twelve bench runs. No bench
file was changed by this run.

Survivors that change no output
-------------------------------

The check's own proof stays undecided on these at the block's size, so they
count as survivors.

======  ================================================  ==========================================================
number  mutant                                            reason no output changes
======  ================================================  ==========================================================
3       ``operand_rho_square`` without reset              loaded every cycle, and read only with a valid
                                                          coordinate, which no cycle right after reset has
5       ``gain_product`` bit 11 stuck at 1                the rounding addition (32768) never carries into bit 11,
                                                          and the result is bits 34 to 16
14      third request-synchronizer stage without reset    differs only in the first cycle of the edge reset, while
                                                          every register that it feeds is still in reset; the
                                                          crossing run already resets at each of the 32 handshake
                                                          cycles
17      ``start_early`` without reset                     read only while a stripe leaves, and every way into that
                                                          state loads it with 6 first
26      head-bank compare bit 2 stuck at 0                adds a match for bank 6 only; banks run 0 to 5, and no
                                                          buffer entry outside that range was seen in any run
======  ================================================  ==========================================================

Control-logic survivor 99 (reset value of ``decode_column``) is of the same kind
as 17: it is loaded with 0 before any use.

Survivors that change only timing
---------------------------------

Every pixel stays correct under these. They only move the cycle in which a
pixel leaves, by one or two cycles in about 30,000.

======  ===============================================  ===================================
number  mutant                                           effect in the bench runs
======  ===============================================  ===================================
18, 31  one bank always marked as needed in the G or B   none
        window (extra reads, a stall on a forced write
        to that bank)
28      age of write-buffer entry 2 read as 4 or more    +1 cycle in identity and handshake
        (its write is forced after one cycle, not six)
33      grid acknowledge left out of the busy check      +2 cycles in reset_apb
        (each grid register access issued twice)
91      window reads not tied to a taken pixel           none
======  ===============================================  ===================================

A test that catches these needs the exact cycle in which each pixel leaves.
Neither the specification nor the reference model gives it, and an expectation
taken from the RTL itself would test nothing. Tighter throughput floors cannot
see one cycle in 30,000.

Result
------

With five survivors that change no output, the bar of 26 of 30 is out of reach
for any bench on this draw. The item stays in ``signoff/pending``. The four
timing-only survivors would need a cycle-exact output schedule in the
specification first.
