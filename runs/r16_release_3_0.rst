r16: release 3.0, the 1.125 GHz speed grade
============================================

The release run built commit 64f965e from a clean clone with an empty
build folder and ran ``make signoff SIGNOFF_ARGS=--record`` there: the flow
to GDS, the design's sign-off, the own checks, the timing reports, the
clock report, the hand-off views and their top read at SS and FF, the
footprint against release 1.0, and the metal-only rehearsal with its
checks and sign-off. The sources are those of the closing work: the RTL of
2.0 (run r14 found no failing path), the tap registers held in front of
the tables' read pins with the platform's routing cut (run r15), and the
planned clock tree. The rehearsal's sign-off ended FAIL in the first pass,
because the open items then named only ``pohang_frc``; after the rows were
widened to ``pohang_frc*`` (commit 06a9332, which changes nothing else) the
clone was brought to that commit and the rehearsal's sign-off was run
again there on the same layout, also recording. The DEF and GDS equal those of the
development build in ``build/flow`` (``eco/base_3.0.sha256``), which the
rehearsal's base check confirmed.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  bench        15 of 16 items passed
         fail run/test=disable: BENCH FAIL disable sweep: not every offset from 0 to 10
         cycles after the last beat was reached
   OPEN  gatesim      22 of 24 items passed
   SIGNOFF OPEN pohang_frc (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
   figures: period_ns=0.88888 setup_slack_ns=0.036718 hold_slack_ns=0.010379

Every check that the layout decides passed: placement, grid, size,
structure, macros, crossings, equivalence, RTL, electrical, slack, corners,
routing, LVS, DRC, power, IR, clocks, constraints, exceptions, SDC and the
goals. The open checks are the locked bench's disable run and what depends
on it (run r14 gives the cause). The worst setup path at SS is
``u_kernel.g_lane[2].partial_b_im[0]`` to ``lane_b_im[16]`` (+36.7 ps), and
the worst hold path at FF is ``scan_in[15]`` into
``u_cfg_port.held_address[6]`` (+10.4 ps).

The own checks passed: 94.34% of flops gated (95.03% without the spare
flops), 8.25% SLVT, utilization 54.30% at the floorplan and 61.82% placed,
16 chains flushed, no unknown control output after either reset, the clock
gating check on the RTL, and the power ratios from activity measured at
889.90 ps (workload), 889.86 ps (half load) and 889.96 ps (idle) against
the constraints' 888.88 ps: idle 2.51% and half load 57.90%. The timing
reports agree with sign-off within 0.6 ps. The hand-off views read into a
one-instance top meet every budget at SS and FF; the smallest bounds are
63.0 ps for setup at SS (``in_``) and 11.2 ps for hold at FF (scan). The
footprint equals 1.0's (1,290 pins, 0 changed).

The rehearsal wired 4 spares (a buffer, an inverter pair and a flop that
clones ``u_csr.acknowledge_value[27]`` in its chain) on the 3.0 base with 0
cells added, removed, resized or moved, 14 nets touched, M2 to M5 and V1 to
V4 recut, and the M1, V7, M8, V8 and M9 masks unchanged. Its slack stayed
within 0.1 ps of the base's, and its scan, floorplan and spare checks
passed.

Clock branches
--------------

``make clock-report`` on the routed layout with the SS parasitics:

.. code-block:: text

   group bank 3          5 members, means  291.7 to  303.0 (11.3 apart)
   group output lanes    8 members, means  294.2 to  297.8 ( 3.6 apart)
   group position        5 members, means  293.6 to  298.0 ( 4.5 apart)
   overall core_clk  6594 registers,  285.4 to  305.3 ps, mean  295.7, skew  19.8 ps
   leaf buffers 663, gates 96, gates without a leaf buffer 0

The other banks' groups lie 1.8 to 8.5 ps apart and the kernel lanes' 2.3
to 10.6 ps.

Against release 2.0
-------------------

Sign-off figures unless marked. 2.0's are those of run r11 at 941.2 ps,
with its classes from the timing report of the same layout (the report's
present classes, run on r11's database and parasitics).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 2.0 (r11, 941.2 ps)
     - 3.0 (r16, 888.9 ps)
   * - setup, func, SS / FF
     - +27.0 / +233.0 ps
     - +36.7 / +193.9 ps
   * - hold, func, SS / TT / FF
     - +14.9 / +12.8 / +4.1 ps
     - +29.9 / +18.5 / +10.4 ps
   * - setup, shift, SS / FF
     - +591.8 / +781.6 ps
     - +594.9 / +755.6 ps
   * - hold, shift, SS / FF
     - +14.9 / +4.1 ps
     - +29.9 / +10.4 ps
   * - setup by class at SS (timing report; TNS 0 in every class of both)
     - position +26.6, merge +37.4, kernel +52.5, saturation +62.5,
       bank loop +67.8, macro inputs +100.9, gate enables +104.1, rest
       +107.2, ports +135.9
     - saturation +36.1, kernel +36.7, macro inputs +42.9, merge +45.3,
       ports +61.7, position +76.1, bank loop +81.3, gate enables +81.7,
       rest +109.0
   * - core_clk latency at the registers, SS (mean)
     - 252.5 ps
     - 295.7 ps
   * - clock skew, port skew
     - 25.8 ps, 9.8 ps
     - 19.8 ps, 10.3 ps
   * - worst clock edge at a register, TT
     - 42.5 ps
     - 28.1 ps
   * - standard cells, full / half / idle (own check, TT)
     - 30.11 / 17.50 / 0.69 mW
     - 34.18 / 19.79 / 0.857 mW
   * - half load and idle against full load
     - 58.12%, 2.28%
     - 57.90%, 2.51%
   * - sign-off power, IR drop
     - 110.92 mW, 1.34%
     - 119.69 mW, 1.41%
   * - flops gated (spares as ungated), SLVT
     - 94.34%, 4.96%
     - 94.34%, 8.25%
   * - synthesis cells, registers
     - 33,773, 6,679
     - 34,373, 6,679
   * - cells placed, cell area, utilization placed
     - 43,005, 6,224.4 um2, 60.97%
     - 44,154, 6,379.4 um2, 61.82%
   * - wire length, vias
     - 314,864 um, 385,692
     - 314,912 um, 393,316
   * - ``scan_en`` settle before a core_clk capture edge, SS
     - 1,188 ps
     - 1,371 ps
   * - hand-off top read, smallest setup bound at SS, hold bound at FF
     - 118.5 ps, 6.6 ps
     - 63.0 ps, 11.2 ps

Causes of the figures that are worse:

- The period is 52.3 ps shorter, and every setup figure counts against it.
  Setup at FF, the shift setup at FF (its crossing bound is the core
  period, 888.88 ps) and the smallest hand-off setup bound lost close to
  that amount. Among the classes, the gate enables (-22.4 ps), the
  saturation registers (-26.4) and the kernel (-15.8) lost less than the
  52.3 ps, because synthesis and repair worked against the faster clock.
  The macro inputs (-58.0) and the ports (-74.2) lost more, and both worst
  paths now start at an input port. The worst port path is
  ``eq_in_coef[11]`` into the first pass-through stage, whose register is
  clocked at 270.4 ps, 25 ps before the mean from which the budget counts,
  and which hold repair at FF gave four buffers (in 2.0 the worst was a
  scan output). The worst macro input is ``in_valid`` into table 1's chip
  enable, whose clock (275.1 ps) comes 20 ps before the register mean,
  because each macro's driver now aims at its own unit's registers (the
  tap registers) rather than at the mean of all registers. The position
  unit gained 49.5 ps, since its gates no longer lie 51 ps apart.
- Synthesis and repair against the faster clock used more SLVT (8.25%
  against 4.96%) and 1.8% more synthesized cells, which gave 2.5% more
  cell area and 0.85 points of placed utilization. Vias rose 2% with the
  cells.
- The tree is a level deeper (10 levels against 9) with 663 leaf buffers
  against 322, because every gate now drives its registers through leaf
  buffers of at most 19 registers, so the mean latency rose by 43.2 ps and
  the port skew by 0.5 ps.
- Full-load standard-cell power rose 13.5%: 5.9% from the faster clock,
  the rest from the larger tree and the added SLVT cells. Idle power
  (0.857 mW) rose 24%, which we take to be the larger tree on the
  branches that run in idle and the SLVT leakage (not split by a run of
  its own), so the idle ratio rose to 2.51%. Sign-off power and IR rose with it and with the macro estimates,
  which scale with the clock (2.65 mW a bank and 4.24 mW a table).
- ``scan_en`` settles 183 ps later: repair grew its tree to 17 levels on the
  new placement (13 in 2.0). Shift at 200 MHz keeps 3.6 ns of room.

Not run or not met
------------------

The bench's disable run, coverage, mutants and the gate-level disable runs
are open in ``tb/pending``. The LANES 6 bench was not run. The planned
tree's skew (15.7 ps on placement parasitics) is larger than the builder's
own tree on the same placement (10.9 ps, with 25 gates driving their
registers directly), and the builder's tree gave +42.4 ps setup and +12.2
ps hold at sign-off on that floorplan (run r15's layout), against +36.7
and +10.4 ps here. The global route after repair leaves 2 gcell edges one
track over on M6 over the bank rows, which detailed routing cleared.
