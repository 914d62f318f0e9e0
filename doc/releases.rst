Pohang-FRC release history
==========================

Release 5.0 serves the 1.125 GHz speed grade with the tap tables in
register files on a die 95.8% of 4.0's, release 4.0 the same speed grade
with the SRAM tables on 85.0% of 3.2's die, release 3.2 the same speed grade (888.9 ps, for an ADC at 144 GS/s) on the
mission's footprint, which is 1.0's, and release 2.0 the 1.0625 GHz part.
Each builds from its own commit. Release 3.1 is the same speed grade at 3.1's
power, and release 3.0 has the layout of 3.1 but is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - release
     - commit
     - content
   * - 1.0
     - e0151bd
     - The design as signed off in run r05 (commit e08f846, the same
       layout), and again in the release run r06 of e0151bd: SIGNOFF PASS
       with the outline in the limits, every own check, the hand-off views
       read by a top at SS and FF. Rebuilt from its commit in run r07, with
       the same figures. It has no spare cells.
   * - 1.1
     - 0493a4d
     - Release 1.0 with 686 spare cells and their tie cells in the base, as
       signed off in the release run r08: SIGNOFF PASS, every own check,
       the footprint of 1.0 (size and all 1,290 pins), the hand-off views
       read by a top at SS and FF, DEF and GDS rebuilt byte for byte, and
       the metal-only rehearsal signed off with the base frozen.
   * - 1.2
     - 0e2244a
     - The 1.1 base and a metal-only patch of 93 spares that adds STATUS
       bits 12 and 13 and the INFO revision, recutting M2 to M7 and V1 to
       V6 (release run r10). The base gave SIGNOFF PASS and the ECO layout
       SIGNOFF OPEN on one 'tool:' row, and ``out_saturated`` is also set
       when the round-up carries a value exactly onto -0x8000. Its views
       (``make release-views RELEASE=1.2``) rebuild with run r10's DEF and
       GDS sums. Not signed off.
   * - 2.0
     - 8171eec
     - The saturation flags in the RTL with the exact low limit, INFO
       revision 2, on the 1.1 floorplan, pins, grid, clock structure, scan
       plan and spares, from a new synthesis (runs r11, r12 and r13). SIGNOFF
       PASS on the design and on the rehearsal, every own check, the
       hand-off views read by a top at SS and FF, 1.0's footprint, and two
       builds with the same DEF and GDS bytes. Closed: the low-limit miss of
       1.2. The 1.2 'tool:' row does not arise, because the rehearsal's
       layer rule leaves M1 to the mask comparison. It is the 1.0625 GHz
       part, and ``make release-views RELEASE=2.0`` rebuilds its views with
       run r12's DEF and GDS sums.
   * - 3.0
     - c05d93e
     - The 1.125 GHz speed grade: the RTL, model and cases of 2.0 on 1.0's
       footprint, the tap registers held before the tables' read pins with
       the platform's routing cut, and a planned clock tree (runs r14 to
       r17). Every physical, timing, power and own check passed at 1.125
       GHz, the hand-off views were read by a top at SS and FF, and the
       rehearsal kept every cell. SIGNOFF OPEN on the design and the
       rehearsal, because the testbench's disable run failed at this clock
       (run r18). Not signed off.
   * - 3.1
     - 6f403fd
     - The layout, views and function of 3.0, byte for byte, signed off
       with the testbench corrected: its core clock within 1 ps of the
       constraints' period and its disable trials planned from both
       periods (release run r21). SIGNOFF PASS on the design and on the
       rehearsal, with coverage, mutants and the gate-level runs, every own
       check, the hand-off views read by a top at SS and FF, and 1.0's
       footprint. Closed: the disable run of 3.0.
   * - 3.2
     - 96d837f
     - Release 3.1 with its power recovered on a new mask set: four clock
       gates in the register unit, a tree planned by load, hold of the data
       inputs repaired to their own budget, downsizing and a threshold
       voltage stage (runs r23 to r26). SIGNOFF PASS on the design and on
       the rehearsal rebased on 3.2, every own check with the power, SLVT,
       setup and tree goals of 3.2, the hand-off views read by a top at SS
       and FF, and 1.0's footprint. Open: the spread of 10 groups of
       branches, and the aim of 31.9 mW.
   * - 4.0
     - 876726b
     - The 3.2 netlist, bench, clocks, constraints and pins on a die of
       161.730 x 102.330 um, 85.0% of 3.2's (runs r27 to r29): a band
       budget, banks in mirrored pairs, narrow halos on the sides without
       pins, spares on a new grid, ``cfg_clk``'s own tree and the port
       paths kept out of the threshold voltage stage. SIGNOFF PASS on the
       design with the die goal and on the rehearsal rebased on 4.0, every
       own check, the hand-off views read by a top at SS and FF, and 1.0's
       pins by edge, layer and order. It starts at 64% utilization by
       design. Open: the spread of 12 groups of branches.
   * - 5.0
     - 05c12a8
     - Release 4.0 with each tap table built from four 64 x 64
       register-file slices, sixteen macros, on a die of 158.220 x
       100.170 um, 95.8% of 4.0's (runs r30 and r31): slice rows along the
       north and south core edges in mirrored pairs, a later read clock for
       the slices, write clocks gated and tuned to the read clocks, no table
       write in a core reset, the M7 straps moved over the macro grids and
       the scan inputs' hold aimed at 32 ps. SIGNOFF PASS on the design with
       the die goal and on the rehearsal rebased on 5.0, every own check,
       the hand-off views read by a top at SS and FF, and 1.0's pins by
       edge, layer and order. Open: half load 0.05 mW over the 18.73 mW set
       for it, and the spread of 6 groups of branches.

