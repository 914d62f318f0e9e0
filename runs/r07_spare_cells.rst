r07: spare cells in the base
============================

The layout of commit bdd8a19 (the spare stage) with the checks of 1bade0c,
built in the project's own checkout on 8 threads: ``make finish``, then
``signoff run signoff/pohang_frc.toml --record``, ``make checks`` and
``make timing-reports``. For the column of release 1.0, commit e0151bd was
cloned clean and rebuilt with ``make signoff``. That rebuild gave SIGNOFF
PASS with 29 checks, lock and record included, and every figure of r06.

``r07_spare_cells.rpt`` beside this record is the spare report of this
layout (``make spare-report``): every spare by type and cluster with its
place, the grid and the reach.

The spare stage starts from the stitched placement, which is byte for byte
1.0's, and places 49 clusters of 14 spares, each with its own tie cell. All
1,372 cells stay at the place and orientation that the stage gave them
through detailed placement, the tree, routing and fill. The chains are 1.0's
(16 chains, 14 of 439 flops, one of 437 and one of 85). The tree has 6,678
clock pins as before, so no spare flop became a sink.

.. code-block:: text

   spares: 49 clusters, 686 spares and 686 tie cells, pitch 20.40 x 20.57 um
   SIGNOFF PASS pohang_frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FIGURE gated_flop_pct 94.49
   FIGURE gated_flop_pct_without_spares 95.19
   FIGURE spare_flops 49
   FIGURE slvt_cell_pct 5.71
   FIGURE spare_reach_um 14.36
   run workload: ... standard cells 31.210 mW, macros 52.800 mW, spare leakage 0.1010 uW

Before the ``--record`` run, the first sign-off of this layout failed only
the record check, on the cell area (6,261.3 um2 against 6,080.6 recorded,
within 122), which the spares and the repair that followed them explain.
The figures were then recorded. The repair tool warns that 441 tie outputs
hold too many pins and leaves them as they are (RSZ-9918). Those are the
spares' own tie cells, which are dont_touch on purpose.

Two faults came up. The ``scan_en`` report stopped because 98 SE pins had
no timing check on their own clock. They were the spare flops' and clock
gates' SE pins, tied low, so the report now counts them apart. And the
project's own checks needed the spare names, as the plan of this release
expected (the floorplan check, the clock gating share and the scan shift
check report spares apart).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0 (r06, rebuilt)
     - 1.1 (r07)
   * - setup, func, SS
     - +45.5 ps
     - +37.5 ps
   * - hold, SS
     - +30.7 ps
     - +30.8 ps
   * - hold, FF
     - +12.4 ps
     - +9.8 ps
   * - setup, shift, SS
     - +626.8 ps
     - +595.2 ps
   * - ``core_clk`` latency at SS, mean and spread
     - 268.3 ps, 52.0 ps
     - 270.2 ps, 19.3 ps
   * - placed standard cells, without spares
     - 41,454
     - 42,028
   * - placed standard cells, with spares and their ties
     - 41,454
     - 43,400
   * - placed utilization (own check)
     - 60.19%
     - 61.18%
   * - global-route overflow at a 0.2 cut
     - 0
     - 0
   * - static IR drop, VDD
     - 1.34% (9.4 mV)
     - 1.34% (9.35 mV)
   * - standard cells, full load
     - 29.95 mW
     - 31.21 mW
   * - standard cells, half load
     - 17.27 mW (57.66%)
     - 17.97 mW (57.58%)
   * - standard cells, idle
     - 0.64 mW (2.14%)
     - 0.68 mW (2.17%)
   * - standard-cell leakage, TT, workload window
     - 28.3 uW
     - 35.4 uW, of which spares 0.10 uW
   * - flops behind clock gates
     - 95.19%
     - 94.49% (95.19% without spares)
   * - SLVT cells
     - 4.33%
     - 5.71%
   * - ``scan_en`` settle before a capture edge, SS
     - 794.2 ps (10 levels)
     - 1010.5 ps (13 levels)

The clock spread is the one figure that gained. The tree builder clustered
the sinks of the new placement differently and the spread at SS fell from
52.0 ps to 19.3 ps, for larger buffers in the tree (112 more BUFx12f and 33
more BUFx16f). The other figures moved because repair ran again on a
different legalized placement, not because of the spares' own load, which
is nothing but their tie nets. Detailed placement moved the design's cells
off the 49 cluster footprints, and repair after the tree, hold repair and
the ``scan_en`` buffering each took other choices from there: 574 more
cells (435 more BUFx2 and BUFx3, 173 of them hold buffers) and
1.4 points more SLVT, which is where the leakage went (the spares
themselves leak 0.10 uW). The stronger tree and the extra buffers account
for the 1.26 mW at full load.

The worst setup path is again a kernel adder of the multiplier's second
stage, now in lane 4 (``partial_a_im[17]`` to ``lane_a_im[16]``, 16 FAx1
cells in a chain). Its launch clock arrives 44.9 ps after its capture clock,
of which 24.6 ps come back as common path pessimism, much as on 1.0's worst
path in lane 5 (47.7 ps and 21.0 ps). The 8 ps it lost are in the data
path, which is 10.3 ps longer (26 cells against 25, after the new
legalization and sizing), and in a capture flop with 4 ps more setup time.

The worst hold at FF moved to ``scan_in[15]`` into the scan input of
``u_cfg_port.held_address[5]`` (a port buffer and 81 um of wire), at
+9.8 ps, where the layout tool's own extraction read +12.1 ps. A trial that
let the post-route ECO repair hold again to 16 ps whenever less than 14 ps
was left found 34 endpoints and answered with 878 hold buffers, 298
resized cells and 2,328 rerouted nets. That trades far more power and
routing than 2.6 ps of hold margin is worth, so it was dropped and 1.1
keeps +9.8 ps.

Not run in r07: the hand-off views and their checks, the footprint check
and the metal-only rehearsal, which ran in the release run.
