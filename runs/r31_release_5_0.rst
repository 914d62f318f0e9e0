r31: release 5.0, the tap tables in register files
===================================================

Release 5.0 is release 4.0 with each tap table built from four 64 x 64
register-file slices, on a die of 158.220 x 100.170 um (15,848.9 um2,
95.8% of 4.0's), with the band budget, trials and floorplan of run r30.
This run built commit 42e2087 from a clean clone with an empty build
folder and ran ``make signoff SIGNOFF_ARGS=--record`` there (2,093 s,
8 threads for the layout). It gave the same DEF and GDS bytes as the
candidate build from which ``eco/base_5.0.sha256`` was written
(7a30357e... and 3835d2c3...), and the rehearsal's base check passed on
them.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed (100% of 439 lines and 157 branches)
   PASS  mutants      2 of 2 items passed (28 of 30, 16 of 20)
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        12 of 12 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pohang_frc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pohang_frc_rehearsal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``make signoff`` ended with one failure, in the footprint check, which
builds release 1.0's views from its commit as the reference. The 1.0
build stopped in its floorplan with a core of 14,865.7 um2, 5.0's:

.. code-block:: text

   [ERROR ODB-1011] Invalid coordinates:  x1 (5.998) must be < x2 (43.248) and  y1 (50.72) must be < y2 (49.408)
   make[1]: *** [flow/release.mk:78: footprint-check] Error 1

The release target clears every variable that the project's make files set
before it builds an old commit, but ``make signoff`` runs the footprint
check in a second make, where ``CORE_WIDTH`` and ``CORE_HEIGHT``, exported
with ``?=``, arrive from the environment and were passed on to the old
tree. The two settings are now plain assignments, so a second make sets
them itself and the release target clears them. The same leak gave release
4.0's run r28 a 1.0 reference built on 4.0's die (161.730 x 102.330 um);
its comparison by edge, layer, rectangle size and order passed against
that reference, and was not run again against 1.0's own die. Against 1.0's
abstract built from a first-level make (175.5 x 110.97 um), the 5.0
abstract passes the same comparison with 1,290 pins and 0 changed or out of
order. The clean run r32 runs the whole target with the fix.

Clean run r32
-------------

Run r32 built commit a771154 (the renewed record, the fix and releases.txt)
from a clean clone and ran ``make signoff`` without ``--record`` (1,879 s).
It gave the same DEF and GDS bytes, the record check passed on both
configurations, and every own check passed, the footprint check included,
with its 1.0 reference built on 1.0's own die (175.5 x 110.97 um):

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pohang_frc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pohang_frc_rehearsal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FIGURE footprint_pins_compared 1290
   FIGURE footprint_pins_changed 0
   FIGURE footprint_pins_out_of_order 0

CI (``.ci/run``) passed 11 of 11 steps on a clean clone of a771154 with an
empty HOME (353 s). On the candidate build, ``make checks-bad`` and ``make
eco-bad`` passed, and ``make release-views RELEASE=4.0`` rebuilt run r28's
sums (DEF f4324c8d..., GDS f0e76340...). A footprint check run with
``CORE_WIDTH=1 CORE_HEIGHT=1`` in the environment built its 1.0 reference
on 1.0's die and passed.

The 1.2 'tool:' row was tried again with sign-off 1.6d on 5.0's rehearsal,
with M1 in the frozen layers: it still counts the 11 new VIA12 of the
change as M1 changes.

Power and IR ran on the first layout of 5.0 because the limits no longer
name the SRAM (DR-K2). The sign-off command's power is 149.9 mW, against
117.7 mW for 4.0, since each slice carries its clock pins' Liberty energy
and a bank's estimate (DR-K3). Every own check passed: the gated-flop and
SLVT check, the outline, the scan shift through all 16 chains, the
four-state reset check on RTL and netlist, the power check, the clock
gating check with its survivors, the timing and clock reports, the
hand-off views with their one-instance top at SS and FF, the footprint
check against 1.0 and the metal-only rehearsal with its mask comparison.

5.0 against 4.0
---------------

4.0's figures are those of its release run r28.

.. code-block:: text

   figure                                   4.0 (r28)            5.0 (r31)
   die                                      16,549.8 um2         15,848.9 um2 (95.8%)
   core, sites x rows                       2,921 x 365          2,856 x 357
   macros                                   2 SRAMs, 8 banks     8 slices, 8 banks, 3,745 um2 (4,985)
   utilization at the floorplan / placed    64.13% / 72.72%      58.63% / 68.05%
   cell area (sign-off)                     6,318.6 um2          6,371.3 um2
   placed cells                             44,516               45,356
   wire length                              290,923 um           306,058 um
   setup SS, worst class                    +25.5 ps (gate en.)  +28.1 ps (kernel)
   table address path (macro inputs)        +47.9 ps             +48.0 ps (write address)
   hold SS / FF                             +25.1 / +8.8 ps      +18.3 / +7.3 ps
   shift setup SS / hold FF                 +633.4 / +8.8 ps     +646.5 / +7.3 ps
   clock skew / mean latency (SS)           18.5 / 236.2 ps      19.0 / 261.5 ps
   groups wider than in 3.1                 12 of 19             6 of 19
   SLVT cells                               2,018 (4.53%)        1,244 (2.74%)
   flops behind gates                       96.14%               96.11%
   standard cells full / half / idle        32.16 / 18.44 /      32.70 / 18.78 /
                                            0.520 mW             0.529 mW
   sign-off power, total                    117.7 mW             149.9 mW
   IR drop                                  1.48%                1.72%
   spares                                   868 in 62 clusters   896 in 64 clusters (1.98%),
                                            reach 11.23 um       reach 11.07 um
   GR overflow, first route / after repair  2 / 0 (trial)        11 / 0
   router violations, DRC, LVS              0, clean, clean      0, clean, clean

Setup by class at SS and hold at FF (``make timing-reports``, ps):

.. code-block:: text

   class            SS setup 4.0   5.0      FF hold 4.0   5.0
   gate enable           +25.4   +38.1           +73.1  +62.2
   saturation            +32.1   +35.4           +19.9  +19.6
   bank loop             +30.9   +32.4           +15.0  +13.1
   macro outputs        +557.5  +542.4          +160.7 +166.8
   macro inputs          +44.4   +48.0           +20.1  +15.8
   ports                 +67.4   +76.7            +7.8   +7.9
   position              +32.6   +33.6           +14.9  +15.8
   kernel                +29.2   +28.1           +13.2  +13.5
   merge                 +31.4   +30.6           +13.7  +16.0
   rest                  +36.4   +31.2           +13.2  +14.5

The table address path by name (DR-K1):

.. code-block:: text

   setup, macro_inputs: 5 worst
       +48.0  in_sof -> u_taps.u_table0.g_slice[3].u_macro/waddr_in[4]  (macro_inputs)
       +49.2  in_sof -> u_taps.u_table0.g_slice[3].u_macro/waddr_in[5]  (macro_inputs)
       +70.7  in_sof -> u_taps.u_table1.g_slice[1].u_macro/raddr_in[2]  (macro_inputs)

Area and density by band on the routed layout (``make band-budget``):

.. code-block:: text

   band         4.0 free  cells   density     5.0 free  cells   density
   strip           446.3   282.7    63.3%        433.8   293.7    67.7%
   tables/rows     100.6    13.3    13.2%       3475.7  2504.4    72.1%
   kernel         4488.0  3180.5    70.9%       1430.4   942.8    65.9%
   banks          3525.7  2307.3    65.4%       3388.7  2189.4    64.6%
   output          788.3   534.9    67.9%        771.0   441.0    57.2%
   windows of 10 um: 95th 79.2%, highest 85.3%  95th 77.2%, highest 79.8%

Hand-off bounds from the one-instance top read (ps):

.. code-block:: text

   interface   SS setup bound 4.0   5.0      FF hold bound 4.0   5.0
   in                   46.21     45.80                  6.32    6.22
   out                 213.88    229.31                 29.08   27.07
   eq_in                68.78     57.48                 10.68    4.06
   eq_out              154.36    133.95                 24.26   30.65
   reg_in             1293.47   1523.69                 10.64   12.21
   reg_out            1806.31   1779.49                 47.33   48.83
   reset               238.18    233.13                 19.32   16.91
   scan                150.13    135.87                 18.07   14.71

Power by group (``make power-breakdown``, typical corner, mW):

.. code-block:: text

                        4.0 full   half   idle      5.0 full   half   idle
   clock network           5.256  3.397  0.296         5.602  3.709  0.319
   registers              13.200  7.529  0.194        13.060  7.464  0.194
   combinational logic    13.656  7.507  0.030        13.967  7.617  0.019
   root to the gates       0.753  0.753  0.180         0.893  0.893  0.187
   macro drivers           0.304  0.304  0.000         0.435  0.435  0.000
   leaf buffers            3.445  1.886  0.107         3.490  1.913  0.123
   unit: kernel           13.949  7.121  0.020        14.178  7.295  0.014
         merge             4.462  2.254  0.004         4.795  2.428  0.005
         banks             5.165  2.672  0.065         5.362  2.785  0.076
         output            1.487  0.781  0.035         1.359  0.705  0.022

Figures that are worse than 4.0, and why
----------------------------------------

- Standard-cell power, +0.54 mW at full load and +0.34 mW at half load.
  The macro clock drivers and pins take 0.13 mW more, with sixteen macro
  clock pins loaded every cycle instead of ten, the trunk to the gates
  0.14 mW more, and the logic 0.31 mW more over 5% more wire (the kernel
  now spreads round and between the slice rows, and the merge's wires to
  the bank band grew with it). Full load sits at its 32.7 mW goal. Half
  load is 18.78 mW against the 18.73 mW set for 5.0, a miss of 0.05 mW;
  the power check's own rule allows 18.97 mW at this full load and passes.
  Listed in ``tb/pending``.
- Mean latency, 261.5 against 236.2 ps (goal 295.6 ps), and skew, 19.0
  against 18.5 ps (goal 19.8 ps): the trunk to the gates is deeper on the
  new placement. Its cause was not traced further than the breakdown's
  level rows.
- The table rows band at 72.1%, 1.2 points over 4.0's densest band, where
  the budget put 65%: the placer drew more of the kernel and merge between
  the rows than the budget did. The densest 10 um windows are lower than
  in 4.0.
- Hold at FF, +7.3 against +8.8 ps, and the ``eq_in`` hold bound at FF,
  4.1 against 10.7 ps: these are ``in_`` and ``eq_in`` port paths, which
  repair aims at 4 ps, their own budget at the top.
- IR drop, 1.72% against 1.48%: the command loads each table with about
  23 mW where 4.0's SRAM took 7.4 mW, and VDD has 15 M9 straps instead of
  16.
- Wire length, +5.2%: as for the logic's power above.

4.0's open items
----------------

- Clock groups: 6 of 19 are wider than in 3.1 (12 in 4.0), and they stay
  in ``tb/pending``. The lookup leaves of banks 1 to 3, about 10 ps late in
  4.0, are within 2 ps of their banks' other members on this layout (261.2,
  262.7 and 263.0 ps against bank means of 260.7 to 264.0 ps). Why they
  were late on 4.0's layout was not traced, since that layout is not the
  one that ships next.
- The offset of the branches outside the top gate, measured again with
  ``make clock-report`` (register-weighted means of the ``u_csr`` and
  ``u_passthrough`` gates and the ungated leaves against every other
  branch): +5.3 ps at the tree on placement parasitics, where they aim at
  +6 ps, and +0.4 ps on the routed layout with sign-off's SS parasitics.
  Routing moved them 5.0 ps earlier against the others, against 6 ps on
  3.2's layout, so the setting of 6 ps stands.
- The output unit, +0.14 mW in 4.0 against 3.2, draws 1.36 mW here (4.0:
  1.49, 3.2: 1.35 mW), with the output band at 57.2% (4.0: 67.9%, 3.2:
  37.6%). Against 3.2 it follows neither the band's density nor the
  unit's cell area (545 um2 in 5.0 against 551 in 4.0), so the 4.0 rise is
  put down to that layout's placement of the unit; no single cause was
  found.

What was not run
----------------

The band windows, clock report and power breakdown above come from the
candidate build, whose DEF and GDS bytes equal this run's; they were not
run again in the clean clone.
