Run route-03 and its ECO on sign-off's extraction
=================================================

Run route-03 is ``make pnr-finish`` at commit 1f0ce7b (six threads); a later
rebuild from the committed files gave the same DEF byte for byte. Its ECO on
sign-off's extraction (``make pnr-eco``, variant ``eco``) is run eco-01. The
figures of the trials below come from runs in folders of their own, made with
the same netlist (RTL freeze c867ad8) and the settings that each row names.

Diagnosis of route-02
---------------------

Sign-off run signoff-01 read -1.13 ns on route-02. Its worst path was one
register (``u_filter_b.row_value[1][7]``) driving 782 fF: its loads lay 1.1 mm
away, but the routed net was 4.24 mm long, 3.56 mm of it on Metal5 over the
SRAM rows. In route-02, 173 nets longer than 800 um were routed at more than
twice their half-perimeter, up to six times: the global router, short of
horizontal tracks in the slice channels (Metal3 and Metal5 are the only
horizontal layers there), sent them out to the east column, up on Metal4 and
back over the macro rows. The slice channels held 294 to 302 thousand um2 of
cells, 72% of their rows, while the channel heights had been set from the
synthesized areas (the slices grew by 27% with hold buffers and repair, the
coordinate channel by 14%). Laypnr's ECO read the same path at -0.50 ns; the
rest of the gap is sign-off's maximum-RC extraction on a net that long.

Trials
------

=======  ===========================================  ===========  ==========  ============================
trial    change from route-02                         layout ECO   sign-off    routing
=======  ===========================================  ===========  ==========  ============================
A        die at the measured growth (1.26, 3135 x     -0.040 ns    -0.435 ns,  0 violations; 130 detoured
         1962 um), channel heights by routed area                  122 ends    nets
B        Metal3 kept back 0.28 and Metal4-5 0.1 in    not reached  not run     did not finish clean: the
         global routing, on route-02's tree                                     final report stopped on 24
                                                                                nets touching others
C        A and B, routed ECO with more rounds         +0.092 ns    -0.323 ns,  0 violations, no gcell edge
         (= route-03)                                              37 ends     short after global routing
D        C with slew and load margins of 60% and 40%  not reached  not run     8,179 violations after 11
                                                                                minutes of detailed routing;
                                                                                stopped
=======  ===========================================  ===========  ==========  ============================

Trial B alone cut the global router's congestion by half and its repaired slack
from -0.63 to -0.06 ns, but on route-02's crowded channels the detailed router
did not converge. Trial D gave the repair far more buffers, and the channels
could not take their wires. A run with the layout tool's sign-off aim given a
larger data factor was identical to C: the setting was not taken up.

Route-03 (trial C)
------------------

- die 3134.88 x 1961.82 um; placed cells 2.140 mm2, 56.8% of the free core
  (floorplan check: 52 pass);
- global routing: 4.1% of the die above 100% of what detailed routing can fill,
  no gcell edge short at the end (route-02: 8.2% and 19 edges);
- detailed routing: 0 violations, 78 s at six threads;
- layout tool's ECO: +0.092 ns setup, +0.098 ns hold, no negative slack;
- sign-off, ``--only slack,electrical``: setup -0.323 ns on 37 of 33,673 ends
  (weak cells on long nets: a ``buf_1`` into 214 fF, a ``nand3_1`` into
  140 fF at 1.9 ns of slew), hold +0.091 ns, every slew and load limit met;
- 124 nets over 800 um are still routed at more than twice their half
  perimeter; none of them is late any more.

Run eco-01
----------

Sign-off's parasitics of route-03 (``--only parasitics``) read into the layout
tool gave -0.323 ns and -2.56 ns in all, where sign-off read -0.323 and -2.46.
The repair resized 1,667 cells and added 7,623 buffers (+1.8% of the area),
reached +0.052 ns on the old wires, and 17,097 nets were routed again with 0
violations. Sign-off then read setup +0.039 ns and hold +0.071 ns, with every
slew and load limit met (``--only slack,electrical``). The routed netlist of
eco-01 is equivalent to the RTL (``make eqcheck`` with ``EQCHECK_NETLIST``,
exit 0).

Sign-off's parasitics check then failed on route-03's base variant: two pin
buffers of bus bits kept brackets inside their names, and four nets had no
parasitics. The names were fixed (commit 8384489), which changes the
layout; the whole sign-off run signoff-02 is on the rebuilt layout.