Rebuilding a release
--------------------

``releases.txt`` names each release, its commit, the target that writes
its views, their folder and the DEF they come from. ``make release-views
RELEASE=1.2`` clones this repository at that commit under
``build/release/1.2/tree``, builds the release's views there with its own
scripts at the pinned 8 threads, and writes their sums. To rebuild and
sign off any release in full, clone the repository, check out the
release's commit and run ``make signoff`` there.

``make footprint-check`` compares the abstract of this tree with that of
release 1.0. On 1.0's outline it compares size, class and every pin's
edge, layers and rectangles. A release on a die of its own is compared by
class and by every pin's edge, layers, rectangle size and order along its
edge, and its size is held to its own frozen die. Each release's frozen
outline (die, core, starting utilization and core ratio) is set once in
``flow/outline.mk``, and ``OUTLINE_RELEASE`` names the one that the checks
apply.

Sign-off and other checks
-------------------------

``make signoff`` rebuilds everything and runs, in order: the whole
sign-off of the final layout; the project's own checks on it (``make
checks``: clock gating and SLVT share, the outline against the release's
frozen one, the scan shift through every chain, the four-state reset
check, the idle and half-load power ratios and the clock gating check on
the RTL); the timing reports (``make timing-reports``: clock latency, worst
paths by class, the saturation registers and the clock gate enables among
them, and the ``scan_en`` window); the arrival behind every clock gate
(``make clock-report``); the hand-off views (``make handoff``) and their
reading into a one-instance top at SS and FF (``make handoff-check``); the
footprint against release 1.0 (``make footprint-check``); and the
metal-only rehearsal with its own sign-off. ``make checks-bad``, ``make
timing-reports-bad``, ``make handoff-check-bad``, ``make
footprint-check-bad`` and ``make eco-bad`` show each check failing on a bad
input.

In CI, ``make check-survivors`` shows that each mutant the bench misses
fails a test, and ``make bench-period-bad`` shows the bench stopping on a
run without a core period and on a period of zero. The flow that CI runs
ends with the stage ``spare_cells``, which places the spare cells between
scan stitching and detailed placement.

These targets run outside CI and outside ``make signoff``:

======================  ===================================================================
target                  what it runs
======================  ===================================================================
``make lanes6``         the model against the RTL at 6 lanes (masked, workload and random
                        passed at 888.88 ps with the bench of 3.1)
