r19 and r20: the bench's first correction, signed off on the 3.0 layout
=======================================================================

Release 3.0 ended SIGNOFF OPEN on one bench run, the disable run at
888.88 ps, and on coverage, mutants and the gate-level runs that need it.
Run r18 traced that to the bench. Release 3.1 keeps the RTL, model, cases,
constraints, flow and layout of 3.0 and corrects the bench in two places.
This record covers the first correction. Run r19 built commit 0e15a5a from
a clean clone with an empty build folder and ran ``make signoff
SIGNOFF_ARGS=--record`` there (1,768 s, 8 threads for the layout), and run
r20 checked it from a clean checkout. A probe afterwards found two faults
in the sweep's retries and phases, which the bench of run r21 corrects, so
3.1 is released from r21 and not from these runs.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS pohang_frc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Cause
-----

The bench turned the period into a half period with
``int'(core_period_ns * 500.0 + 0.5)``, which rounds twice, so 888.88 ps
ran as 890 ps. Without ``+period_ns`` it took 941.2 ps. Its disable sweep
shifted the frame's start by one of five fixed amounts and moved the wait
for the request with it, so where the request's ``cfg_clk`` edge fell
against the frame depended on the phase of the two clocks at each trial.
At 890 ps no trial let the disable act 5 cycles after the frame's last
beat (run r18).

Fix
---

The core clock is now the even number of picoseconds nearest to
``+period_ns``, at most 1 ps from it, split into two even halves. Every
``cfg_clk`` edge falls on an odd picosecond, so the domains' edges still
never coincide. The first line of each run gives the period that it used,
and a run without a usable period stops:

.. code-block:: text

   test disable, seed 1, core_clk 888 ps (444 + 444) for a period of 888.880 ps, cfg_clk 4.0 ns, LANES 8
   BENCH FAIL no core period given: the run needs +period_ns (core cycle 0, 0)

Each disable trial now picks the ``cfg_clk`` falling edge that raises its
request, works out from the two periods the core cycle in which that edge
falls, and starts the frame so that the last beat lies the trial's offset
before it. The bench checks afterwards that the request rose in the
planned cycle. The sweep's range (20 cycles before the last beat to 12
after), its fill of missing offsets, its rules (every offset from 0 to 10
covered, every cut and whole frame bit-exact, a spread of at most one
cycle in the disable's delay) and the other eleven runs are as in 3.0. The
sign-off command read the period that the runs applied:

.. code-block:: text

   clock/core_clk  period_ns is 0.88888; the runs applied 0.888 ns
   disable sweep: 33 trials, 14 cut, disable acts 6 to 7 cycles after the request,
   offsets 0..10 covered: y y y y y y y y y y y

Before and after
----------------

The 3.0 bench was run from a checkout of commit 0ce7ee4 outside the
project, the corrected one with ``make bench-periods`` and the same loop at
other seeds. All runs are on the RTL. The 33 periods are 850 to 1,000 ps
in steps of 5 ps, plus 888.88 and 941.18 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - bench of 3.0
     - first correction
   * - core_clk in the bench for 888.88 ps
     - 890 ps
     - 888 ps
   * - a run without ``+period_ns``
     - runs at 942 ps and passes
     - stops (``make bench-period-bad``)
   * - disable run at 888.88 ps
     - 53 trials, offset 5 missed, BENCH FAIL
     - 33 trials, every offset, BENCH PASS
   * - disable run at 33 periods, seed 1
     - 28 pass; misses at 888.88, 890, 910, 915 and 970 ps
     - 33 pass
   * - the same at seeds 2, 3 and 7
     - 29, 28 and 31 pass
     - 33, 33 and 33 pass
   * - sign-off bench, RTL
     - 15 of 16 items
     - 16 of 16
   * - gate-level runs, both netlists
     - 22 of 24 items
     - 24 of 24
   * - coverage, lines and branches
     - not run
     - 100% (442 lines), 100% (162 branches)
   * - mutants, all and control
     - not run
     - 29 of 30, 16 of 20
   * - sign-off verdict, design and rehearsal
     - SIGNOFF OPEN
     - SIGNOFF PASS
   * - standard-cell power, full, half load, idle
     - 34.18, 19.79, 0.857 mW
     - 34.40, 19.82, 0.857 mW
   * - half load and idle against full load
     - 57.90%, 2.51%
     - 57.62%, 2.49%
   * - activity period of the power runs
     - 889.86 to 889.96 ps
     - 887.85 to 888.00 ps

Power moves because the bench's clock is 2 ps faster. The five surviving
mutants (8, 91, 98, 102, 104) are those of 2.0 and of run r14's information
run. Four change a clock gate's enable and one a valid's first reset edge,
none is seen at the ports, and the clock gating check kills each of them
(``make check-survivors``, in CI, and the design review document).

Layout and record
-----------------

The DEF and GDS equal ``eco/base_3.0.sha256`` (``fbb177bb...`` and
``ccc96d53...``), so the layout is 3.0's to the byte. Timing is therefore
unchanged: setup +36.7 ps at SS and hold +10.4 ps at FF. The rehearsal
kept every cell (0 of 96,292 added, removed, moved or resized) with the M1,
V7, M8, V8 and M9 masks unchanged. Every own check passed, the timing
reports agreed with sign-off within 0.6 ps, the hand-off views read into a
one-instance top met every budget at SS and FF with 0 misses (smallest
setup bound 62.96 ps on ``in_``), and the footprint equals 1.0's (1,290
pins, 0 changed). The nine hand-off views (GDS, LEF, Liberty at SS, FF
and TT, netlist, SPEF and both SDC files) have the same sums as those of
the clean run r17 of 3.0.

The run renewed ``runs/signoff.csv``. Only three figures of each
configuration moved: ``power_mw`` from 119.685 to 119.916 (rehearsal
119.687 to 119.918), and the workload's window from 37,187.4 to
38,109.4 ns to 37,135.4 to 38,054.8 ns, both for the faster bench clock.

Clean-checkout run r20
----------------------

Commit efdba3d (commit 1dfd50a, which holds this record and the renewed
``runs/signoff.csv``, with ``releases.txt`` listing it) was cloned clean and
built with ``make signoff`` without recording (2,705 s, on a machine shared
with the next release run and CI). It gave the same DEF and GDS bytes and
passed the record check without renewing it:

.. code-block:: text

   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS pohang_frc_rehearsal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

What the probe found
--------------------

A probe of the bench, run on a scratch copy with each trial's edge and
place printed, found two faults in this correction and no case where a bad
design would pass:

- A retry of the fill loop asked for a later edge, but the planning loop
  then kept going until the frame fitted, so every retry took the same edge
  as the first try. The fill loop never ran in any run, since the sweep
  itself covered every offset.
- Each trial's place in the core cycle was left to the trial's start. That
  place decides whether the request's synchronizer takes a cycle more, and
  at 886 ps seeds 1 to 4 saw only the shorter delay (seeds 5 to 8 saw both).

It also showed that a period of 4.29 ms or more overflowed the bench's
period in picoseconds, and that at 110 ps and below the sweep's fixed range
no longer reaches a cut frame. Run r21 gives the changes that followed.

Not run here
------------

The lock was not compared in the clone, which has no locked copies beside
it; in the working tree ``make test`` passed it (3 of 3 items) with the
same ``tb/``. The LANES 6 bench (``make lanes6``: masked, workload and
random), ``make bench-local``, ``make bench-bad`` and ``make
bench-period-bad`` passed in the working tree at commit 0e15a5a and are not
part of ``make signoff``. The period sweep ran on the RTL only, not on the
netlists.
