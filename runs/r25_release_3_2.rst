r25: release 3.2, power recovered at 1.125 GHz
==============================================

Release 3.2 is release 3.1 with its power recovered on a new mask set:
four clock gates in the register unit, a tree planned by load and trimmed
after routing, the data inputs' hold repaired to their own budget,
downsizing before detailed routing and a threshold voltage stage after it.
This run built commit 3c8cc97 from a clean clone with an empty build folder
and ran ``make signoff SIGNOFF_ARGS=--record`` there (1,643 s, 8 threads
for the layout). It gave the same DEF and GDS bytes as the candidate build
from which ``eco/base_3.2.sha256`` was written, and the rehearsal's base
check passed on them.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        13 of 13 items passed
   SIGNOFF PASS pohang_frc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 30 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone outside the project's folder. In the
project's checkout ``signoff lock`` passes.

Power against 3.1
-----------------

Both releases measured by the same locked testbench and power check (3.1
from run r21), in mW at TT. The power check's figure adds the timer's
groups, which it rounds, and the breakdown's rows add the instances.

.. code-block:: text

                              3.1 full   half   idle      3.2 full   half   idle
   power check                  34.400 19.820  0.857        32.210 18.570  0.555
   clock network                 5.996  3.818  0.399         5.207  3.427  0.350
   registers                    14.076  8.058  0.400        13.044  7.411  0.192
   combinational logic          14.267  7.945  0.058        14.047  7.726  0.013
   part not following the load   5.240                       4.930

   unit
   kernel                       14.958  7.631  0.055        14.119  7.263  0.018
   banks                         5.730  2.976  0.082         5.284  2.757  0.064
   merge                         4.624  2.339  0.010         4.639  2.343  0.006
   passthrough                   3.331  3.326  0.032         2.930  2.924  0.030
   output                        1.374  0.717  0.020         1.350  0.720  0.017
   input                         1.157  0.608  0.045         1.007  0.538  0.045
   taps                          1.012  0.524  0.025         1.066  0.558  0.021
   position                      0.919  0.483  0.014         0.897  0.472  0.013
   shared clock tree             0.859  0.859  0.241         0.830  0.830  0.212
   register unit                 0.297  0.292  0.287         0.083  0.073  0.063
   register port                 0.039  0.039  0.039         0.062  0.062  0.062

   tree level (cells with their nets)
   root to the gates             0.669  0.669  0.219         0.868  0.868  0.213
   gates                         0.399  0.246  0.004         0.595  0.364  0.008
   buffers under gates           0.915  0.506  0.001         0.151  0.076  0.000
   leaf buffers                  3.710  2.094  0.175         3.288  1.814  0.129
   macro drivers                 0.303  0.303  0.000         0.306  0.306  0.000

Full load is at 93.6% of 3.1's (target 95%), half load 18.57 mW against the
18.73 mW that its saving allows (57.65% of full load), idle 0.555 mW. The
aim of 31.9 mW is not reached. Against the expectations of run r23, the
tree gave about the 0.9 mW expected, the register unit's gates the 0.2 mW
expected (idle fell by 0.30 mW), and the registers fell by 0.8 mW more,
with the threshold voltage stage. The logic fell by only 0.22 mW, because
the new RTL synthesized to a netlist that needed 233 more setup buffers
after the tree, which downsizing did not win back.

Where 3.2 is worse, and why:

- Root to the gates (+0.20 mW) and gates (+0.20 mW): the trunk takes
  BUFx6f and larger cells, and each gate now drives its leaves over its
  registers' span, so both carry more load, while the level of 103
  buffers under the gates (0.92 mW) is gone.
- Taps (+0.05 mW), merge (+0.02 mW), register port (+0.02 mW): the new
  synthesis and the later ``cfg_clk`` tree (below). None follows from a
  change of their own.

Timing and the tree against 3.1
-------------------------------

.. code-block:: text

   figure                                   3.1 (r21)            3.2 (r25)
   setup, SS, worst                         +36.7 ps             +28.7 ps (kernel)
     ports / saturation / kernel            +61.7 / +36.1 / +36.7   +33.9 / +36.5 / +28.7
     gate enables / bank loop / position    +81.7 / +81.3 / +76.1   +32.3 / +33.5 / +33.4
   hold, FF                                 +10.4 ps             +7.5 ps (an in_ port path)
   scan shift, setup SS / hold FF           +594.9 / +10.4 ps    +585.8 / +7.5 ps
   core_clk skew at SS (sign-off)           19.8 ps              14.4 ps
   core_clk mean latency at SS              295.6 ps             271.6 ps
   tree levels                              10                   9
   leaf buffers, gates without one          663, 0               661, 0
   clock slew at the registers, TT          28.1 ps              38.0 ps
   cfg_clk mean latency at SS               90.8 ps              114.9 ps
   port skew (sign-off)                     10.3 ps              6.1 ps
   hold buffers behind in_ and eq_in        1,868                1,503
   SLVT cells                               3,641 (8.25%)        798 (1.80%)
   cell area                                6,379.4 um2          6,299.0 um2
   placed cells (spares, ties included)     44,154               44,433
   synthesized cells                        34,373               34,641
   overflow after repair                    2 edges              0
   scan_en tree, settle before capture      17 levels, 1,371 ps  14 levels, 1,218 ps

