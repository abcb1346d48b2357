Row start rule at 12 bits: the netlist of release 1.0 against the new RTL
=========================================================================

The cache control's assertion ``row_start_rule`` stopped the simulation of
legal frames of 2043 to 2045 rows. Its clamp test ``(window_row + 11'd6) >
(closed_rows - 11'd1)`` was evaluated at 11 bits, so for ``window_row`` 2042 to
2044 the sum wrapped to 0 to 2, the test took the open-stripe branch, and the
assertion then asked for ``rows_present > 2048``. Commit 6c09b44 compares both
sides at 12 bits. No other row or count compare of the RTL wraps at heights up
to 2045.

The new bench case ``tall_frame`` (16 x 2045 in one stripe of 16, identity map)
shows the fault and the mend. TAPS = 3 and 2 were run on copies of the RTL with
the top's default changed.

=====  ==========================================  ================
TAPS   RTL of commit b669777                       commit 6c09b44
=====  ==========================================  ================
4      fails: ``row_start_rule`` at 297,511 ns     passes
3      fails: ``row_start_rule`` at 297,511 ns     passes
2      fails: ``row_start_rule`` at 297,511 ns     passes
=====  ==========================================  ================

The change is confined to an assertion, which synthesis leaves out. The RTL of
commit 6c09b44 was synthesized at TAPS = 4, and its netlist is byte-identical
to that of the release's RTL (commit b669777, the RTL of b379ba6):

::

   d1f6fe12516422aa4e1a39b62287705aba7e878c41160fcb11aa93fa8e1fe5c2  build/synth/colyton_ldc.v

The release's synthesized netlist was then proved equivalent to the new RTL
(``make eqcheck`` with ``EQCHECK_NETLIST`` set to that netlist):

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The layout was not built again for this change. The release's routed netlist
was not compared with the new RTL in this run.
