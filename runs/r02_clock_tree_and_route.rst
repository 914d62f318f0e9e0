r02: clock tree, routing and the first full sign-off
====================================================

Commits f7ae98d to 4ddfdac, 8 threads. These runs took the placed design
of r01 through the clock tree, routing, fill and GDS. Slack is at SS in the
functional mode, hold at FF, both in ps.

Clock tree
----------

The first tree (cts-1) left the ten macros on the nearest tree net, which
fed only the 96 clock gates. Their clock pins then came 60 ps ahead of the
register mean at SS (28 ps at FF), and hold at the macro inputs failed by
up to 93 ps. Hanging each macro on one BUFx2 (cts-2) overshot by about
110 ps, because each buffer drove two 25 fF clock pins from up to 30 um
away. The tree now gives each macro its own BUFx6f driver and a short delay
chain, hooked at least 60 ps ahead of the mean, which puts every macro
within -6 to +10 ps of the register mean (cts-3 and cts-4).

.. code-block:: text

   core_clk slow  6583 registers,  253.5 to  268.6 ps, mean  260.2, skew  15.1 ps
   core_clk fast  6583 registers,  147.6 to  163.5 ps, mean  156.1, skew  15.9 ps

Routing
-------

The first detailed route (route-1) had 1,260 router violations, because
every pin on the edges sat off the M4 and M5 track grid and half outside
the die. Pins are now placed on tracks inside the die. Global route then
left 27 gcell edges over capacity, and lowering the routing adjustment on
M4 to M7 to 0.15 took that to 4. A soft keepout in front of the table pins
(route-5) added 35 ps of latency and was reverted. The cause of the last
edges was found in the layout picture: the tap registers of table 0 sat in
the gap between the two tables and pulled the table's wires round its
corner. A soft blockage over that gap, with an adjustment of 0.2 on M2 and
M3, gave zero overflow (final).

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 12 14 12 18

   * - run
     - stage
     - WNS
     - hold
     - overflow (edges)
     - router DRC
     - cause and fix
   * - cts-1
     - clock tree
     - -18.6
     - -93
     -
     -
     - macros early, balanced
   * - cts-3/4
     - clock tree
     - +27.0
     - +9.2
     -
     -
     - macro drivers
   * - route-1
     - detailed route
     -
     -
     - 29
     - 1260
     - pins off track
   * - route-4
     - detailed route
     - +38.0
     - +7.8
     - 4
     - 0
     - adjustment 0.15
   * - route-5
     - detailed route
     - +32.8
     - +9.7
     - 8
     - 0
     - keepout, reverted
   * - final
     - detailed route
     - +31.7
     - +7.9
     - 0
     - 0
     - blockage between tables

Sign-off
--------

The whole sign-off on the final layout passed every layout, timing, DRC,
LVS and power check. Two checks failed: ``gatesim``, because the bench was
being edited while the run went on, and ``record``, because
``runs/signoff.csv`` had no row yet. The bench was settled and passes
``gatesim`` (24 of 24 runs on the synthesized and the final netlist), and
the release run records the figures.

.. code-block:: text

   setup_slack_func_SS_ns 0.0399   hold_slack_ns 0.0062
   clock_latency_ns 0.275   clock_skew_ns 0.0216   clock_slew_ps 36.7
   router_violations 0   ir_drop_pct 1.91   power_mw 42.7

Hold is thin, at 6.2 ps on scan-in paths at FF, against a flow margin of
10 ps. A margin of 20 ps was tried in a scratch copy and cost about 2,100
more buffers. The zero overflow is fragile: small changes move it by one to
three gcell edges.
