r14: first trial of the 2.0 design at 1.125 GHz
================================================

This is the baseline of the speed grade. The RTL, floorplan, grid, scan,
spare and tree scripts are those of release 2.0 (commit 8171eec), and only
the clock changed: ``core_clk`` is 888.88 ps in ``design.json`` and the
functional constraints, with the same 28 ps and 8 ps uncertainty, 5% OCV
and the port delays in ps (commit fc8f315). Synthesis ran again against the
new clock. The classes were listed with ``make trial-reports`` (commit
69f6521, build folder ``build/trial1``) on three databases at SS on
placement parasitics: the legalized placement with ideal clocks, the tree
before any repair, and the tree after its setup and hold repair. The same
sources were then routed to GDS in ``build/flow`` and the sign-off command
ran its slack and clocks checks there (``--out build/signoff/trial1``),
followed by the timing reports of both corners.

Nothing fails setup at SS at any of these points. Synthesis ended at -75 ps
against the new clock, and repair in placement took it to +38.3 ps, with
more SLVT than 2.0 (9.9% of cells placed, against 4.96% routed in 2.0).

Classes at SS, worst setup slack in ps
--------------------------------------

Every class had zero TNS for setup at every point, so only the worst slack
is given.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - class
     - placed, ideal
     - tree, no repair
     - tree, repaired
     - routed, sign-off parasitics
   * - kernel
     - +38.3
     - +18.6
     - +40.6
     - +30.3
   * - merge
     - +52.1
     - +28.2
     - +21.9
     - +43.3
   * - bank loop
     - +104.2
     - +70.5
     - +12.8
     - +48.4
   * - macro inputs
     - +163.8
     - +119.3
     - +26.6
     - +53.3
   * - saturation
     - +113.7
     - +84.2
     - +33.2
     - +49.5
   * - position
     - +112.5
     - +101.2
     - +43.6
     - +58.9
   * - rest
     - +128.2
     - +102.8
     - +62.5
     - +67.7
   * - ports
     - +97.0
     - +69.0
     - +69.1
     - +95.3
   * - clock gate enables
     - +238.6
     - +34.1
     - +92.1
     - +101.9
   * - crossings
     - +539.1
     - +538.7
     - +536.5
     - +559.1

Hold at SS after the tree and before repair is the only class list below
zero: the ports (522 endpoints, worst -48.1 ps, TNS -19,695 ps), because
the port budgets now count from a mean register arrival of 309 ps, the
position unit (2 endpoints, -2.7 ps) and the rest (8 endpoints, -10.5 ps).
The tree's hold repair cleared all of them (+21.8 ps at SS).

Worst paths and their clocks
----------------------------

Placed, ideal clocks, and the tree before repair (the same path):

.. code-block:: text

   +38.3  u_kernel.g_lane[2].partial_b_re[0] -> u_kernel.g_lane[2].lane_b_re[16]  (kernel)
          clock 0.0 at launch, 0.0 at capture, setup 23.1, uncertainty 28.0
          data 799.6: 25 cells 796.9, wires 2.7 over 37 um
   +18.6  the same path after the tree
          clock 340.0 at launch, 286.7 at capture, pessimism 35.5, setup 19.1, uncertainty 28.0

The tree put the kernel's partial and product registers of lane 2 on
branches 53 ps apart, the wrong way round for this path. The clock gate
enables show the lead of each gate over its registers that ideal clocks
hide (DR-G3). Before repair their worst path reads:

.. code-block:: text

   +34.1  u_core_reset.stage2 -> u_kernel.g_lane[7].u_partial_gate.u_icg/ENA  (gate_enable)
          clock 332.3 at launch, 184.7 at capture, pessimism 13.6, setup 135.1
          data 557.7: 5 cells 458.8, wires 98.9 over 184 um

The gate's clock arrives 148 ps before the reset register's, which is the
gate's own position in the tree (it sits high in the tree, and its
registers hang below it), and the enable leaves the 135 ps setup of the
gate's latch on top. Repair rebuffered the reset net to +92.1 ps.

Routed, sign-off parasitics at SS (``make timing-reports``):

.. code-block:: text

   clock core_clk: 6594 registers, latency 279.0 to 301.8 ps, mean 290.7, spread 22.8 ps
   +30.3  u_kernel.g_lane[1].partial_a_im[17] -> u_kernel.g_lane[1].lane_a_im[16]  (kernel)
   +48.4  g_bank[2].u_bank.result_word[33] -> g_bank[2].u_bank.u_ram.u_macro/wdata_in[43]  (bank_loop)
          clock 315.7 at launch, 271.8 at capture, pessimism 20.1, setup 50.0
   +58.9  u_input.beat_first -> u_position.advance_carry[2]  (position)
          clock 302.4 at launch, 268.4 at capture, pessimism 20.1, setup 35.0
   +101.9 eq_in_valid -> u_passthrough.u_stage1_gate.u_icg/ENA  (gate_enable)

Sign-off's own lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 71 s
   PASS  clocks       16 of 16 items passed, 324 s
   figures: period_ns=0.88888 setup_slack_ns=0.030254 hold_slack_ns=0.011349

The routed trial has 0 overflow at global route, 0 router violations,
6,387.6 um2 of cell area and 316,870 um of wire (2.0, run r11: 6,224 um2).
Hold at FF is +11.4 ps, on ``scan_in[15]`` into
``u_cfg_port.held_address[1]`` (2.0: +4.1 ps on the same kind of path).

The bench at the new clock
--------------------------

``make test`` on these sources failed one bench run. The bench is that of
2.0 and is locked, and the sign-off command runs it at the period of
``design.json``, which the bench takes as 890 ps (it rounds the half period
to the picosecond):

.. code-block:: text

   test disable, seed 1, core_clk 0.890 ns, cfg_clk 4.0 ns, LANES 8
   disable sweep: 53 trials, 13 cut, disable acts 6 to 7 cycles after the request,
       offsets 0..10 covered: y y y y y n y y y y y
   BENCH FAIL disable sweep: not every offset from 0 to 10 cycles after the last beat was reached

Every frame that the sweep cut or kept whole was bit-exact, and the disable
acted 6 or 7 core cycles after its request, which is inside the bench's own
rule of one cycle of spread (at 941 ps it was always 6). Offset 5 needs a
request in the cycle of the frame's last beat. Reading the bench, the
sweep's fill loop shifts
the request offset and the frame's start by the same number of cycles in
each attempt, so all attempts raise the request at the same configuration
clock edge after the same beat, and at 4.49 core cycles per configuration
cycle that edge can fall after the last beat in every attempt. This was not
traced cycle by cycle in a waveform. The
same bench run at 887.8, 885, 895, 900 and 920 ps covered every offset and
passed, and with ``+period_ns=0.8900`` it missed offset 10 instead.
The design was not changed for this. Coverage and mutants need every run
to pass, so they stop with an error too. The three rows are in
``tb/pending``.

For information only, the same command ran design, bench, coverage and
mutants from a scratch copy of ``design.json`` without the disable run
(not a sign-off result): all four passed, coverage met its bar and the
mutant draw left the same five clock-gate survivors as 2.0 (8, 91, 98,
102, 104).

Decision
--------

The 2.0 RTL meets 1.125 GHz at SS in every class, so no RTL change has a
failing path as its reason, and the RTL stays that of 2.0. The closure work
goes to the clock tree (the kernel and position paths lose 34 to 53 ps to
skew between their gate branches), the routing cut, and hold.
