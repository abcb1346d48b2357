Runs
====

One row for each run of the flow that decided something. Slacks are at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, before
the clock tree, so hold is not yet judged. Each run has its record beside this
table.

==========  ========  =========  ==========  ==========  =========  ========  ========  ===  ==========
run         commit    stage      WNS, ns     func. WNS   TNS, ns    hold      overflow  DRC  area, mm2
==========  ========  =========  ==========  ==========  =========  ========  ========  ===  ==========
synth-01    5d8195c   synthesis  +0.16 est.  +0.16 est.  n/a        n/a       n/a       n/a  1.697
place-01    5d8195c   placement  -12.11      -2.28       not read   not run   23.7%     n/a  2.157
place-02    c867ad8   placement  -10.72      -2.3        -14,103    not run   not run   n/a  2.255
==========  ========  =========  ==========  ==========  =========  ========  ========  ===  ==========

"est." marks the synthesis tool's own estimate of the layout. The overflow of
place-01 is the share of the die above routing capacity in a global-route probe
that writes no database. TAPS and the cell count of each setting are in
synth-01.
