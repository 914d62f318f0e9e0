r30: band budget and trials of the 5.0 outline
===============================================

Release 5.0 builds each tap table from four 64 x 64 register-file slices
and must fit a die of at most 15,887 um2. We budgeted the bands on paper
from 4.0's routed layout first, and then took the arrangement through
placement, the trial tree and global route. The layout flow is fast on
this block (under four minutes from synthesis to GDS at 8 threads), so
every trial ran to the end, and each was judged at global route first.
Figures of 4.0 come from the build of the release run r28 (commit
a12d5f2), figures of 5.0 from the trial builds of this run at 8 threads.
Trial 7 is the candidate at commit 42e2087, the release run's commit.

Outline
-------

A core of 2,856 sites by 357 rows is 154.224 x 96.39 um (ratio 1.600), and
the die 158.220 x 100.170 um, 15,848.9 um2 (95.8% of 4.0's). The
floorplan's DEF gives ``DIEAREA ( 0 0 ) ( 158220 100170 )``. Cells and
macros fill 58.6% of the core at the floorplan (4,964.7 um2 of cells and
3,745.3 um2 of macros), since the sixteen macros take 1,239 um2 less than
4.0's ten.

Band budget
-----------

``make band-budget`` on 4.0's routed layout gave the cells by unit and by
4.0's bands (6,318.6 um2 in all, kernel band 70.9%, banks 65.4%, output
67.9%, input strip 63.3%). On the 5.0 floorplan the free area of each band
was read with the same script and the cells laid out by 4.0's bands, the
kernel band's 3,194 um2 spread over the table rows and the kernel column:

.. code-block:: text

   band        east (um)  free um2  cells um2  density   4.0 band
   strip          6.50      433.8      282.7     65%      63.3%
   table rows    69.94     3475.7     2262.7     65%      (kernel 70.9%)
   kernel        84.78     1430.4      931.1     65%
   banks        148.22     3388.7     2307.3     68%      65.4%
   output       156.22      771.0      534.9     69%      67.9%

No band comes over 4.0's densest (70.9%). The table address path on paper:
``in_sof`` enters at the middle of the west edge (y = 50 um), and the
farthest pins of table 0 are the read and write address of slice 3 at
x = 60.6 um, y = 85 to 87 um, so the path is about 97 um long (4.0: about
83 um to one pin of each table). Each address bit loads eight pins of 5 fF
(read and write address of four slices), 40 fF against 5 fF, with about
17 fF of wire on top.

Trials
------

Each trial changed what the one before it showed. Global-route overflow is
in gcell edges over capacity, first route and after the repair on global
routes; setup is the flow's own, at SS.

.. code-block:: text

   trial  change                                    GR edges  setup GR  extracted  skew   table path
   1      first arrangement                          7 / 5    +17.7     +24.4      21.3   +27.5
   2      + M6 cut over the slice rows, read clock  48 / 37   -10.7       -          -      -
          of the slices 20 ps later
   3      without the M6 cut                         2 / 0    -13.9      +9.9      24.6   write addr +21.0
   4      + write gates tuned to the read clock,     5 / 3    +19.9     +28.9      15.1   +41.0
          no table write in reset (RTL)
   5      trial 4 without the later read clock       8 / 6     +1.8     +29.8      19.5     -
   6      trial 4 with the M7 straps moved           8 / 0    +13.6     +22.5      15.2     -
   7      + scan inputs' hold repair at 32 ps       11 / 0    +12.6     +26.6      15.6   see below

Trial 1 at the trial tree on placement parasitics (``make trial-reports``)
had its worst path on the table address, as the review expected:

.. code-block:: text

   setup, macro_inputs: 709 endpoints, 0 failing, tns 0.0 ps, 5 worst
       +26.5  in_sof -> u_taps.u_table0.g_slice[3].u_macro/raddr_in[1]  (macro_inputs)
              input at 692.3, 251.8 at capture, pessimism 0.0, setup 50.0, uncertainty 28.0
              data 343.9: 9 cells 302.6, wires 41.3 over 103 um

Routed, it kept +27.5 ps, 7.5 ps over the goal. The slices' read data has
about 550 ps to spare into the tap registers, so the slices' read clock
now aims 20 ps after the tap unit's registers. Its five overflowing edges
were one track each on M6 along the west face of north slice 1 at the
height of its address pins: the nets between the row's two channels cross
the slices on M6, the only free east-west layer over a slice.

Trial 2 kept back a further 10% of M6 over the slice rows. The router read
the cut as a much smaller capacity, down to one track a gcell at the west
end of the rows, and 48 edges overflowed, with detours that cost kernel
paths 10 ps. It was dropped.

Trial 3 met global route after repair, but its extracted setup fell to
+9.9 ps on a merge path whose launch and capture clocks stood 40 ps apart,
and the write addresses became the worst macro inputs (+21.0 ps), because
a table's write clock, on its own gate, came 12 ps before the later read
clock while the address net reaches both ports. Its tree spread 29.4 ps,
24.6 ps after the leaf trim, with two cloned leaf buffers 20 ps late that
were still 6 to 8 ps late at their largest size. The tree script now tunes each write clock gate
to the mean arrival at its slices' read clock pins.

