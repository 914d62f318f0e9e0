r10: release 1.2
================

Commit 0e2244a, cloned clean beside the project's locked limits, 8 threads
for the layout. The run was ``make signoff`` (the flow to GDS, the base's
sign-off, own checks and timing reports, then the metal-only ECO, its
sign-off, own checks, spare report, timing reports, hand-off views read by
the top and footprint against 1.0, and the 1.1 rehearsal, 1,509 s), then
``make handoff``, ``make handoff-check``, ``make footprint-check``, the
floorplan check and spare report of the base, and every bad-input target:
``make checks-bad``, ``make timing-reports-bad``, ``make
handoff-check-bad``, ``make footprint-check-bad``, ``make
spare-report-bad``, ``make metal-eco-bad``, ``make metal-eco-diff-bad``,
``make check-floorplan-test`` and ``make eco-bad``. ``make eco-changes``
wrote the committed change list again from the base, ``make eco-lanes6``
passed, and ``make eco-strict-minimum`` failed as listed. CI
(``.ci/run``) ran on another clean clone with an empty HOME and passed its
11 steps in 428 s.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pohang_frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  frozen       5 of 6 items passed
         fail layer/M1: 301 changes: ... VIA12 new ... [open: tool: ...]
   PASS  record       24 of 24 items passed
   SIGNOFF OPEN pohang_frc_metal_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

The base is the layout of run r08 byte for byte, which the ECO stage
checks before it runs. The ECO's DEF and GDS are those of run r09, and
every sign-off figure of both configurations equals r09's, so the record
check passed on the figures that r09 recorded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - sha256
   * - base ``6_final.def``
     - ``8e5ec49e558027353472a36bdbcc881402550b14535c334a476e63cfe1b20f70``
   * - base ``6_final.gds``
     - ``d1bfbf67e99739b7a5988ccee5c790da182d9e233c2de8b463249f13741f4d0f``
   * - ECO ``metal_eco.def``
     - ``649e8d641e6b3eaaae4e6265fb8dd7dc02e914b9a531462c417ca465702a37f7``
   * - ECO ``metal_eco.gds``
     - ``36c09acdb459f53d1f28bb04627983e140cf062a947a00562dca8419fc29fd13``

Every own check passed on both layouts, with the figures of r09 (on the
ECO: 16 chains flushed with 14 used spare flops, idle 2.29% and half load
57.70%, 93 spares used and 593 free, footprint of 1.0 with 1,290 pins).
Each bad input failed its check, and the ECO stage stopped on sums that
differ from r08's. ``make eco-strict-minimum`` failed on 5 of 5 reads:

.. code-block:: text

   BENCH FAIL read of 001 returned 00002003, expected 00000003 (mask ffffffff) (core cycle 41150, 38763422)
   BENCH FAIL 5 errors
   FAIL fold_strict (see build/eco/tb/logs/pohang_frc_tb.fold_strict.log)

Open
----

Release 1.2 is not signed off: the frozen M1 row is open on a fault of the
sign-off command's layer rule, with the M1 mask comparison standing in, and
the customer's definition at the low limit is missed. Both stand in
``signoff/pending``. Nothing else failed or was left out.
