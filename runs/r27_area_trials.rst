r27: band budget and trials of the 4.0 outline
===============================================

Release 4.0 puts the 3.2 netlist on a die of at most 16,554 um2. We
budgeted the bands on paper from 3.2's layout first, and took one
arrangement through placement, the trial tree and global route before
letting it route. Every figure of 3.2 here comes from the build of the
release run r25 (commit 96d837f), every figure of 4.0 from the trial
build of commit de50381 at 8 threads. Cell areas come from ``make
band-budget``, which gives each logic cell to the unit of the register or
macro that it feeds, and leaves out taps, fill and decaps.

Outline
-------

The tables (46.8 um each) stacked with a 2 um halo between them need 362
rows. A core of 2,921 sites by 365 rows is 157.734 x 98.55 um (ratio
1.601), and the die 161.730 x 102.330 um, 16,549.8 um2. The floorplan's
DEF gives ``DIEAREA ( 0 0 ) ( 161730 102330 )``, under the goal before any
trial. Cells and macros fill 64.1% of the core at the floorplan.

3.2 by band
-----------

3.2's routed layout by the specification's bands, and in 10 um windows
that are at least half free of macros and halos:

.. code-block:: text

   band      west   east   free um2  cells um2  density
   strip     2.00   8.00     447.8      264.8    59.1%
   tables    8.00  43.30     340.0        8.8     2.6%
   kernel   43.30  79.90    3923.2     2309.2    58.9%
   banks    79.90 161.50    5582.5     3232.2    57.9%
   output  161.50 173.50    1286.3      483.9    37.6%

   windows of 10 um: 110 counted, density median 60.0%, 90th 66.6%, 95th 68.8%, highest 76.0%

The cells are 6,299 um2 by unit: kernel 2,519, merge 731, output 542,
passthrough 436, taps 325, position 218, input 151, register unit 103,
register port 53, the eight banks' update logic 121 to 129 each (996),
spares 35, and 187 that feed no register (mostly output and scan buffers).
Of the kernel, 773 um2 stood east of the kernel band, between the bank
rows.

Budget at 85%
-------------

The 4.0 core leaves 9,349 um2 free of macros and halos, where 3.2 left
11,582. Holding 3.2's 6,299 um2 of cells, the average is 67.4%, so no
arrangement keeps every band at or under 3.2's densest band (58.9%), or
even under 3.2's densest column of the bank band (65.9%). The budget
therefore aims at bands of even density, within 3.2's densest 10 um
windows (76%), and leaves the judgement to the trial.

The levers, and what each gives back against the present bands at 85%:

* Halos of 1 um on the sides without pins (2 um kept on pin faces): about
  500 um2 of free area.
* Banks in mirrored pairs, each pair's two pin faces across one channel,
  the pairs back to back: a channel of 9 um serves two banks, where each
  bank had 8 um of its own. With the narrow back halos the band is
  63.4 um against 81.6 um.
* The output band from 12 to 8 um, for its 484 um2 at about 60%.
* The input strip from 6 to 5.5 um, which with the 1 um halo keeps 4.5 um
  free, for its 265 um2 at about 60%.
* The bank rows 6.5 um from the core edges instead of 8, which leaves
  29.6 um for the merge between the rows (3.2: 35.2 um).

That gives the kernel band 45.5 um, 4,488 um2 free. The budget places each
unit where it stood in 3.2, the kernel's spill into the bank band now
kept in the kernel band:

.. code-block:: text

   band      width  free um2  cells um2  density  contents
   strip      5.5     446.3      265      59%     input registers and their hold buffers
   tables    35.25    100.6        9       9%     the gap, soft-blocked
   kernel    45.54   4488.0     3101      69%     kernel, taps, position, register unit and port
   banks     63.44   3525.7     2513      71%     update logic, merge, passthrough, output's west part
   output     8.0      788.3      484      61%     output formatting and registers

No band is more than 4 points over the average. The placement density
setting follows from the densest band at placement: 3.2's cells at
detailed placement (5,898 um2) fill the kernel and bank bands to about
66%, so the setting is 0.70 (3.2: 0.62, over 51%). The placer reported a
least feasible density of 0.662.

Trial: placement, tree and global route
---------------------------------------

The trial ran the whole flow, with the trial tree built by the 3.2 script
on propagated clocks, repair at both corners with OCV and uncertainty,
and global route, before detailed routing. Against 3.2 at the same stages:

.. code-block:: text

   stage                                 3.2 (r25 build)      4.0 trial
   placement, setup SS ideal clocks      +27.8 ps             +23.6 ps
   tree, mean latency / spread at SS     288.9 / 13.5 ps      262.6 / 14.7 ps
   tree after repair, setup SS           +23.8 ps             +25.5 ps
   global route, edges over capacity     1 (M6)               2 (M5)
   global route, setup before repair     +21.3 ps             +22.1 ps
   global route after repair             0 edges, +32.6 ps    0 edges, +22.1 ps
   detailed route                        0 violations         0 violations
   flow's extraction, setup / hold       +40.8 / +4.8 ps      +23.5 / +4.7 ps

Setup by path class after the trial tree's repair, on placement
parasitics (``make trial-reports``):