- Setup fell by 8 ps and every class but saturation sits between +28.7 and
  +37.1 ps: downsizing gives slack up to 20 ps on global routes and the
  threshold voltage stage up to 25 ps, so paths that had slack to spare
  now end near those floors, as intended. Every class keeps the 20 ps
  floor.
- Hold at FF fell by 2.9 ps: the worst end is now an ``in_`` port path,
  repaired to 4 ps, its own budget.
- Clock slew rose by 10 ps, because leaves hold up to 33 registers, and
  stays under sign-off's 60 ps.
- ``cfg_clk`` arrives 24 ps later, because its 85 registers are now built
  from BUFx6f and larger cells in 4 levels. Its paths are 4 ns long.
- 279 more placed cells, from the new synthesis (268 more cells) and the
  four gates.

Clock groups at SS on the routed layout, spread in ps (3.1 from run r23):

.. code-block:: text

   group           3.1    3.2        group           3.1    3.2
   bank 0          6.8    7.9        kernel lane 2   3.3    4.2
   bank 1          7.6    6.9        kernel lane 3   9.3    6.8
   bank 2          9.3    6.6        kernel lane 4   4.0    9.4
   bank 3         11.6    7.9        kernel lane 5  12.6    5.9
   bank 4          8.9   12.5        kernel lane 6   8.1    8.8
   bank 5          7.0    6.5        kernel lane 7  10.5    8.9
   bank 6          2.5    8.5        output lanes    5.2    7.9
   bank 7          8.2    8.3        position        9.8    6.3
   kernel lane 0   8.9   12.1        saturation     13.0   10.0
   kernel lane 1   5.9    9.2

Ten groups are wider than in 3.1. The cause and the three attempts are in
run r24, and the item stands in ``tb/pending``.

Hand-off bounds against 3.1, from the one-instance top read (ps):

.. code-block:: text

   interface   SS setup bound 3.1   3.2      FF hold bound 3.1   3.2
   in                   62.96     47.09                 21.62    8.67
   out                 187.99    207.71                 36.81   37.37
   eq_in                79.42     48.35                 28.97   16.64
   eq_out              171.71    130.32                 29.14   38.99
   reg_in             1285.92   1376.26                 13.52   13.75
   reg_out            1777.52   1781.12                 50.72   50.64
   reset               198.62    224.65                 18.42   23.53
   scan                135.20     52.80                 11.15   15.45

The data inputs' hold bounds fell by about 12 ps, the 12 ps that their
repair no longer adds. The scan inputs' setup bound fell to 52.8 ps. Their
paths are hold chains, which downsizing and the threshold voltage stage
may slow wherever setup has room, and this was not traced further. The
data inputs' setup bounds fell with the views' lower insertion (228.4 ps against 274.2 ps at SS): a top
balanced to 3.2's views gets the same budgets as before, which the block's
own sign-off, counting from the mean arrival, shows with ``in_`` at
+33.9 ps.

The rest
--------

IR drop 1.42%, DRC, LVS and router checks clean, 1.0's footprint, the
spare grid with 1.1's cell types per cluster (``make spare-report``), the
hand-off views read at SS and FF with 0 misses, and the rehearsal with no
cell added, removed, resized or moved, rebased on 3.2 with its clone on the
acknowledge register's gated leaf. ``runs/signoff.csv`` is renewed from
this run.

r26: the clean-checkout run
---------------------------

Run r26 built commit 4195838 (the release commit 96d837f with only
``releases.txt`` and the README changed) from a clean clone with an empty
build folder and ran ``make signoff`` without renewing the record (1,691 s).
It rebuilt the same DEF and GDS bytes, passed the record check against the
renewed ``runs/signoff.csv`` and every own check, and ``make release-views
RELEASE=3.1`` then rebuilt 3.1's views with r21's sums (DEF fbb177bb...,
GDS ccc96d53...).

.. code-block:: text

   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
