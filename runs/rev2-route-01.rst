Second revision routed
======================

Run rev2-route-01 is ``make pnr-finish LDC_REVISION=2`` at commit a1cf099, on
the synthesized netlist of the base outline, to GDS with the flow's routed ECO.
The second revision keeps the die's width and gives the south 6% of its height
to a neighbour. Earlier, run rev2-place-01 (commit 6120884) placed it at 63.0%
but left 859 gcell edges short after global routing, and its detailed route
did not converge (21,760, 14,029, 12,772, 13,653 and 18,697 violations over
five iterations, then stopped).

Cause
-----

The 120.96 um cut was shared out over the four channels by the base weights,
so the slice channels lost 11% of their height (219.6 to 194.8 um in the R
channel) while about the same number of nets crossed them (1,014 in the base
outline and 1,080 here, counted at x = 1700 um). Metal3 and Metal5 are their
only horizontal layers, and those were already nearly full in the base
outline. All the overflow was horizontal and in the slice channels, worst over
the middle bank (158% at 1656, 1224 um). The slice zones entered global
placement at 61 to 63%, above the target density of 0.60, so the placer could
not spread them. The coordinate channel had room: with 55% of Metal3 and 40%
of Metal4 and Metal5 held back, it still showed no horizontal overflow.

Fix
---

In the second revision the coordinate channel takes the whole cut (345.5 to
272.4 um) and the slice channels keep their base heights and positions. The
base outline still sizes the die and places the pins, so every one of the 193
signal pins stands at the same distance from the north edge in both revisions
(compared in the placed and final DEF). The base outline's databases are
identical at every stage before and after the change.

==============================  ============  ===============  ==============
figure                          base outline  rev. 2 before    rev. 2 after
==============================  ============  ===============  ==============
coordinate channel, um          393.1         345.5            272.4
R, G, B channels, um            219.6 216.4   194.8 192.0      219.6 216.3
                                214.3         190.2            214.3
cell density, coordinate        61.4%         69.3%            86.2%
cell density, slices            59.7 to 60.6  68.6 to 69.8%    59.8 to 60.7%
short gcell edges after GRT     0             859              0
router violations               0             not converged    0
setup / hold after routed ECO   +0.132 /      n/a              -0.070 /
                                +0.071 ns                      +0.098 ns
==============================  ============  ===============  ==============

Slacks are the layout tool's own after its routed ECO, not sign-off's. The
detailed route converged (7,301, 971, 650, 271, 163, 0 violations), with no
antenna violation. The floorplan check passes 51 of 51. A rebuild gave the
same database byte for byte.

.. image:: rev2-route-01.png
   :width: 600

Open
----

Setup misses by 0.070 ns on 10 filter endpoints (horizontal products of the G
and B filters) in the layout tool's view; the ECO on sign-off's extraction and
sign-off itself were not run on this revision. The coordinate channel now
stands at 86% cell density, so later ECO buffers have little room there. The
floorplan check does not compare pin positions between revisions: a trial with
the stream pins 45 um off passed it.
