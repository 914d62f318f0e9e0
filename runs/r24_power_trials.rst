r24: trials of the 3.2 tree, repair and threshold voltage stages
================================================================

These runs took the sources that the breakdown run r23 named and judged
each change before the release run. Trees were judged before repair, on
placement parasitics, with the activity of a simulated layout of the same
logic mapped by net name (``make cts-reference`` and ``make
power-breakdown``). Routed trials were judged with sign-off's own
extraction, the power check and the clock report at SS. Every trial ran at
8 threads from the same flow settings, except where a setting is named.

Trees on 3.1's placement
------------------------

The activity is that of r21. The clock network column is the timer's
group, before repair.

.. code-block:: text

   tree                                            leaves  levels  SS mean  skew   clock network (mW)
   3.1 planned (19 registers a leaf, a level         653      10   305.9    16.3   5.14
     of buffers under large gates)
   builder's own (run r23)                            230       9   316.8    16.0   4.31
   1: gates at the centre, leaves by load             661       9   299.6    19.7   3.96
      (20 fF), builder free to copy leaves
   2: as 1, copies forbidden                          442      10   332.5    31.1   5.38
   5: as 1, each leaf under a gate tuned              661       9   299.7    11.5   4.08

Trial 1 showed where the power goes. With every gate driving its leaves
itself there is no level of buffers under the gates, and the clock network
drew 1.18 mW less than 3.1's tree. The builder copied 252 of the planned
leaves into smaller ones (CTS-0908). Forbidding that (trial 2, and a third
trial with 14 fF leaves) made the builder put levels of its own under the
gates instead, with slower edges: registers drew more as well, and the
skew reached 30 ps. Trial 5 added a tuning step for every leaf under a
gate, which took the skew from 19.7 to 11.5 ps at the same power. Routed,
trial 5 gave 33.380, 19.310 and 0.789 mW (3.1: 34.400, 19.820, 0.857).

The register unit's gates, downsizing and threshold voltage
-----------------------------------------------------------

Trial 6 added the four gates of the register unit, the downsizing on global
routes and the threshold voltage stage. It gave 32.600, 18.780 and 0.632 mW.
The gates took 134 registers off the free clock and idle down by 0.157 mW.
The new RTL synthesized to another netlist, whose repair after the tree
added 532 buffers against 299 in 3.1, and the logic drew 0.14 mW more than
3.1's. Runs of the same database with the route stage changed, measured on
the flow's own extraction, read 33.10 mW with downsizing and 33.10 mW
without it (the check rounds the timer's groups to 0.1 mW at this size),
and 33.21 mW with no setup margin in the repair after the tree. Downsizing
was kept, at no cost. The threshold voltage stage first left the worst
path at 24.0 ps, under its 25 ps floor, because a swap also changes the
load on the cell that drives it. The stage now takes back swapped cells on
any path under the floor (12 cells).

The trunk
---------

On the placement of trial 6 the builder's tree reached the registers at
320.5 ps, above 3.1's 305.8 ps at this stage. The path to the latest
register showed two levels that the builder had put under a gate, over the
leaves that it had copied. With the trunk's cells changed (activity of
trial 6):

.. code-block:: text

   trunk cells                 copies  levels  SS mean  skew   clock network   registers (mW)
   BUFx4, x8, x12f (trial 6)      256       8   320.5    13.3   4.24            13.30
   BUFx8, x12f, x16f              691       9   280.3    15.5   6.34            13.30
   as above, leaves BUFx8 30 fF     0      10   315.4    17.3   5.16            14.10
   BUFx4 to x16f                  691       8   261.7    15.3   6.13            13.30
   BUFx6f, x8, x12f               256      10   274.2    13.5   4.26            13.30
   BUFx6f to x16f                 256       9   288.1    14.4   4.26            13.30

BUFx6f to BUFx16f gave a lower latency and one level less than 3.1 at the
power of trial 6, and became the setting.

Skew, ports and the leaves after routing
----------------------------------------

Trial 7 (commit a329ef8, with the trunk above) gave SIGNOFF PASS and
32.390, 18.640 and 0.563 mW, but a skew of 21.1 ps against 3.1's 19.8 ps.
The earliest registers were the ungated ones near the clock pin. Between
placement and the routed layout every branch came earlier, by 13.8 ps on
average, but the branches outside the top gate of the data path (the
ungated leaves, the register unit's and the pass-through gates) by 19 to
22 ps. They now aim 6 ps behind the mean at placement, within 2 ps. Trial
8 gave a skew of 16.6 ps, 32.380, 18.670 and 0.555 mW.

In 3.1 the paths from ``eq_in`` and ``in_`` carried 1,868 hold buffers, four
on each equalizer bit, which drew 1.03 mW at the workload. Their hold is
the top's own budget, read from the hand-off views, while the repair aimed
every path at 16 ps for flat timing at the top. During hold repair these
ports now get their minimum input delay raised by 12 ps, so that their
paths aim at 4 ps. Trial 9 carried 1,503 (951 and 552), and gave 32.180,
18.550 and 0.554 mW, SIGNOFF PASS with hold at +7.7 ps on a port path.

The routed tree still drifts a few ps from branch to branch. On trial 9's
routed database, moving 138 leaf buffers by threshold voltage alone
towards the mean (a stage after the timing ECO, which needs no routing)
took the skew from 17.4 to 14.5 ps on sign-off's SS parasitics, with setup
and hold unchanged. This stage is in the release (commit 671436a).

What stayed open
----------------

The members of each group now lie within 1.9 to 5.8 ps of each other
(bank 4 9.2 ps, with its macro's driver), but leaves of up to 33 registers
spread their own registers by up to 10 ps, more than 3.1's leaves of 19.
With the trim (the release candidate, run r25), 10 of the 19 groups are
wider than in 3.1 (run r23) and 9 narrower, the widest miss bank 6 with
8.5 ps against 2.5 ps. Three steps were tried (2 ps for group members,
every leaf tuned twice, the trim on the routed database). Smaller leaves
would bring back the power that the tree saves, and every path class keeps
more than 20 ps of setup, so the goal stands open in ``tb/pending`` with
its figures.
