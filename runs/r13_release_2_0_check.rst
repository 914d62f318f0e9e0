r13: clean-checkout run of release 2.0
======================================

Commit 8171eec, the release commit with the figures that run r12
recorded, cloned clean beside the project's locked limits, 8 threads for
the layout. The run was ``make signoff`` without recording (1,185 s). CI
(``.ci/run``) ran on another clean clone of the same commit with an empty
HOME and passed its 10 steps in 272 s.

.. code-block:: text

   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check, the timing reports, the hand-off views with the top read
at SS and FF and the footprint check passed as in run r12, and the clone's
tree was left unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - sha256
   * - ``6_final.def``
     - ``fb1eed6219c3a9fa2054b32206d0fe4cca443bf63edb3e44a2c8e51771d1306a``
   * - ``6_final.gds``
     - ``26f9211bde124f1aa4cc21cc61a6d6a79f4e1bde2bc0d63988fe7fa0accfc010``
   * - rehearsal ``metal_eco.def``
     - ``43d692413d4885896924a9b555d1ae3890340c66123a2e5f604fecab3b0e232c``
   * - rehearsal ``metal_eco.gds``
     - ``52761abc50cac01120c088d0f3b46e50eaa062cca04d76cc9390901ebe48edd5``

All four equal run r12's, so two clean builds of release 2.0 give the same
DEF and GDS bytes, for the base and for the rehearsal. The bad-input
targets were not run again here; run r12 ran them on the same sources.
