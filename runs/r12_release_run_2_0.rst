r12: release run of 2.0
=======================

Commit 19afcfb, cloned clean beside the project's locked limits, 8 threads
for the layout. The run was ``make signoff SIGNOFF_ARGS=--record`` (the
flow to GDS, the design's sign-off, the own checks, the timing reports, the
hand-off views with the top read at SS and FF, the footprint check against
1.0, and the metal-only rehearsal with its checks and sign-off, 1,265 s),
then every bad-input target, ``make eco-changes``, ``make cases`` and
``make release-views RELEASE=1.2``. CI (``.ci/run``) ran on another clean
clone of the same commit with an empty HOME and passed its 10 steps in
301 s.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pohang_frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not judged in a run that records. The run wrote
``runs/signoff.csv``, and the ECO rows of release 1.2 were taken out of it,
so it holds the design's and the rehearsal's figures only. The clean run
after it (run r13) checks them without recording. Every figure of the
design equals run r11's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - sha256
   * - ``6_final.def``
     - ``fb1eed6219c3a9fa2054b32206d0fe4cca443bf63edb3e44a2c8e51771d1306a``
   * - ``6_final.gds``
     - ``26f9211bde124f1aa4cc21cc61a6d6a79f4e1bde2bc0d63988fe7fa0accfc010``

These equal the sums of the run r11 build and of a second build in another
folder, and the metal-only stage checked them against
``eco/base_2.0.sha256`` before the rehearsal ran.

Own checks, reports and views
-----------------------------

Every own check passed with run r11's figures. The timing reports agree
with sign-off within 0.5 ps in every mode and corner. The hand-off views
met every port budget in the one-instance top at SS and FF (0 misses), and
the footprint equals 1.0's:

.. code-block:: text

   insertion core_clk: 206.4 to 255.3 ps, midpoint 230.8 ps   (SS)
   insertion core_clk: 129.5 to 158.2 ps, midpoint 143.9 ps   (FF)
   PASS same footprint: size, class and 1290 pins with their edges, layers and rectangles

Rehearsal
---------

The rehearsal wired 4 spares (a buffer, two inverters and a flop that
clones ``u_csr.acknowledge_value[27]`` in its chain) and touched 14 nets.
The sign-off's frozen check gave cells added, removed, resized and moved 0
and ``nets_rerouted`` 14, and equivalence proved the clone. The project's
mask comparison reads:

.. code-block:: text

   instances: 96899 in base, 96899 in change, 0 added, 0 removed, 0 moved, 0 resized
   gds layers changed in the top cell: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   mask M1           427751 merged polygons in base,     427751 in change, 0 polygons of difference
   mask V7            54978 merged polygons in base,      54978 in change, 0 polygons of difference

M8, V8 and M9 are unchanged in the same report. The rehearsal's
configuration freezes only M8 and M9 by the sign-off command's layer rule
and leaves M1 to this comparison. The command's rule freezes the vias on
a layer with the layer, so it counts each new VIA12 on an M1 cell pin as an
M1 change, and a metal-only change on this base cannot avoid new VIA12s,
because the spare cells' pins carry none until the change wires them. The
rehearsal gives new V1 cuts to 22 nets and takes them from 20. On the rehearsal's netlist
the scan shift check flushed all 16 chains with the used spare flop, and
the floorplan check and spare report passed with it (682 spares left).

Release 1.2's views
-------------------

``make release-views RELEASE=1.2`` built 1.2 from commit 0e2244a in a clone
at 8 threads. Its ECO DEF and GDS have the sums of run r10
(``649e8d64...`` and ``36c09acd...``).

Bad inputs
----------

Each bad-input target failed its check as it must and so passed: ``make
checks-bad``, ``make timing-reports-bad``, ``make handoff-check-bad``,
``make footprint-check-bad``, ``make spare-report-bad``, ``make eco-bad``
(the base sums with one digit changed and missing, two drivers, a moved
cell, the mask comparison, an unused spare flop in a chain and a used one in
none, and a bad change list), ``make check-floorplan-test``, ``make
bench-bad`` (the bench failed exactly the 138 inverted limit reads, and
refused case files larger than its arrays) and ``make release-views-bad``.
``make eco-changes`` wrote the committed rehearsal list again from the
base, and ``make cases`` wrote the committed cases again.

Not checked
-----------

The LANES 6 bench ran on the RTL only. Nothing else was left out.
