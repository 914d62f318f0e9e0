r08: release 1.1
================

Commit 0493a4d, cloned clean beside the project's locked limits, 8 threads
for the layout. The run was ``make signoff`` (the flow to GDS, the
sign-off, the own checks, the timing reports, the metal-only ECO and its
sign-off, 1,074 s), then ``make handoff``, ``make handoff-check`` and
``make footprint-check``, the spare report and the floorplan check, and
every bad-input target: ``make checks-bad``, ``make timing-reports-bad``,
``make handoff-check-bad``, ``make footprint-check-bad``, ``make
spare-report-bad``, ``make metal-eco-bad``, ``make metal-eco-diff-bad`` and
``make check-floorplan-test``. A second clean clone of the same commit ran
``make finish`` to GDS in 44 s, and CI (``.ci/run``) ran on a third with
an empty HOME and passed its 10 steps.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS pohang_frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The configuration has no entry for the spares, and no check failed on
them. Every figure is r07's: setup +37.5 ps in func at SS, hold +30.8 ps at
SS and +9.8 ps at FF, shift setup +595.2 ps, IR drop 1.34%, sign-off power
112.0 mW. Every own check passed on the same layout (94.49% gated with the
spare flops counted as ungated, 95.19% without, 5.71% SLVT, 16 chains
flushed, no unknown control output after reset, idle 2.17% and half load
57.58% of full load, spare leakage 0.101 uW), and each failed on its bad
input.

Byte-for-byte rebuild
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - file
     - first clean build (sha256)
     - second clean build (sha256)
   * - ``6_final.def``
     - ``8e5ec49e558027353472a36bdbcc881402550b14535c334a476e63cfe1b20f70``
     - ``8e5ec49e558027353472a36bdbcc881402550b14535c334a476e63cfe1b20f70``
   * - ``6_final.gds``
     - ``d1bfbf67e99739b7a5988ccee5c790da182d9e233c2de8b463249f13741f4d0f``
     - ``d1bfbf67e99739b7a5988ccee5c790da182d9e233c2de8b463249f13741f4d0f``

Both equal the build of run r07 in the project's own checkout. The GDS is
written without time stamps, so the base that later metal-only fixes start
from is rebuilt exactly from this commit at 8 threads.

Footprint
---------

``make footprint-check`` cloned commit e0151bd (release 1.0) from
``releases.txt``, built its views with its own scripts and compared its
abstract with 1.1's:

.. code-block:: text

   FIGURE footprint_width_um 175.5
   FIGURE footprint_height_um 110.97
   FIGURE footprint_pins_compared 1290
   FIGURE footprint_pins_changed 0
   PASS same footprint: size, class and 1290 pins with their edges, layers and rectangles

The 1.1 Liberty views, read into a one-instance top, meet every port
budget at SS and FF. The smallest bounds are 81.4 ps for setup at SS
(``in_``) and 9.5 ps for hold at FF (scan inputs), against 74 ps and
4.8 ps in release 1.0.

Metal-only rehearsal
--------------------

``make metal-eco`` started from the final 1.1 database and put the spare
``spare_regport0_buf_0`` (BUFx4, in the register port cluster) on net
``_38138_``, from its old driver to its one load,
``u_cfg_port.port_ack``'s D pin, 9.1 um away. The spare's tie cell
``spare_regport0_tie_13`` is now free, and 685 spares are left.

.. code-block:: text

   touched nets 3: spare_regport0_buf_0_tie _38138_ metal_eco_rehearsal_net
   cells added, removed or moved: 0 of 97244
   router violations 0, antenna violations 0
   layers changed: M2 M3 M4 V1 V2 V3
   gds layers changed in the top cell: M2 M3 M4 V1 V2 V3
   PASS  frozen       3 of 3 items passed (base_layers, pins, outline: 0 changes)
   SIGNOFF PASS pohang_frc_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check gives cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 3. The change touched 3 nets, and the
router's own figure is also 3 here, since the incremental route moved no
neighbouring wire. Only M2 to M4 and the vias V1 to V3 changed, in the DEF
and in the GDS. Setup and hold are unchanged at sign-off (+37.5 ps and
+9.8 ps), and the path through the new buffer has 3,537.7 ps of setup
slack at the slow corner and 76.7 ps of hold slack at the fast one. The
equivalence check compared the ECO's netlist with the same synthesized
netlist as the base, and passed.

Not run in r08: a rehearsal of a fix that changes the function, which
needs an RTL patch in ``eco/`` and a netlist with the changed cones.
