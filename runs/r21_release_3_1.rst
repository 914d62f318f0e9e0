r21: release 3.1, the 3.0 layout signed off with the bench corrected
=====================================================================

Release 3.1 is the layout of 3.0, unchanged, signed off with the bench
corrected. The first correction (runs r19 and r20) passed sign-off, but a
probe then found that the disable sweep's retries never moved and that each
trial's place in the core cycle was left to chance. This run signs off the
bench with both faults removed. It built commit ee2a75f from a clean clone
with an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record``
there (2,462 s, 8 threads for the layout, on a machine shared with the
clean run r20 and CI for its first half).

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS pohang_frc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The bench
---------

The bench of 3.0 rounded its half period twice (888.88 ps ran as 890 ps),
took 941.2 ps when no period was given, and shifted each disable trial's
frame by one of five fixed amounts, which at 890 ps never let the disable
act 5 cycles after the frame's last beat (run r18). In 3.1:

- The core clock is the even number of picoseconds nearest to
  ``+period_ns``, at most 1 ps from it, in two even halves, and every
  ``cfg_clk`` edge falls on an odd picosecond, so the domains' edges never
  coincide. The first line of each run gives the period used. A run without
  a period, or with one under 4 ps or over 1,000 ns, stops.
- Each disable trial finds from the two periods the core cycle of the
  ``cfg_clk`` edge that raises its request, and starts the frame so that
  the last beat lies the trial's offset before it. Successive trials aim at
  places 0.618 of a core cycle apart and take the nearest edge within a
  frame's length, so the request is stepped across the core cycle and a
  retry takes another edge. The bench checks that each request rose in its
  planned cycle.

The sweep's range (20 cycles before the last beat to 12 after), its fill of
missing offsets, its rules and the other eleven runs are as in 3.0:

.. code-block:: text

   test disable, seed 1, core_clk 888 ps (444 + 444) for a period of 888.880 ps, cfg_clk 4.0 ns, LANES 8
   disable sweep: 33 trials, 15 cut, disable acts 6 to 7 cycles after the request,
   offsets 0..10 covered: y y y y y y y y y y y
   clock/core_clk  period_ns is 0.88888; the runs applied 0.888 ns

Before and after
----------------

The disable run on the RTL at 33 periods (850 to 1,000 ps in steps of 5
ps, 888.88 and 941.18 ps). The bench of 3.0 ran from a checkout of commit
0ce7ee4 outside the project, the first correction from commit 0e15a5a and
the final one with ``make bench-periods`` and the same loop at other seeds.
"Both delays" counts the periods at which the disable acted both 6 and 7
cycles after its request.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - bench of 3.0
     - first correction (r19)
     - bench of 3.1 (r21)
   * - disable run at 888.88 ps, seed 1
     - run at 890 ps, 53 trials, offset 5 missed, BENCH FAIL
     - run at 888 ps, 33 trials, BENCH PASS
     - run at 888 ps, 33 trials, BENCH PASS
   * - periods passing, seeds 1, 2, 3 and 7
     - 28, 29, 28 and 31 of 33
     - 33 at each seed
     - 33 at each seed (and at seeds 4 and 5)
   * - periods with both delays, seed 1
     - 22
     - 22
     - 29
   * - fill retries
     - five fixed frame shifts
     - every retry on the same edge
     - each retry on another edge
   * - sign-off bench, gate-level runs
     - 15 of 16, 22 of 24
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, mutants
     - not run
     - 100% and 100%, 29 of 30 and 16 of 20
     - 100% and 100%, 29 of 30 and 16 of 20
   * - sign-off, design and rehearsal
     - SIGNOFF OPEN
     - SIGNOFF PASS
     - SIGNOFF PASS

At seed 1 the final bench saw one delay only at 960, 990, 995 and 1,000 ps.
At 1,000 ps the ratio is exactly 4, so every ``cfg_clk`` edge falls at the
same place in the core cycle. Near it, the places that give the longer
delay are at most 8% of the cycle wide (80 ps at 960 ps, 10 ps at 995
ps). The same holds at the other seeds
(seeds 2, 3, 4, 5 and 7, with 28 to 31 periods showing both delays). At 888.88 ps both delays occur at
every seed tried. The sweep covered every offset down to 120 ps, though
the disable run then fails elsewhere, since its case plans accesses inside
the traffic that take too many core cycles below about 250 ps.

Layout, power and record
------------------------

The DEF and GDS equal ``eco/base_3.0.sha256`` (``fbb177bb...`` and
``ccc96d53...``). Timing is that of 3.0: setup +36.7 ps at SS and hold
+10.4 ps at FF. Every own check passed with the figures of r19: standard
cells 34.40 mW at full load, 19.82 mW at half load (57.62%) and 0.857 mW
idle (2.49%), from activity at 887.85 to 888.00 ps. The run rewrote
``runs/signoff.csv`` with the same values as r19, since the bench's
workload run did not change. The timing reports agreed with sign-off
within 0.6 ps, the hand-off views read into a one-instance top met every
budget at SS and FF with 0 misses, the footprint equals 1.0's (1,290 pins,
0 changed), and the nine hand-off views have the same sums as those of the
clean run r17 of 3.0. The rehearsal kept every cell (0 of 96,292 added,
removed, moved or resized) with the M1, V7, M8, V8 and M9 masks
unchanged.

Clean-checkout run r22
----------------------

Commit 4e137c5 (the release commit 6f403fd, which holds this record, with
``releases.txt`` and the README listing it) was cloned clean and built with
``make signoff`` without recording (1,910 s, alone on the machine). It gave
the same DEF and GDS bytes, the same disable sweep (33 trials, 15 cut,
every offset, delays 6 to 7) and every own check passing, and passed the
record check without renewing it:

.. code-block:: text

   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make release-views RELEASE=3.1`` then built the views from 6f403fd in
84 s, with the DEF and GDS sums above and the hand-off sums of r17.
CI (``.ci/run``) passed its 11 steps with an empty HOME on clean clones of
ee2a75f, the release run's commit, and of 5bf7a82, which adds the record of
r22 (317 s, alone on the machine).

Not run here
------------

The lock was not compared in the clone; in the working tree ``make test``
passed it (3 of 3 items) with the same ``tb/``. The LANES 6 bench, ``make
bench-local``, ``make bench-bad``, ``make bench-period-bad`` and ``make
bench-periods`` passed in the working tree with this bench and are not part
of ``make signoff``. The period sweep ran on the RTL only.