Trial 3's clock gating check also failed from an unknown start: both write
gates passed an edge at the first reset edge, when the access state is
still unknown. In 4.0 the same signal drove the SRAM's write enable, so an
unknown row could be written at power-up unseen. A row is now written only
out of reset (one term in ``frc_taps.v``), which also holds the interface
document's rule that the tables keep their contents through every reset.

Trial 4 gave +41.0 ps on the table path after routing:

.. code-block:: text

   setup, macro_inputs: 734 endpoints, 0 failing, tns 0.0 ps, 5 worst
       +41.0  in_sof -> u_taps.u_table1.g_slice[0].u_macro/raddr_in[2]  (macro_inputs)
       +43.7  in_valid -> u_taps.u_table0.g_slice[1].u_macro/ren_in  (macro_inputs)

Trial 5 checked the later read clock on its own: without it, setup on
global routes fell to +1.8 ps before repair and the tree spread 21.8 ps.
The later clock stays.

The first sign-off run on a 5.0 layout (trial 4) ran power and IR, since
the limits no longer name the SRAM (DR-K2). Power was 149.93 mW in the
command's count, and IR failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 497 s
           fail drop/VDD: 15.001 % (at most 3), 105 mV at g_bank[4].u_bank.u_ram.u_macro (89.962, 22.32)

Only banks 0 and 4 sat low (0.595 and 0.603 V against 0.687 V or more at
every other macro). A macro grid spans the macro and its 1 um back halos,
10.36 um, and the M7 straps repeat every 10 um, so at the offset of 2.0 um
the grids of banks 0 and 4 (84.78 to 95.14 um) held only parts of their two
VDD straps. Trial 6 moves the M7 straps to 9.74 um from the core's edge,
which puts a whole strap of each net at least 2.1 um inside all sixteen
macro grids, and the power grid stage now stops when a grid holds none;
with the old offset it stopped on ``g_bank[0]``.

Trial 6 on sign-off (``signoff run``, design configuration) passed every
check but the record, which still holds 4.0's die, core, wire length and
power (setup +27.5 ps, hold +1.9 ps at FF, IR 1.72%, skew 17.7 ps). Its
first global route overflowed 8 M6 edges over the north slices 1 and 2,
at their address pins, and the repair round cleared them. Global route
used M2 16.3%, M3 29.9%, M4 33.8%, M5 24.2%, M6 36.8% and M7 28.1% of its
capacity (4.0: 17.4, 29.6, 32.2, 22.7, 33.7 and 26.0%).

The hand-off views of trial 6, read by the one-instance top at FF, missed
on one port. The top judges a port's hold less the spread of the view's
insertion delay (29.8 ps at FF, 26.1 ps in 4.0), and ``scan_in[2]`` kept
29.6 ps where the other scan inputs kept 44 ps or more:

.. code-block:: text

   insertion core_clk: 131.3 to 161.1 ps, midpoint 146.2 ps
   MISS  scan           32       311.80        20.32       282.01        -0.16, untimed: 0 ()

Trial 7 lowers the minimum input delay of the scan inputs of ``core_clk``
during hold repair, so that their paths aim at 32 ps (the data inputs keep
their 4 ps). The FF read then gave the scan ports a hold bound of 14.7 ps.

Candidate
---------

Trial 7 on sign-off, design configuration: every check passed but the
record.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  goals        12 of 12 items passed, 0 s
   FAIL  record       20 of 24 items passed, 0 s
   setup_slack_ns=0.028062 hold_slack_ns=0.007334 ir_drop_pct=1.72 clock_skew_ns=0.01902
   clock_latency_ns=0.2615 power_mw=149.89 cell_area_um2=6371.3 wire_length_um=306058

Density by band on trial 4's routed layout (``make band-budget``), against
the budget and 4.0:

.. code-block:: text

   band        free um2  cells um2  density  budget  4.0
   strip          433.8      293.9    67.7%    65%    63.3%
   table rows    3475.7     2504.2    72.0%    65%    (kernel 70.9%)
   kernel        1430.4      942.4    65.9%    65%
   banks         3388.7     2181.6    64.4%    68%    65.4%
   output         771.0      441.1    57.2%    69%    67.9%

   windows of 10 um: 77 counted, density median 71.6%, 90th 76.2%, 95th 77.3%, highest 80.6%
   (4.0: median 71.7%, 90th 75.6%, 95th 79.2%, highest 85.3%)

The placer drew more of the kernel and merge between the slice rows than
the budget put there, so the table rows band came 1.1 points over 4.0's
densest band, while the densest 10 um windows stayed under 4.0's.

Power at the trial tree on placement parasitics, with r28's activity mapped
by net name (``make power-breakdown``, typical corner):

.. code-block:: text

                  4.0 (r28 build)   5.0 trial 4
   full load          32.010          31.120 mW
   half load          18.290          17.810 mW
   idle                0.496           0.513 mW

The mapping found no activity for 1,711 nets of 5.0 (11% of pins), the
slices' new nets among them, so 5.0's figures here are low. The release
run measures both with the locked bench.

What was not checked
--------------------

The trials ran no bench on netlists and no mutants; the sign-off runs of
trials 4 and 6 did. Trial 2 was not routed to sign-off. The 3 to 6
one-track M6 overflows of trials 1, 4 and 5 after repair were left to the
detailed router, which ended with 0 violations each time, and were not
taken further once trial 6 cleared them.
