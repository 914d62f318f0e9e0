r06: release 1.0
================

Commit e0151bd (release 1.0 in ``releases.txt``), cloned clean beside the
project's locked limits, 8 threads for the layout. The run was ``make signoff``, then ``make
handoff`` and ``make handoff-check``, 683 s in all.

The commit adds only documents and run records to e08f846 of run r05, and
the final DEF is byte for byte r05's. This time the lock check compared the
limits with the locked copy, and the record check compared every recorded
figure with ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS pohang_frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the same layout with the figures of r05 (95.19%
gated, 4.33% SLVT, 16 chains flushed, no unknown control output after
reset, idle 2.14% and half load 57.66% of full load, every clock gate
following its rule in 4 runs). The timing reports agreed with sign-off as
in r05. The resolved constraints read back with the same slacks in both
modes, and the one-instance top timed every port within its budget at SS
and FF with the abstract's 1,290 pins on the edges and layers of the
routed layout.

Not run in r06: ``make checks-bad`` and ``make timing-reports-bad``, which
ran on the r05 clone of e08f846 and passed (each check failed on its bad
input), and ``make handoff-check-bad``, which ran in r05.