.. code-block:: text

   class          3.2      4.0        class           3.2      4.0
   kernel        +29.1    +26.8       macro inputs   +47.8    +61.3
   merge         +23.8    +25.5       position       +86.3    +63.8
   gate enable   +43.3    +42.9       ports          +99.5    +80.7
   bank loop     +87.9    +42.7       rest           +92.6    +80.9
   saturation    +60.2    +37.4

The bank loop lost 45 ps, because the update logic of two banks now shares
one channel and its longest path runs 43 um. It still keeps 42.7 ps here.

Global route used M2 17.4%, M3 29.6%, M4 32.2%, M5 22.7%, M6 33.7% and
M7 26.0% of its capacity (3.2: 15.1, 25.8, 29.3, 19.2, 33.5 and 21.6%).
Its two overflowing edges, one track each, are on M5 at x = 40.5 to
41.0 um, y = 57.0 to 58.1 um: the north table's pin face just above the
gap between the tables, where the input data that crosses the gap meets
the table's address pins. The route after repair cleared them. The gap is
4.85 um between the tables, and the legalizer put 69 um2 of cells in it
despite the soft blockage (tap registers and kernel cells). No other
gcell of the tables' band overflowed.

Power at the trial tree, on placement parasitics, with r25's activity
mapped by net name (``make power-breakdown``, typical corner):

.. code-block:: text

                       3.2 (r25 build)   4.0 trial
   full load                32.380        31.657 mW
   half load                18.552        18.081 mW
   idle                      0.529         0.511 mW
   clock network             4.329         4.535 mW
   registers                13.359        13.814 mW
   logic                    14.691        13.307 mW

The shorter wires take 1.4 mW off the logic. The clock network and the
registers draw a little more on this estimate.

The trial's routed layout by band, against the budget:

.. code-block:: text

   band      free um2  cells um2  density   budget
   strip       446.3      271.9    60.9%     59%
   tables      100.6       73.3    72.9%      9%
   kernel     4488.0     3109.5    69.3%     69%
   banks      3525.7     2332.6    66.2%     71%
   output      788.3      478.2    60.7%     61%

   windows of 10 um: 77 counted, density median 71.0%, 90th 75.0%, 95th 81.8%, highest 85.3%

The trial closed, so it went on to detailed routing and sign-off. The
sign-off command passed every check but the run record, whose die, core
and wire length were still 3.2's, with setup +27.9 ps and hold +5.5 ps.
No second arrangement was needed.

After the trial
---------------

Four changes followed on the same arrangement, each from a finding on the
trial's layout:

* The threshold voltage stage now leaves the paths between the ports and
  their registers alone. On 3.2's stage databases the scan ports' bound in
  the hand-off read was 140.0 ps after the clock trim and 53.2 ps after
  that stage, which had slowed the last flop of chain 6 and the cells
  behind it by 91 ps, and the data inputs' bound fell from 101 to 47 ps
  in the same stage.
* Rows run up to the 1 um halo, and six spare clusters stood in the
  tables' 2 um pin-face halos. The spare placement now takes the whole
  halo as taken.
* ``cfg_clk`` got a tree of its own small cells.
* With six rows of spare clusters the gap between the tables lay 21.4 um
  from the nearest cluster. Seven rows put one through the gap (62
  clusters, reach 11.2 um).

The first full build with these (candidate c) then missed the power goal
at full load, with everything else of sign-off passing:

.. code-block:: text

   power_workload_mw 34.020, half load 19.370, idle 0.618
   MISS workload standard-cell power 34.020 mW, limit 32.700 mW

   clock tree by level       cells    full (mW)
   buffers under gates         174    0.989
   leaf buffers               1073    4.527      (3.2: 661 leaves, 3.288 mW)

Two causes were read from its logs and reports. The tree builder had made
658 copies of leaves (CTS-0908), against 270 on the trial and 256 on 3.2,
and put 174 buffers under gates, so the clock network drew 7.32 mW
against 5.21 mW in 3.2. The legalizer had also put 2,116 cells inside the
pin faces' 2 um halos, where rows now run (the floorplan check on the
rehearsal's layout found them). And global route read the worst setup at
3.8 ps, a bank loop under the repair's 5 ps margin, upon which the
router's repair sized every cell together and moved 3,603 cells to a
faster threshold voltage (see tools/README.rst), which the threshold voltage stage
could not take back on paths under its 25 ps floor.

The fix for each: a hard placement blockage over the wider part of each
pin-face halo, and the setup repair on global routes restricted to the
cells of failing paths. On the next build (candidate d) the builder made
288 copies, global route had no overflow before or after repair and read
+9.4 ps before it, the repair resized 3 cells, and the power check read
32.16, 18.44 and 0.520 mW. Since no endpoint of d missed the repair's
margin by much, the restriction to failing paths was not put to the test
there; it stands against the next layout whose worst path lands under the
margin. We did not isolate why the builder copied more
leaves on candidates b and c; on every build with the blockage it has
copied about as many as on the trial.

.. code-block:: text

   build                              GR setup  setup repair resized  leaf copies  full load
   trial (de50381)                    +22.1 ps                       0          270  not measured
   c: spares out of halos, cfg tree    +3.8 ps                   4,875          658  34.02 mW
   d: pin-face blockage, few cells     +9.4 ps                       3          288  32.16 mW
