r28: release 4.0, the 3.2 design on 85% of its die
===================================================

Release 4.0 is release 3.2's netlist, bench, clocks, constraints and pins
on a die of 161.730 x 102.330 um (16,549.8 um2, 85.0% of 3.2's), with the
band budget and floorplan of run r27. This run built commit a12d5f2 from a
clean clone with an empty build folder and ran ``make signoff
SIGNOFF_ARGS=--record`` there (1,862 s, 8 threads for the layout). It
gave the same DEF and GDS bytes as the candidate build from which
``eco/base_4.0.sha256`` was written, and the rehearsal's base check passed
on them.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS pohang_frc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone outside the project's folder. In the
project's checkout ``signoff run signoff/pohang_frc.toml --only lock``
passes.

Area and utilization against 3.2
--------------------------------

By band (``make band-budget``, 3.2 on the specification's 3.2 bands), cell
area without taps, fill and decaps, and free area without the macros and
their halos:

.. code-block:: text

   band            3.2 free  cells  density     4.0 free  cells  density
   input strip        447.8   264.8   59.1%        446.3   282.7   63.3%
   tables (gap)       340.0     8.8    2.6%        100.6    13.3   13.2%
   kernel            3923.2  2309.2   58.9%       4488.0  3180.5   70.9%
   banks             5582.5  3232.2   57.9%       3525.7  2307.3   65.4%
   output            1286.3   483.9   37.6%        788.3   534.9   67.9%
   all               11580   6299.0   54.4%         9349  6318.6   67.6%

   windows of 10 um   median 60.0%, 95th 68.8%, highest 76.0%   median 71.7%, 95th 79.2%, highest 85.3%

.. code-block:: text

   figure                              3.2 (r25)               4.0 (r28)
   die                                 19,475.2 um2            16,549.8 um2 (85.0%)
   core                                171.504 x 107.19 um     157.734 x 98.55 um
   utilization at the floorplan        54.23%                  64.13%
   utilization placed (cells, macros)  61.38%                  72.72%
   cell area (sign-off)                6,299 um2               6,318.6 um2
   placed cells (sign-off)             44,433                  44,516
   spare cells, clusters, reach        686, 49, 14.4 um        868, 62, 11.2 um
   wire length                         316,000 um              290,923 um

Timing and the tree against 3.2
-------------------------------

Setup by path class at SS and hold at FF, from ``make timing-reports`` on
sign-off's parasitics:

.. code-block:: text

   class            3.2 setup  4.0 setup     3.2 hold  4.0 hold
   kernel             +28.7     +29.2          +13.3     +13.2
   merge              +30.1     +31.4          +16.4     +13.7
   bank loop          +33.5     +30.9          +14.5     +15.0
   gate enables       +32.3     +25.4          +64.7     +73.1
   saturation         +36.5     +32.1          +21.5     +19.9
   position           +33.4     +32.6          +16.3     +14.9
   macro inputs       +37.1     +44.4          +21.0     +20.1
   ports              +33.9     +67.4           +7.5      +7.8
   rest               +32.2     +36.4          +12.8     +13.2

.. code-block:: text

   figure                                   3.2 (r25)            4.0 (r28)
   setup, SS, worst (sign-off)              +28.7 ps             +25.5 ps (top gate's enable)
   hold, FF (sign-off)                      +7.5 ps              +8.8 ps (an in_ port path)
   scan shift, setup SS / hold FF           +585.8 / +7.5 ps     +633.4 / +8.8 ps
   core_clk skew at SS (sign-off)           14.4 ps              18.5 ps
   core_clk mean latency at SS              271.6 ps             236.2 ps
   leaf buffers, gates without one          661, 0               692, 0
   cfg_clk mean latency at SS, levels       114.9 ps, 4          115.8 ps, 2
   port skew (sign-off)                     6.1 ps               6.8 ps
   SLVT cells                               798                  2,018
   scan_en tree, settle before capture SS   14 levels, 1,218 ps  13 levels, 1,058 ps

Clock groups at SS on the routed layout, spread in ps (3.1 from run r23):

.. code-block:: text

   group           3.1    3.2    4.0       group           3.1    3.2    4.0
   bank 0          6.8    7.9    9.3       kernel lane 2   3.3    4.2   10.2
   bank 1          7.6    6.9   12.9       kernel lane 3   9.3    6.8   11.0
   bank 2          9.3    6.6   12.4       kernel lane 4   4.0    9.4    5.4
   bank 3         11.6    7.9   13.1       kernel lane 5  12.6    5.9    4.0
   bank 4          8.9   12.5    6.0       kernel lane 6   8.1    8.8   10.7
   bank 5          7.0    6.5    4.9       kernel lane 7  10.5    8.9   10.2
   bank 6          2.5    8.5    4.1       output lanes    5.2    7.9    7.0
   bank 7          8.2    8.3    5.4       position        9.8    6.3    9.6
   kernel lane 0   8.9   12.1   10.7       saturation     13.0   10.0    7.4
   kernel lane 1   5.9    9.2    9.1

Twelve groups are wider than in 3.1, and they stay in ``tb/pending``. In
banks 1 to 3 the late member is the lookup gate, whose one leaf of 6
registers arrives at 246 to 247 ps, about 10 ps behind the bank's other
gates, and the routed trim did not bring it in. Why these three leaves
came out late was not traced further. The tree itself was not planned again
beyond what its script does from the placement: each gate moves to the
centre of its registers and the leaves are cut by load, as in 3.2. The
branches outside the top gate keep the 6 ps offset measured on 3.2's
routed layout (run r24), which was not measured again on 4.0.

Hand-off bounds against 3.2, from the one-instance top read (ps):

.. code-block:: text

   interface   SS setup bound 3.2   4.0      FF hold bound 3.2   4.0
   in                   47.09     46.21                  8.67    6.32
   out                 207.71    213.88                 37.37   29.08
   eq_in                48.35     68.78                 16.64   10.68
   eq_out              130.32    154.36                 38.99   24.26
   reg_in             1376.26   1293.47                 13.75   10.64
   reg_out            1781.12   1806.31                 50.64   47.33
   reset               224.65    238.18                 23.53   19.32
   scan                 52.80    150.13                 15.45   18.07

The scan ports' setup bound
---------------------------

Run r25 called the 52.8 ps the scan inputs' bound and put it down to hold
chains. Traced on 3.2's stage databases, each written as an SS view and
read by the same top, the limiting port is a scan output, ``scan_out[6]``,
and the bound was 137.2 ps after routing, 140.0 ps after the clock trim and
53.2 ps after the threshold voltage stage. That stage had moved the last
flop of chain 6 (``u_position.relative_base[2]``) from L to R and the two
inverters and the buffer behind it from SL to L and L to R, which added
91 ps to ``scan_out[6]``, and it moved 55 of the 113 cells between a scan
port and its flop. The same stage, not the lower insertion that r25 named,
took the data inputs' bound from 101 to 47 ps in 3.2. The scan ports'
constraints were the same in both releases. The cause lies in the flow, so
the stage now leaves every cell between a port and its registers alone,
the registers included (5,006 cells here): the scan bound is back at
150.1 ps and ``eq_in`` rose to 68.8 ps. ``in_`` stays at 46.2 ps, because
its paths carry the hold buffers, whose count and flavours come from hold
repair and not from that stage.

Power against 3.2
-----------------

Both releases measured by the same locked testbench and power check (3.2
from run r25), in mW at TT. The power check's figure adds the timer's
groups, which it rounds, and the breakdown's rows add the instances.

.. code-block:: text

                              3.2 full   half   idle      4.0 full   half   idle
   power check                  32.210 18.570  0.555        32.160 18.440  0.520
   clock network                 5.207  3.427  0.350         5.256  3.397  0.296
   registers                    13.044  7.411  0.192        13.200  7.529  0.194
   combinational logic          14.047  7.726  0.013        13.656  7.507  0.030
   part not following the load   4.930                       4.720

   unit
   kernel                       14.119  7.263  0.018        13.949  7.121  0.020
   banks                         5.284  2.757  0.064         5.165  2.672  0.065
   merge                         4.639  2.343  0.006         4.462  2.254  0.004
   passthrough                   2.930  2.924  0.030         2.944  2.947  0.015
   output                        1.350  0.720  0.017         1.487  0.781  0.035
   input                         1.007  0.538  0.045         1.037  0.545  0.039
   taps                          1.066  0.558  0.021         1.007  0.514  0.011
   position                      0.897  0.472  0.013         0.902  0.471  0.013
   shared clock tree             0.830  0.830  0.212         0.979  0.979  0.218
   register unit                 0.083  0.073  0.063         0.092  0.072  0.050
   register port                 0.062  0.062  0.062         0.041  0.041  0.041

   tree level (cells with their nets)
   root to the gates             0.868  0.868  0.213         0.753  0.753  0.180
   gates                         0.595  0.364  0.008         0.674  0.414  0.009
   buffers under gates           0.151  0.076  0.000         0.080  0.040  0.000
   leaf buffers                  3.288  1.814  0.129         3.445  1.886  0.107
   macro drivers                 0.306  0.306  0.000         0.304  0.304  0.000

Full load is 32.16 mW (goal 32.7 mW), half load 18.44 mW against the
18.70 mW that its saving allows (57.34%), idle 0.520 mW. The logic fell by
0.39 mW with the shorter wires (291,000 um against 316,000 um). The
register port's clock fell from 0.062 to 0.041 mW with its own tree.

Figures that are worse than 3.2, and why
----------------------------------------

- Density (kernel 70.9% against 58.9%, banks 65.4% against 57.9%): by
  design, since the same cells stand on 19% less free area.
- Setup at SS, +25.5 against +28.7 ps, now in the gate enables (the top
  gate's enable from the tap valid, 25.4 ps against 32.3 ps). The
  threshold voltage stage spends every path's slack down to its 25 ps
  floor, so the worst class ends near it whichever class it is. The bank
  loop lost 2.6 ps, and 45 ps before repair on the trial (run r27), since
  two banks' update logic now shares one channel. Every class keeps more
  than 20 ps.
- SLVT cells, 2,018 against 798 (limit 3,641): the worst paths leave
  global routing at about 22 ps instead of 41 ps, so fewer cells lie on
  paths with the 25 ps that the threshold voltage stage needs before it
  moves a cell, and the port paths (5,006 cells) are now left as repair
  made them.
- Skew, 18.5 against 14.4 ps (goal 19.8 ps), and the clock groups above:
  the flow's extraction read 18.2 ps before the routed trim and 16.7 ps
  after it, against 18.8 and 13.6 ps on 3.2's layout, and three lookup
  leaves of the north banks stayed about 10 ps late.
- Hold at FF on ``in_`` and ``eq_in`` in the hand-off read (6.3 and
  10.7 ps against 8.7 and 16.6 ps): their paths are repaired to 4 ps, their
  own budget, and the views' insertion spread grew with the skew. The
  block's own hold is +8.8 ps at FF.
- IR drop, 1.48% against 1.42%: the same estimates over 16 M9 straps of
  each net instead of 17.
- Output (+0.14 mW), the shared clock tree (+0.15 mW), leaf buffers
  (+0.16 mW, 682 against 661) and gates (+0.08 mW). The tree carries 21
  more leaves, and the output band is 8 um wide where it was 12 (68%
  against 38%). The output's rise was not traced to a cause. The totals
  stay within 0.05 mW of 3.2's.

The rest
--------

IR drop 1.48%, DRC, LVS and router checks clean, every own check passed
(``make checks``), the hand-off views read at SS and FF with 0 misses,
1.0's pins by edge, layer and order (``make footprint-check``), the spare
report with 62 clusters and a reach of 11.2 um, and the rehearsal with no
cell added, removed, resized or moved, rebased on 4.0 with its clone on the
acknowledge register's gated leaf. ``make checks-bad`` and ``make eco-bad``
passed on the same layout, every bad input failing its check, and ``make
release-views RELEASE=3.2`` rebuilt 3.2's views with run r25's sums (DEF
e47c4ffc..., GDS f8712f7d...). With M1 in the rehearsal's frozen layer rule,
the sign-off command still counts the 12 new VIA12 on spare pins as M1
changes, so M1 stays with the mask comparison. ``runs/signoff.csv`` is
renewed from this run.

What was not run
----------------

The tree's offsets for the branches outside the top gate were not measured
again on 4.0. ``make bench-periods`` and ``make lanes6`` run on the RTL,
which did not change, and were not run again.

r29: the clean-checkout run
---------------------------

Run r29 cloned commit d6456b0 (the release commit 876726b with only
``releases.txt`` and the README's row of 4.0 changed) into an empty folder
and ran ``make signoff`` without ``--record`` (1,770 s). It built the same
DEF and GDS bytes (f4324c8d..., f0e76340...), passed the record check
against ``runs/signoff.csv`` as the release run wrote it, and left it
unchanged:

.. code-block:: text

   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every own check, the hand-off read and the footprint check passed again.
CI (``.ci/run``) passed its 11 steps on a clean clone of d6456b0 with an
empty HOME (333 s).