``make bench-local``    the bench in the simulator at the core period of ``design.json``
``make bench-periods``  the disable run at 33 core periods from 850 to 1,000 ps (all 33
                        passed, run r21)
``make bench-bad``      the bench failing exactly the 138 limit reads of ``out_saturated``
                        when their expected flag is inverted
``make trial-reports``  the paths by class on the placement and the tree
``make band-budget``    the cell area by unit and band of a layout with its density in 10 um
                        windows (``BUDGET_STAGE`` and ``BUDGET_BANDS`` choose the layout and
                        the bands)
======================  ===================================================================

Metal-only fixes
----------------

``make metal-eco`` is the stage for a later fix in metal alone. It first
holds the base's DEF and GDS to the sums of the release that it patches
(``eco/base_4.0.sha256``, written by ``make eco-base-sums`` from the 4.0
build), wires spares by a change list, routes the touched nets
incrementally, writes to ``build/metal_eco/`` with its own chain list, and
compares the result with the base by DEF and GDS, the flattened masks of
M1, V7, M8, V8 and M9 included (``scripts/layout_diff.py``).

The rehearsal on 4.0 is ``eco/rehearsal_4.0.changes``. It wires a spare
buffer, an inverter pair and a spare flop that clones a CSR register in
its scan chain, on that register's own gated leaf. The change-list tools
(``eco/find_base_nets.py``, ``eco/make_changes.py``) write the list from
``tests/cases/rehearsal.case`` on the base that the list is named after.
``tests/cases/rehearsal.changes`` is the list of the 2.0 base, kept
because ``tests/cases/`` stays as in 2.0. ``make eco-changes`` fails if
the committed list differs from what the tools write, and ``make
eco-changes-update`` writes it again.

``make eco-checks`` runs the scan, floorplan and spare checks on the
rehearsal's netlist with its change list, and ``make metal-eco-signoff``
signs it off with ``signoff/pohang_frc_rehearsal.toml``. That
configuration leaves M1 out of the sign-off command's frozen layer rule,
because the rule counts each new VIA12 on an M1 cell pin as an M1 change.
The mask comparison holds M1 to the base instead.

Release 5.0
-----------

