r18: the locked bench's disable sweep at 888.88 ps
==================================================

The one check that keeps release 3.0 from SIGNOFF PASS is the bench's
disable run, and coverage, mutants and the gate-level runs that need it.
These runs looked for the cause on the layout of run r17 (commit 9800767,
the same DEF and GDS), with the locked bench and with two scratch copies of
it outside the project. The project's ``tb/`` was not changed, and the lock
check still passes on it.

The locked bench
----------------

The bench turns the period into a half period in picoseconds with
``int'(core_period_ns * 500.0 + 0.5)``. The cast already rounds, so the
added 0.5 rounds a second time, and 888.88 ps runs as 890 ps (444.44
becomes 445). The disable run ends the same way at every period given to
it that the bench turns into 890 ps:

.. code-block:: text

   +period_ns=0.88888, 0.8888 and 0.888, each run as core_clk 0.890 ns:
   disable sweep: 53 trials, 13 cut, disable acts 6 to 7 cycles after the request,
   offsets 0..10 covered: y y y y y n y y y y y
   BENCH FAIL disable sweep: not every offset from 0 to 10 cycles after the last beat was reached

Every trial of these runs was bit-exact against the model, and the disable
acted 6 or 7 cycles after its request, inside the bench's own rule.

Cause
-----

We read the sweep's fill loop. For a missing offset it shifts the frame's
start by 0 to 4 core cycles (``attempt % 5``) and the request's wait by the
same amount the other way, so the request is raised at the first falling
edge of ``cfg_clk`` after the same core cycle, counted from the
configuration edge that the trial aligns to, in every attempt. The offset
is reached only if that edge comes within 4 core cycles of the cycle that
the loop waits for. A configuration cycle is 4.49 core cycles at 890 ps,
and 4,000 ps is 4 x 890 + 440 ps, so the phase of the two clocks moves by
only 10 ps every two configuration cycles, and every attempt for offset 5
met the edge too late. At 887.8, 885, 895, 900, 920 and 941 ps (run r14)
the phases fall otherwise, and the run passes.

Two scratch copies
------------------

Each copy changes one line of the bench and was run with
``+period_ns=0.88888``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - change
     - core_clk in the bench
     - disable run
   * - the half period cast once, without the added 0.5
     - 888 ps
     - 46 trials, offsets 0 to 10 covered, BENCH PASS
   * - the fill loop over six alignments (``attempt % 6``)
     - 890 ps
     - 45 trials, offsets 0 to 10 covered, BENCH PASS

With the second copy in a scratch clone, the sign-off command's design,
bench, coverage, mutants and gatesim checks on the r17 layout all passed,
with the locked list of open items and none of the project's four rows:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

The mutant survivors are the same five as in 2.0 (8, 91, 98, 102 and 104),
each killed by the clock gating check. Every other check passed in run r17,
so with either change in the locked bench the release 3.0 layout would meet
every check of the sign-off command. The four rows stay in ``tb/pending``
until the locked bench changes, and 3.0 is not signed off.
