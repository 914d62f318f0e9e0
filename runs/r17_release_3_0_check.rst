r17: clean-checkout run of release 3.0
======================================

Commit eebfe5a, which holds the release commit c05d93e and changes only
``releases.txt`` and this README after it, cloned clean on a newly built
machine with an empty build folder and 8 threads for the layout. The run
was ``make signoff`` without recording (1,637 s). It is the run that checks
the figures of the release run r16 without renewing them.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  bench        15 of 16 items passed
         fail run/test=disable: BENCH FAIL disable sweep: not every offset from 0 to 10
         cycles after the last beat was reached ... disable sweep: 53 trials, 13 cut,
         disable acts 6 to 7 cycles after the request
   PASS  record       24 of 24 items passed
   SIGNOFF OPEN pohang_frc (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   PASS  frozen       5 of 5 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF OPEN pohang_frc_rehearsal (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The record check passed every item against ``runs/signoff.csv`` for the
design and for the rehearsal. The lock was not compared in the clone,
which has no locked copies beside it; in the working tree the lock check
passed (3 of 3 items) on the same ``tb/`` and limits. The open checks are
the four rows of ``tb/pending``, for the same reason as in r16: the locked
bench's disable run at 890 ps.

Every own check passed: gated flops and SLVT share, utilization and
outline, the scan shift through all 16 chains, the four-state reset check
on the RTL and the netlist, the power ratios (activity measured at 889.90,
889.86 and 889.96 ps against 888.88 ps), and the clock gating check on the
RTL. The timing reports agreed with sign-off within 0.6 ps in both modes
and corners. The hand-off views read into a one-instance top met every
budget at SS and FF with 0 misses (smallest setup bound 62.96 ps at SS on
``in_``), and the footprint equals 1.0's (1,290 pins, 0 changed).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - sha256
   * - ``6_final.def``
     - ``fbb177bbc34fd0abb53bc88ee7de201bcfdaf95b6f197d7f916e6808bfa9f203``
   * - ``6_final.gds``
     - ``ccc96d5315120d3db04c13eb376254cb4479bfc3c43123131f296cf27a30ed69``

Both equal ``eco/base_3.0.sha256`` and the release run r16, so three builds
of release 3.0 (the development build, r16 and this one, on another
machine) gave the same DEF and GDS bytes. The rehearsal's base check passed
on them, and the rehearsal again kept every cell (0 added, removed, moved
or resized) with the M1, V7, M8, V8 and M9 masks unchanged.

The sign-off command's hold figure of the rehearsal reads 0.010387 ns here
and that of the design 0.010379 ns, as in r16; the record check holds both.

After the run, in the working tree on the same build, every bad-input
target was run again and each showed its check failing as it must:
``bench-bad``, ``checks-bad`` (among them the power check refusing
activity at 941.6 to 941.9 ps), ``check-changes-bad``,
``check-floorplan-test``, ``check-floorplan-eco-bad``,
``clock-report-bad``, ``footprint-check-bad``, ``handoff-check-bad``,
``timing-paths-bad``, ``timing-reports-bad``, ``timing-scan-enable-bad``,
``spare-report-bad``, ``spare-report-eco-bad``, ``eco-changes-bad``,
``eco-checks-bad``, ``metal-eco-base-bad``, ``metal-eco-diff-bad``,
``metal-eco-bad``, ``eco-bad`` and ``release-views-bad``. ``make
release-views RELEASE=2.0`` rebuilt release 2.0 from its commit with run
r12's DEF and GDS sums (``fb1eed62...`` and ``26f9211b...``). The LANES 6
bench ran for the first time at the new clock (``make lanes6``: masked,
workload and random passed at 888.88 ps); on an empty build folder it first
stopped on the missing generated cell models, which the Makefile now builds
ahead of it. CI (``.ci/run``) ran on another clean clone of commit 11a0bda
with an empty HOME and passed its 10 steps in 207 s.
