r03: IR drop at the sustained workload, and the release sign-off
================================================================

Commit ae5018d, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone,
8 threads for the layout.

The sign-off of r02 took power over the whole workload run, whose first
38.5 us load the tap tables through the register port. Only the last
975 ns are back-to-back frames. Over that run the block read 42.7 mW and
the static drop 1.91%. The sign-off configuration now takes power over the
window that the workload run marks (``window_start_ns`` to
``window_end_ns``). There the block draws 111.7 mW, and the drop reached
4.48% against the limit of 3%.

The drop map showed the cause. Away from the banks the drop stayed under
15 mV, while under each bank it reached 25 to 29 mV. The banks draw about
8.4 mW each in this analysis (5.9 mW from their Liberty view plus the
2.5 mW estimate), through M4 supply rails that only the M5 straps at
5.4 um crossed, so one or two straps fed each bank. The M5 straps now run
at 2.16 um and the M6 straps at 4.32 um, and the M7, M8 and M9 straps at
10 um instead of 20 um.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - r02 grid
     - r03 grid
     - note
   * - static IR drop, sustained workload
     - 4.48%
     - 1.07%
     - limit 3%
   * - worst drop under a bank
     - 28.8 mV
     - 7.5 mV
     - supply 0.7 V at TT
   * - global route overflow
     - 0
     - 0
     -
   * - setup slack, func, SS
     - +39.9 ps
     - +38.0 ps
     -
   * - hold slack, FF
     - +6.2 ps
     - +10.0 ps
     -

The release run then gave SIGNOFF PASS, and every check of the project's
own passed on the same layout.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS pohang_frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FIGURE gated_flop_pct 95.19
   FIGURE slvt_cell_pct 3.01
   FIGURE scan_chains_flushed 16
   FIGURE reset_x_failed_runs_netlist 0
   FIGURE power_idle_over_workload_pct 2.13
   FIGURE power_half_load_over_workload_pct 57.41

Figures that involve the SRAM macros rest on their typical-only views and
are estimates. The half-load ratio has 2.6 points of margin, and hold at
FF has 10 ps.

The same release run at commit 05d1761, after changes to documents, tool names
and make target names only (the final DEF is identical byte for byte),
gave SIGNOFF PASS pohang_frc: 29 passed, this time with the record
check comparing every figure with signoff.csv, and every own check
passed again.
