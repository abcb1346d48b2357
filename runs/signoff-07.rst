Seventh whole sign-off run: port registers after the tree balance
=================================================================

Run signoff-07 is ``make signoff JOBS=10 SIGNOFF_ARGS=--record`` in a fresh
clone of commit f8b02a3 with an empty build folder. In the post-tree hook the
tree balance step now runs before the pixel-port registers are set to the mean
clock arrival. The base layout is the same DEF, byte for byte, as the trial
that preceded it, whose clocks check passed (0.347 ns).

Verdict, as the run printed it::

    SIGNOFF FAIL colyton_ldc (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Items that did not pass::

    fail setup/func/slow_1p08V_125C: -0.003975 ns (at least 0), s_axis_tvalid to u_axis_in.rows[4]$_DFFE_PP0P_/D; 2 of 33673 endpoints miss, by 0.007323 ns in all
    fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 2 set aside)

The port-register window now passes at every corner (0.352 ns at the slow
corner against 0.5). Setup misses by 4 ps on two input paths, which the
pending list of the run's commit did not hold, so the verdict is FAIL.

=========================  ==============  ==============  ==============
figure                     slow            typical         fast
=========================  ==============  ==============  ==============
setup slack, func, ns      -0.004          +1.313          +2.049
hold slack, func, ns       +0.261          +0.137          +0.030
port-register window, ns   0.352           0.214           0.145
=========================  ==============  ==============  ==============

Every slew, load and fanout limit was met. Cell area 2.265 mm2, power
130.1 mW, static IR drop 0.06%, 0 router and 0 DRC violations, LVS clean. The
own checks passed on the final netlist: 16 scan chains shift, no unknown
output sample after reset, 0.8463 pixels per cycle sustained and 0.9731 over a
full frame.

ECO rounds
----------

============  ===============  ===================  ==============
ECO round     before, ns       after, old wires     cells changed
============  ===============  ===================  ==============
1             -0.002           +0.100               978
2             +0.016           +0.106               69
3             +0.093           +0.101               6
============  ===============  ===================  ==============

"Before" is the ECO's own view on sign-off's extraction of the round's input.
The ECO read the final layout's worst path at about +0.09 ns, where sign-off
reads -0.004 ns on the two input paths.

Cause of the setup miss
-----------------------

The ECO timed the ports with the routed SDC, whose port budgets count from the
mean clock arrival of the flow's own estimate, while sign-off takes the mean
from its own extraction. Read with the functional SDC again on sign-off's
wires, the ECO sees these paths at 0.000 ns, and its repair finds no move
that gains.

The path itself runs from the west pin at y = 703 um through 6 inverters to
the port buffer, which timed global placement had put at the south edge (935,
38 um), and through 8 more back up to the input stage at y = 1,650 to
1,780 um. The port
buffer is kept from global placement on, so no later repair could move it.

Fixes, in the next run
----------------------

- After global placement, every port buffer goes to its pin and the repeaters
  chained behind it onto the straight line to their logic (184 buffers, 12
  repeaters moved on trial pc_t1). On that trial the routed base shows no
  port path among sign-off's worst; two gather paths read -0.127 ns before
  the ECO.
- The ECO reads the functional SDC again after sign-off's parasitics, so that
  its port budgets follow sign-off's mean arrival.

Mutants stay open as in run mutants-01.