Release 5.0 is release 4.0 with each tap table built from four
register-file slices behind the same wrapper ports and timing, on a die of
158.220 x 100.170 um (15,848.9 um2, 95.8% of 4.0's). The core is 2,856
sites by 357 rows (154.224 x 96.39 um) and starts at 58.6% utilization.
Table 0's slices stand along the north core edge and table 1's along the
south, each row in two mirrored pairs whose channels hold the tap
registers, so the input data runs east between the rows instead of
crossing two stacked SRAMs. The band budget, the seven trials and the
first sign-off runs on a 5.0 layout are in run r30, and the release run is
r31 (commit 42e2087), which gave SIGNOFF PASS on the design and on the
rehearsal. The clean run r32 (commit a771154) rebuilt the same bytes,
passed the record check and every own check. The README gives its targets and power. Its figures against
4.0's, band by band, are in the release record of 5.0 (run r31).

.. |routed| image:: images/pohang_frc_layout.png
   :width: 400

.. |placed| image:: images/pohang_frc_placement.png
   :width: 400

|routed| |placed|

Both pictures are of the layout of release 5.0 (run r31) and are written
by ``make doc-pictures``. On the left is the routed design with M1 to M5.
Table 0's four slices stand along the north edge and table 1's along the
south, with the tap register regions (grey) in each pair's channel, the
kernel between and beside the rows, then the two pairs of bank columns and
the equalizer register strips along the north and south edges. On the
right is the placement with the macros in green and the spare clusters in
magenta, on a grid of 15.88 x 15.39 um. The block holds 45,356 placed
cells by the sign-off command's count, the 896 spare cells and their 896
tie cells included.

Release 4.0
-----------

Release 4.0 is the area derivative of release 3.2. It has the same
netlist, function, ports, clocks, constraints and targets on a die of
161.730 x 102.330 um (16,549.8 um2, 85.0% of 3.2's 19,475.2 um2), with the
pins on the same edges and layers in the same order. The core is 2,921
sites by 365 rows (157.734 x 98.55 um). Because the DSP carries 64
engines, 4.0 starts at 64.1% utilization by design, where the
specification's 54% sized the mission's part (3.0 to 3.2). At 54% the
smaller die would need 31% fewer cells. Every other target of 3.2 holds.
Standard cells draw 32.16 mW at the sustained workload, against 3.2's
32.21 mW under the same testbench and power check.

The area came from a band budget on 3.2's cell area by unit (run r27). It
sets halos of 1 um on the macro sides without pins, places the banks in
mirrored pairs that share one channel, and narrows the output band and
input strip, which gives the kernel band 45.5 um where the plain shrink
left it 23 um.

Release runs
~~~~~~~~~~~~

The figures and verdicts of 4.0 are those of the release run r28 (commit
a12d5f2). It built the layout from a clean clone, with the same DEF and
GDS bytes as the candidate build that wrote ``eco/base_4.0.sha256``, and
recorded the figures. ``make signoff`` gave SIGNOFF PASS on
``signoff/pohang_frc.toml`` and on the metal-only rehearsal rebased on
4.0, with coverage, mutants and the gate-level runs, and every own check
passed. The bench passed its 16 items, coverage was 100% of lines and
branches, and the mutants 29 of 30 and 16 of 20, with the same five
clock-gate survivors as 2.0.

The clean run r29 (commit d6456b0, the release commit 876726b with only
``releases.txt`` and the README's row changed) rebuilt the same DEF and
GDS bytes, passed the record check without renewing it, and gave SIGNOFF
PASS on the design and on the rehearsal again. ``make release-views
RELEASE=3.2`` rebuilt 3.2's views with run r25's sums. CI (``.ci/run``)
passed its 11 steps on a clean clone of d6456b0 with an empty HOME
(333 s).

.. code-block:: text

   SIGNOFF PASS pohang_frc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (r28)
   SIGNOFF PASS pohang_frc_rehearsal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record (r28)
   SIGNOFF PASS pohang_frc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults (r29)
   SIGNOFF PASS pohang_frc_rehearsal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults (r29)

Layout
~~~~~~

The pictures of release 4.0's layout (run r28) are those of commit
876726b in ``doc/images``. The tap tables sit at the west corners, then
come the kernel band and the two pairs of bank columns with their pins
facing each other across a channel, and the equalizer register strips run
along the north and south edges. The spare clusters stand on a grid of
15.86 x 15.71 um with a column in each pair's channel.

The block holds 44,516 placed cells by the sign-off command's count, the
868 spare cells and their 868 tie cells included (44,433 in 3.2). Every
spare is listed by type and cluster with its place by ``make
spare-report``, and the specification's Floorplan section gives the mix,
the grid and the reasons for both. ``LANES`` is at 8, the largest value
that the plan allows, which is also the nearest to the plan (see the
specification, section "Sizing"). The spares add no logic to the function
and were not added for size.

Against 3.2 (run r25), the die fell 15.0% and the free area beside the
macros from 11,582 to 9,349 um2, while the cell area rose 0.3% to
6,318.6 um2. The kernel band holds its cells at 70.9% (3.2: 58.9%), the
bank band at 65.4% (57.9%). Setup at SS fell from +28.7 to +25.5 ps, and
hold at FF rose from +7.5 to +8.8 ps. SLVT cells rose from 798 to 2,018,
skew from 14.4 to 18.5 ps, and the mean latency fell from 271.6 to
236.2 ps. The release record of 4.0 (run r28) compares the two figure by
figure and gives the cause of each figure that is worse.

Power
~~~~~

Every run's activity was measured at a period of 887.85 to 888.00 ps
against the constraints' 888.88 ps, because the testbench draws its clock
on a 1 ps grid, in 888 ps. ``make power-breakdown`` splits the
standard-cell figures by group, unit and clock tree level, and the release
record compares 4.0 with 3.2 by each.

Open items in detail
~~~~~~~~~~~~~~~~~~~~

Clock groups
   Twelve of the 19 groups of branches that exchange paths are wider than
   in 3.1 on the routed layout of 4.0 at SS (kernel lane 2: 10.2 against
   3.3 ps, bank 1: 12.9 against 7.6 ps, the other ten by 1.4 to 3.2 ps),
   while seven are narrower (kernel lane 5: 4.0 against 12.6 ps). In banks
   1 to 3 the lookup gate's one leaf arrives about 10 ps behind the bank's
   other gates, which was not traced further. The overall skew is 18.5 ps
   against the goal of 19.8 ps, and every path class keeps more than 20 ps
   of setup, so the goal stays open in ``tb/pending`` (run r28). 3.2 had
   10 groups wider (run r24).

Band density
   The band budget could not hold every band at 3.2's densest (59% by
   band), because the same cells on 85% of the die fill 67% of the free
   area on average. It evens the bands to 63 to 71% instead, within 3.2's
   densest 10 um windows (76%), and the layout routed with no overflow
   after repair and no router violation (run r27). The bank loop lost
   45 ps on the trial tree against 3.2, and keeps +30.9 ps at sign-off.

SLVT cells
   SLVT cells rose from 798 to 2,018 (goal 3,641), because the worst paths
   leave global routing with about 22 ps where the threshold voltage stage
   needs 25 ps, and the port paths are left as repair made them.

Tree offset
   The tree's offset of 6 ps for the branches outside the top gate was
   measured on 3.2's routed layout and not again on 4.0.

Hand-off bounds
   The hand-off views' hold bounds at FF fell for ``in_`` (6.3 against
   8.7 ps) and ``eq_in`` (10.7 against 16.6 ps), whose paths are repaired
   to 4 ps, their own budget, while the views' insertion spread grew with
   the skew. The scan ports' setup bound at SS is back at 150.1 ps from
   3.2's 52.8 ps, since the threshold voltage stage now leaves port paths
   alone.

Full-load aim
   The full-load aim of 31.9 mW (2.0's figure scaled to the clock) is not
   reached at 32.16 mW.

Bench clock
   The testbench draws the core clock on a 1 ps grid with even halves, so
   it runs 888.88 ps as 888 ps, 0.1% faster than the constraints. The
   power runs' activity is measured at that period, and the sign-off
   command's power check accepts it. The disable run's sweep over 33 core
   periods (``make bench-periods``) ran on the RTL only, not on the
   netlists, and at ratios near exactly 4 core cycles to a ``cfg_clk``
   cycle it sees only one of the two synchronizer delays (run r21).

Scan enable
   ``scan_en`` is a tree of 13 levels grown by repair (14 in 3.2). It must
   settle 1,058 ps before a capture edge at SS, which rules out
   launch-off-shift at the functional clock.

Mutant survivors
   Five mutants of the sign-off draw (8, 91, 98, 102, 104) count as
   survivors, because only the clock gating check, which reaches inside
   the block, sees them. The design review document lists each one with
   its test. The release run r28 left the same five.

Frozen layer rule
   The frozen layer rule of the sign-off command counts every new VIA12 on
   an M1 cell pin as an M1 change, so the rehearsal leaves M1 to the
   project's mask comparison (release 1.2's row stays open in its own
   commit). It was tried again with sign-off 1.6d on the 4.0 rehearsal.
   With M1 in the rule, the frozen check failed on 12 new VIA12
   (``layer/M1``, 13 on 3.2's), while the mask comparison found the merged
   M1 mask unchanged.

Power rounding
   The power check adds the timer's three groups, which it rounds to three
   digits, so its figures move in steps of up to 0.05 mW. The breakdown's
   sum of the instances gives 32.30 mW for 3.2 and 34.34 mW for 3.1.

Liberty views
   The Liberty views are written from the layout tool's own extraction,
   which gives more wire capacitance than the sign-off command's, so they
   are slightly pessimistic for setup.

SRAM models
   Timing, power and IR figures that involve the SRAM macros rest on
   typical-only views and on estimates.

Cell count
   Placed size is 44,516 cells with spares and ties, and 3,207 taps and
   endcaps, against about 48,000 planned. ``LANES`` is already at its
   maximum of 8.
