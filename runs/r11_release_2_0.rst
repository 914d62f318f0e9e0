r11: release 2.0, saturation status in the RTL
==============================================

Release 2.0 takes the saturation flags of 1.2 into the RTL, model and
bench, with the low limit of ``out_saturated`` decided on the full quotient
(the specification, section "Saturation status"), and runs the whole flow
again from synthesis with the scripts of 1.1. The RTL is that of commit
d3cc151; the bench, model and cases are those of 0db42ff. The layout was
built in ``build/flow`` at 8 threads, and the sign-off ran on it at commit
8f6b051 with the design's configuration (``--out build/signoff/dev2``).
The own checks and the timing reports followed on the same layout with the
sign-off command's parasitics, then the hand-off views, their top read and
the footprint check. A second build of the same sources in another folder
gave the same DEF and GDS bytes, and those sums are
``eco/base_2.0.sha256``. The rehearsal was built and signed off on the same
base in another folder during the work on the stage.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        10 of 10 items passed
   FAIL  record       21 of 22 items passed
         fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
              bench_acc_saturated_cycles, bench_out_saturated_cycles
   SIGNOFF FAIL pohang_frc (not signed off): 28 passed; failed: record

Every check but the record passed. The record still held 1.1's figures and
the 1.2 ECO's, so the release run records it anew (below). Setup is +27.0
ps at SS, on ``u_position.fraction_first`` to ``u_position.next_base[7]``,
whose launch clock arrives at 280.8 ps and its capture clock at 229.9 ps.
Hold is +14.9 ps at SS (``in_valid`` into ``u_input.frame_drop``) and +4.1
ps at FF (``scan_in[15]`` into ``u_cfg_port.held_address[5]``).

The own checks passed: 94.34% of flops gated with the 49 spare flops
counted as ungated (95.03% without), 4.96% SLVT, utilization 53.97% at the
floorplan and 60.97% placed, 16 chains flushed, no unknown control output
after either reset, idle 2.28% and half load 58.12% of the workload's
standard-cell power, and the clock gating check on the RTL. The timing
reports agree with sign-off within 0.1 ps. The saturation registers' class
reads:

.. code-block:: text

   setup, saturation: 22 endpoints, 5 worst
       +62.5  u_output.g_lane[6].shift_re[7]$_DFF_P_/QN -> u_output.clipped$_DFF_P_/D  (saturation)
       +85.5  g_bank[4].u_bank.result_word[9]$_DFF_P_/QN -> g_bank[4].u_bank.update_clipped$_SDFF_PP0_/D  (saturation)
   hold, saturation (FF)
       +25.2  u_output.out_valid[5]$_SDFF_PP0_/QN -> g_bank[7].u_bank.update_clipped$_SDFF_PP0_/SI  (saturation)

The hand-off views, read into a one-instance top, meet every port budget.
The smallest bounds are 118.5 ps for setup at SS (``in_``) and 6.6 ps for
hold at FF (``scan``). The footprint equals 1.0's (1,290 pins).

Before and after
----------------

Sign-off figures unless marked, against 1.1 (run r08) and the 1.2 ECO
layout (run r10).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.1 (r08)
     - 1.2 (r10)
     - 2.0 (r11)
   * - setup, func, SS / FF
     - +37.5 / +239.2 ps
     - +37.5 / +239.0 ps
     - +27.0 / +233.0 ps
   * - hold, func, SS / TT / FF
     - +30.8 / +18.7 / +9.8 ps
     - +11.0 / +10.0 / +9.6 ps
     - +14.9 / +12.8 / +4.1 ps
   * - setup, shift, SS / FF
     - +595.2 / +783.0 ps
     - +595.7 / +783.1 ps
     - +591.8 / +781.6 ps
   * - hold, shift, SS / FF
     - +30.8 / +9.8 ps
     - +11.0 / +9.6 ps
     - +14.9 / +4.1 ps
   * - worst path through the new logic, setup SS
     - none
     - +48.5 ps (layout tool)
     - +62.5 ps (timing report)
   * - bank update loop, setup SS (timing report)
     - +73.3 ps
     - +70.9 ps
     - +67.8 ps
   * - core_clk latency at the registers, SS (mean)
     - 270.2 ps
     - 270.4 ps
     - 252.5 ps
   * - clock skew, port skew
     - 22.1 ps, 13.5 ps
     - 20.2 ps, 13.0 ps
     - 25.8 ps, 9.8 ps
   * - worst clock edge at a register, TT
     - 35.8 ps
     - 53.7 ps
     - 42.5 ps
   * - standard cells, full / half / idle (own check, TT)
     - 31.21 / 17.97 / 0.68 mW
     - 31.23 / 18.02 / 0.72 mW
     - 30.11 / 17.50 / 0.69 mW
   * - half load and idle against full load
     - 57.58%, 2.17%
     - 57.70%, 2.29%
     - 58.12%, 2.28%
   * - sign-off power, IR drop
     - 111.95 mW, 1.34%
     - 112.01 mW, 1.34%
     - 110.92 mW, 1.34%
   * - flops gated (spares as ungated), SLVT
     - 94.49%, 5.71%
     - 94.49%, 5.71%
     - 94.34%, 4.96%
   * - synthesis cells, registers
     - 33,799, 6,668
     - 33,695, 6,682
     - 33,773, 6,679
   * - cells placed, cell area
     - 43,400, 6,261.3 um2
     - 43,400, 6,261.3 um2
     - 43,005, 6,224.4 um2
   * - wire length, vias
     - 315,204 um, 387,113
     - 318,857 um, 388,623
     - 314,864 um, 385,692
   * - ``scan_en`` settle before a core_clk capture edge, SS
     - 1,011 ps
     - 1,010 ps
     - 1,188 ps

Every figure worse than 1.1's by more than 2% has one cause, the clock
tree. The tree builder ran with the same script and settings on the new
placement and made other clusters: 322 leaf buffers where 1.1 had 494, 361
clock buffers in all against 599, four output lane gates driving their 38
registers with no leaf buffer, and 24.5 ps of skew at the end of the stage
against 13.7 ps.

- Setup (-10.5 ps). The worst path is a carry through the position unit
  whose capture branch (``u_base_gate``) arrives 51 ps before its launch
  branch (``u_fraction_gate``). The same logic had more room in 1.1, where
  the worst path was a kernel adder.
- Hold at SS (-15.9 ps) and FF (-5.7 ps). The port budgets count from the
  mean register arrival, which the smaller tree brought from 270.2 to 252.5
  ps, and the registers behind the input ports and the register port scan
  input now lie later than that mean. The hold repair aims at 16 ps in the
  layout tool's view, where the FF path read +10.0 ps.
- The worst clock edge (35.8 to 42.5 ps) is on a lane gate's net that drives
  38 registers directly.
- The ``scan_en`` window (1,011 to 1,188 ps) is the tree that repair grew on
  the new placement, 408 buffers and inverters in 13 levels.
- The half-load ratio (57.58% to 58.12%) rose because full load fell more
  than half load with the smaller clock tree.

Power at full load fell by 1.1 mW and the sign-off power by 1.0 mW for the
same reason.

Not checked
-----------

No change of the clock tree script was tried, since release 2.0 keeps the
clock structure of 1.1; the figures above are met with margin and stand as
they are. The LANES 6 bench ran on the RTL only (``make lanes6``), as
before.
