Pohang-FRC design review
========================

The plan was reviewed against the requirements before any design work,
from three sides: ordinary operation, limits with errors and mode changes,
and the budgets. Each finding was worked as a concrete failing case and
checked against the plan and the ASAP7 views, and the plan was fixed as
stated below. Each fix is covered by a test or a run of this project. The changes that
the implementation made to the plan (the 9-cycle pipeline, the bypass depth
of two, the crossing of the core reset into the register port and the
power-up order) were reviewed again in the same way, against the
requirements and the specification documents only, which gave DR-9 to
DR-13. DR-14 and DR-15 are faults that later tests and timing reports
found in the specification. DR-16 is a fault that the sign-off command
found in the testbench at 1.125 GHz. The plan of release 1.1 (spare cells in the
base, 1.0's footprint kept, a metal-only fix rehearsed) was read once for
faults between the flow, the tools and the checks, against the released
flow and the built 1.0 database, which gave DR-R1 to DR-R5. The plan of
release 1.2 (the saturation flags and the INFO revision, patched into the
1.1 base in metal) was read once for faults at limits, errors and mode
changes and between the change, the spares, scan and the checks, which gave
DR-E1 to DR-E5. The plan of release 2.0 (the 1.2 change taken into the RTL with an exact
low limit, the whole flow run again on the 1.1 floorplan, the 1.2 patch
retired from the head) was read twice, once for faults at limits, errors
and between the change, the flow, the checks and the releases, and once in
ordinary operation and against the budgets, which gave DR-F1 to DR-F9.
The plan of release 3.0 (2.0 at 1.125 GHz on 1.0's footprint, with the
bench locked) was read once from the requirements, the plan, the locked
limits and the sign-off command's documentation, for faults in ordinary
operation at the new clock, at limits and mode changes and against the
budgets, and without running anything it recomputed the port budgets, the
52.3 ps lost by every setup path, the clock ratio of 4.5, the IR
estimates, the die area and the pin count, found them right and gave
DR-G1 to DR-G6. The plan of release 3.2 (3.1's power recovered at
1.125 GHz on the same footprint) was read once for faults in its targets,
its measurements and the order of its steps, which gave DR-H1 to DR-H10.
The plan of release 4.0 (3.2's netlist, bench, clocks, constraints and pins
on a die of at most 85% of 3.2's) was read once from the requirements, the
plan and 3.2's records, scripts and settings, without running anything. It
recomputed the outline with the floorplan script's rounding, the band
widths against the kernel's area, the pins per edge, the spare grid and the
gap between the tables, which gave DR-J1 to DR-J9. The plan of release
5.0 (4.0 with each tap table built from four register-file slices, on a die
of at most 96% of 4.0's) was read once from the requirements, the plan,
4.0's records, RTL, scripts and settings and the macro views, without
running anything. It recomputed the outline and band densities at 2,856
sites by 357 rows, the length and load of the table address path and the
sign-off command's macro power, which gave DR-K1 to DR-K4.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - ID
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - The top clock gate was enabled only by ``enable`` or the sweep. A
       disable mid-frame, or 0 to 10 cycles after the last beat, froze up
       to 9 beats in the pipeline: their final bins never left,
       ``out_valid`` stayed high, and on re-enable the frozen beats wrote
       old partial sums during the sweep. Tables and registers behind that
       gate could not be loaded while disabled.
     - The top gate also opens for any stage valid, a table access and the
       reset. Registers, the handshake, valids, the frame tracker and the
       pass-through are outside it. Disable clears ``ready`` and the frame.
     - Bench run ``test=disable`` (disable at offsets 0 to 10 after a
       frame's last beat and mid-frame, re-enable, next frame bit-exact);
       ``test=half_load`` (``out_valid`` low in empty slots);
       ``test=registers`` (all 1024 table words written and read back
       while disabled).
   * - DR-2
     - serious
     - After a core reset with the engine disabled, the reset cleared
       ``enable`` first, which closed the gates, so flops behind them never
       saw a reset edge and ``out_valid`` stayed unknown.
     - The synchronized core reset opens every gate. The minimum core reset
       length covers the synchronizer and one gated edge.
     - Bench run ``test=core_reset`` (200 idle cycles with ``out_valid`` 0
       after reset); the four-state reset check from all X (first full
       pass); gate-level simulation from random and all-ones starts in
       sign-off.
   * - DR-3
     - serious
     - A cfg reset in mid-transfer cleared the held address, data and write
       flag while the core was about to use them, so the core wrote zeros to
       another row or register with no error flag. The "acknowledge low"
       rule read a synchronizer that the same reset cleared.
     - Held request registers have no reset and load only when a request is
       taken. The core copies the request when it first sees it. The
       acknowledge synchronizer has no reset, so the front end waits for a
       true low acknowledge after a cfg reset.
     - Bench run ``test=cfg_reset`` (reset at its minimum length in each cfg
       cycle of a table write and a STEP write at several phase offsets,
       then every table slot and register read back; a request in the
       first cycle after release).
   * - DR-4
     - serious
     - A core reset after the core raised the acknowledge of a STEP read,
       but before the front end registered ``reg_rdata``, returned an
       acknowledge with data 0.
     - The core-side acknowledge and read data are held until the
       synchronized request falls and are not cleared by a core reset once
       set. The interface document states each outcome.
     - Bench run ``test=core_reset`` (STEP read with the reset asserted in
       each core cycle from request to acknowledge).
   * - DR-5
     - serious
     - Table reads were served while enabled. At 8 lanes table 0 serves
       every even beat, so a host read gave a beat the wrong row or
       returned the beat's row.
     - Table reads and writes and configuration writes are refused while
       enabled or while the pipeline is not empty, with zero data and an
       error flag.
     - Bench run ``test=access_enabled`` (full load with back-to-back table
       and configuration accesses, outputs bit-exact, each access refused).
   * - DR-6
     - serious
     - The bank band (54 um) could not hold four banks of 8.36 um with
       10 um channels and halos (about 82 um), and four banks stacked need
       128 um of height against 112 um.
     - Bank band derived from the macro pitch: four columns of two banks at
       about 20.4 um.
     - Floorplan run, the floorplan check in CI (macros inside the die, no
       overlap, keep-outs, pin sides), the early sign-off run on the placed
       design, and the sign-off macros check at the first full pass.
   * - DR-7
     - minor
     - A core reset left STEP and FOLD at 0, outside their ranges, and
       enable was accepted, so bank addresses aliased and eight tap A
       contributions met on one position.
     - Reset loads legal values (STEP 0x8000, FOLD 64, SHIFT 0).
     - Bench run ``test=registers`` (reset values, then enable and one
       frame compared with the model).
   * - DR-8
     - minor
     - At 5, 6 or 7 lanes the last beat carries bins 1024 and up, which
       wrapped to row 0 and took the taps and final flags of bins 0 and 1.
     - Lanes beyond bin 1023 are masked: no table read, no contribution,
       no final flag.
     - ``make lanes6``: the model against the RTL at 6 lanes with row 0
       flagged final and nonzero data on the unused lanes, each output
       index once per frame.

   * - DR-9
     - serious
     - Second review, of the 9-cycle pipeline. The specification forced the
       table address to row 0 on ``in_sof`` with ``in_valid`` at the pins,
       unqualified. A frame start while the engine is disabled, in the
       cycle before the write of a register read-modify-write of row 5,
       would write row 5's slots into row 0.
     - The RTL already ANDs the counter's row with the inverse of
       ``in_sof`` and ORs the access row, qualifies the table enables by an
       accepted beat, and holds the counter's row at 0 with no frame open,
       so the force cannot move a register access. The specification now
       states this.
     - Bench run ``test=registers``: table writes and reads while disabled
       with a frame start at every cycle offset of the access, then every
       word read back.
   * - DR-10
     - minor
     - A cfg reset falling after the core has seen a request, but before
       ``reg_ack`` rises, still lets ``reg_ack`` rise at the next edges,
       because the reset acts only after its synchronizer. The outcome
       table said no acknowledge is given.
     - The interface states that ``reg_ack`` may rise or stay high until
       the third ``cfg_clk`` edge after ``cfg_rst_n`` falls, and is 0 from
       then on.
     - Bench run ``test=cfg_reset``, which asserts the reset in each cfg
       cycle of a transfer and allows ``reg_ack`` only in that window.
   * - DR-11
     - minor
     - A core reset of 4 core cycles (3.8 ns) can fall between two
       ``cfg_clk`` edges, so the register port may never see it, and the
       rule "the port takes no new request while the core is in reset" did
       not hold.
     - The interface states that the port stops taking requests within
       three ``cfg_clk`` edges of the core reset, and that a request taken
       in between is served after the reset. The minimum length stays 4
       core cycles, which covers the core's own pipeline and gates.
     - Bench run ``test=core_reset`` (a STEP read with the reset in each
       core cycle from request to acknowledge).
   * - DR-12
     - minor
     - "Both resets may be asserted together, in any order" allowed a core
       reset that ends before the cfg reset clears a random request level
       at power-up, so a random register write was served after reset.
     - Both resets together follow the power-up order: ``core_rst_n`` stays
       low until ``cfg_rst_n`` has been low for 4 ``cfg_clk`` cycles.
     - Bench run ``test=both_resets`` in that order; gate-level simulation
       from random and all-ones starts in sign-off.
   * - DR-13
     - minor
     - The interface gave the edge where the equalizer bus stops at a core
       reset but not the edge where it starts again, so a checker could
       count two lost beats after release as missing.
     - The interface states that beats sampled at the first two edges after
       ``core_rst_n`` rises are lost (three with a metastable first stage).
     - Bench runs ``test=core_reset`` and ``test=both_resets``, which check
       the bus across reset release.
   * - DR-14
     - minor
     - The interface said that the register port stops taking requests
       within three ``cfg_clk`` edges of the core's synchronized reset.
       A core reset at its minimum length of 4 ``core_clk`` cycles
       (3.8 ns) can fall between two ``cfg_clk`` edges (4 ns) and is then
       never seen by the port. Found while writing the acknowledge bound
       for requests after a core reset.
     - No design change, since a request taken during the reset is still
       served after it. The interface now limits the statement to core
       resets of 9 cycles or more, and gives the earliest ``reg_ack``
       after such a reset (the sixth ``cfg_clk`` edge).
     - Bench runs ``test=core_reset`` (reads during a 24-cycle reset and
       in each of the first four ``cfg_clk`` cycles after it) and
       ``test=both_resets``.
   * - DR-15
     - minor
     - ``scan_en`` is held by case analysis in both sign-off modes, so its
       tree is timed in neither. On the routed layout it is a tree of
       10 levels grown by repair, and at SS it must settle 794 ps before
       a capture edge at the clock port, so launch-off-shift at the
       functional clock is not possible.
     - No change: the plan asks for shift at 200 MHz only, where the
       window is wide. The specification and the integration notes give
       the time before a capture edge that ``scan_en`` must settle.
     - ``make timing-reports`` (scan_en arrival at every SE pin at SS and
       FF), run r05, and run r07 on the 1.1 layout (13 levels, 1,011 ps).
   * - DR-16
     - serious
     - The bench rounded its half period twice, so 888.88 ps ran as 890 ps,
       and took 941.2 ps when no period was given. Its disable sweep
       shifted the frame's start by one of five fixed amounts, and at 890
       ps no trial let the disable act 5 cycles after a frame's last beat,
       so the disable run of release 3.0 failed although every trial was
       bit-exact. Given 890, 910, 915 or 970 ps (run as 892, 912, 916 and
       972 ps) it missed an offset too.
     - The bench of release 3.1 draws the core clock within 1 ps of the
       period given, stops without one, and plans each disable trial from
       the two periods so that its request rises in the trial's cycle,
       with successive requests stepped across the core cycle.
     - ``make bench-periods`` (33 periods from 850 to 1,000 ps, every one
       passing), ``make bench-period-bad``, runs r18, r19 and r21.
   * - DR-R1
     - serious
     - Spare scan flops present when the chains are stitched: the
       stitcher takes every scan flop and stops on one whose clock comes
       from a tie cell, and the floorplan check requires every scan flop
       to be in a chain.
     - Spares are created after global placement and after stitching, and
       the own scan and netlist checks report spares by name, apart from
       the design's flops.
     - CI's floorplan check on the spare stage (no spare flop in a chain,
       every design scan flop in one, every spare FIXED), the scan shift
       check and sign-off's gate-level runs on the 1.1 layout, run r07:
       16 chains of 1.0's lengths, all flushed, gatesim passes.
   * - DR-R2
     - serious
     - A spare flop made dont_touch stops the tree builder, and a spare
       flop's clock tied to a rail is invisible to the own netlist
       scripts, which read regular nets only, so the clock gating check
       exits on "no clock connection".
     - Spare flops are FIXED but not dont_touch, and every spare input, the
       clock included, is tied through a tie cell of its own. Spare flops
       count as ungated.
     - The clock gating and SLVT check on the 1.1 layout, run r07: 94.49%
       gated with the 49 spare flops counted as ungated (95.19% without),
       5.71% SLVT. The tree built with 6,678 clock pins, 1.0's count.
   * - DR-R3
     - serious
     - Two clean builds give different GDS, because the writer stamps the
       wall-clock time into the library header, so the byte-for-byte
       rebuild that later metal-only fixes rest on cannot be shown.
     - The GDS is written without time stamps.
     - Two clean builds of the 1.1 commit at 8 threads gave the same DEF
       and GDS, with the checksums in the release record (run r08), and
       both equal run r07's build.
   * - DR-R4
     - serious
     - A rehearsal started from the routed or ECO database, or one that
       removes filler, re-places or refills, changes base layers (the final
       layout holds about 50,000 filler and decap cells) and would
       overwrite the released base's databases.
     - The rehearsal starts from the final database, has its own stage
       name and build folder, removes no filler, places nothing and adds no
       fill. The router's rerouted-net figure is given beside the count of
       nets the change touched.
     - The rehearsal's own sign-off run with the frozen check on base
       layers, pins and outline against the 1.1 base, run r08: SIGNOFF
       PASS, 0 cells added, removed, resized or moved, 3 nets touched and
       3 rerouted by the router, only M2 to M4 and V1 to V3 changed. The
       stage stops on a cell that moves (``make metal-eco-bad``).
   * - DR-R5
     - serious
     - The plan allowed a 'tool:' pending row for a spare item while
       requiring SIGNOFF PASS, but a pending row gives SIGNOFF OPEN, and
       the sign-off command needs no entry for spares.
     - No spare entries in the sign-off configuration. A check failing on
       spares is fixed at its cause.
     - The 1.1 release run r08: SIGNOFF PASS with 29 checks and no spare
       entry in the configuration. The only fault found on spares was in
       the project's own ``scan_en`` report (run r07), fixed there.
   * - DR-E1
     - serious
     - A clip register clocked from a stage gate's output holds 1 after the
       last update of a run clips, so a write of 1 never clears the flag
       until that bank updates again, and on the update gate the last clip
       of a run is never captured.
     - Every new register is clocked from an ungated ``core_clk`` leaf that
       drives registers alone, never from a gate's output or a net that
       feeds clock-gate pins, and its D is qualified by the next
       ``result_valid`` or ``out_valid``. The patched RTL uses the same
       clocks.
     - Bench run ``test=registers`` (the last update before an idle spell
       clips in one bank and the last bin of a run on one lane, W1C reads
       both flags clear, a new clip sets them again), on the patched RTL
       and both netlists. The ECO's equivalence compares each register's
       clock, and the floorplan check traces each used spare flop's clock
       to ``core_clk`` through 0 clock gates (run r09).
   * - DR-E2
     - serious
     - With the revision in INFO bits 7:4, a bench that takes its lanes
       figure from the whole word reads 24 at 8 lanes, and the goal on
       frame cycles over ideal fails.
     - The bench's lanes figure and every LANES read take INFO bits 3:0,
       and the model returns the revision in bits 7:4.
     - The ECO sign-off's goals (lanes 8, frame cycles over ideal 0) and
       the register case that reads INFO bits 7:4 as 1 and bits 3:0 as
       LANES (run r09). The unpatched bench on the patched netlist fails
       on INFO 0x18.
   * - DR-E3
     - serious
     - A spare flop spliced into a chain adds a stage and an inversion, the
       scan checks read the stitcher's list and reject every spare in a
       chain, and the chain nearest the CSR may be the configuration
       clock's.
     - The change list gives each new register the register it follows in
       a ``core_clk`` chain, the ECO writes its own chain list, and the
       scan checks take the change list, treat its spares as design flops
       and still reject any other spare in a chain.
     - The scan shift check on the ECO netlist flushes all 16 chains with
       their new lengths, the floorplan check's chain section passes on the
       ECO layout, and both fail on an unused spare in a chain and on a
       used spare in none (``make eco-checks``, ``make eco-checks-bad``,
       run r09).
   * - DR-E4
     - serious
     - With the 1.2 RTL in ``rtl/``, the flow's final database would be a
       1.2 layout built on all layers, so the ECO would patch the wrong
       database, and the frozen design's RTL and scripts would change.
     - ``rtl/``, ``tb/`` and the flow stay at 1.1. The 1.2 RTL, model and
       bench are patches in ``eco/`` that ``make eco-source`` applies to a
       copy, and the ECO has its own sign-off configuration.
     - The ECO stage stops unless the base's DEF and GDS have run r08's
       sums, and ``make metal-eco-base-bad`` shows it stopping; the ECO's
       sign-off run (run r09).
   * - DR-E5
     - minor
     - The spare report counts only free spares and reports each used one
       as a miss.
     - The spare report reads the change list and lists used spares apart,
       by type and cluster, with what is left.
     - ``make spare-report-eco`` on the ECO layout (94 used, 592 free) and
       its bad case (run r09).
   * - DR-F1
     - serious
     - A low-limit exclusion decided on the 16-bit rounded value aliases. At
       SHIFT 1, -196609 gives the quotient 0xFE7FFF, whose low half rounds
       onto 0x8000 as that of -65537 does, yet the true result (-98304)
       clips.
     - The low clip term leaves out only the quotient 0xFF7FFF with a
       round-up, decided on the full 24-bit quotient beside the increment.
     - Bench run ``test=fold`` reads the aliases at SHIFT 0 to 6 (-98304 at
       SHIFT 0, -196609 at SHIFT 1, -6291488 at SHIFT 6) as clipped and the
       carries onto -0x8000 as not, on the RTL and both netlists (runs r11
       and r12). The sign-off draw's mutant of the exclusion term stuck at
       0 is caught, and ``make bench-bad`` fails all 138 limit reads with
       their expected flag inverted.
   * - DR-F2
     - serious
     - The 1.2 bench held limit cases at SHIFT 0, 1 and 7 only, so an
       exclusion with an index slip at SHIFT 3 would pass every inherited
       case.
     - At every SHIFT from 0 to 7 the bench reads 0x7FFF and -0x8000
       reached exactly, without a round-up and by one, one past each, and
       the alias, inside the twelve runs.
     - Bench run ``test=fold``: 138 reads over the eight SHIFT values,
       the five reads that failed in 1.2 among them, pass on the RTL and
       both netlists. The twelve runs take 7.0 s (runs r11 and r12).
   * - DR-F3
     - serious
     - The rehearsal on the 2.0 base stops at the stage's check against run
       r08's sums, and its only configuration with a frozen table is the
       1.2 ECO's, which reads the patched sources and has M1 in its layer
       rule.
     - The stage checks the sums of the release that it patches, recorded
       from 2.0's release build. The rehearsal has its own sign-off
       configuration with the base's design and synthesis, frozen base
       layers, pins and outline, and M8 and M9 in the layer rule.
     - The release run r12 reaches the rehearsal's sign-off from a clean
       checkout with SIGNOFF PASS, 0 cells added, removed, resized or
       moved, after the stage held the base to ``eco/base_2.0.sha256``.
       ``make metal-eco-base-bad`` stops on one changed digit and on a
       missing file, and the mask comparison reports the masks that the
       rehearsal changes and M1, V7, M8, V8 and M9 unchanged.
   * - DR-F4
     - serious
     - ``.ci/run`` and ``make signoff`` named the 1.2 patch files, and the
       recipe did not hand off the base or check its footprint.
     - The recipe runs the base's sign-off, the own checks, the timing
       reports, the hand-off views with the top read, the footprint check
       against 1.0 and the rehearsal with its sign-off. CI drops the ECO
       step.
     - ``make -n signoff`` and ``.ci/run`` name no file of the 1.2 patch.
       CI passed its 10 steps on a clean clone with an empty HOME (301 s),
       and run r12's log shows the top read at SS and FF and the footprint
       of 1,290 pins.
   * - DR-F5
     - serious
     - ``make release-views RELEASE=1.2`` ran ``make handoff`` in the clone
       and gave 1.1's views.
     - ``releases.txt`` names each release's view target and folder, and
       1.2's are the ECO's hand-off.
     - ``make release-views RELEASE=1.2`` at 8 threads gives the ECO DEF
       ``649e8d64...`` and GDS ``36c09acd...``, the sums of run r10
       (run r12).
   * - DR-F6
     - serious
     - The record check holds the figures to within 2% of ``runs/signoff.csv``,
       which held 1.1's and the 1.2 ECO's figures, so a 2.0 layout whose
       slack or wire length moves fails it.
     - The 2.0 release run records the file without the ECO's rows, and
       the clean-checkout run after it checks it without recording.
     - Run r12 recorded ``runs/signoff.csv`` with the rows of the design
       and the rehearsal only, and the clean-checkout run r13 passed the
       record check of both without recording.
   * - DR-F7
     - minor
     - Firmware that tests the revision for 1 misses the flags on 2.0.
     - The interface states that the flags exist from revision 1 and the
       exact low limit from revision 2.
     - Bench run ``test=registers`` reads INFO as 0x28 at 8 lanes, and the
       LANES 6 bench reads 0x26 (runs r11 and r12).
   * - DR-F8
     - minor
     - The flag-cycle goals lived only in the 1.2 ECO's configuration.
     - They move into the design's own configuration.
     - The goals check lists ``bench_acc_saturated_cycles`` = 2 and
       ``bench_out_saturated_cycles`` = 1 (runs r11 and r12).
   * - DR-F9
     - minor
     - The change-list tools and the bad cases of the scan scripts'
       used-spare path built their inputs from the 1.2 change list.
     - Their inputs come from the project's own committed cases, and the
       used-spare path keeps a passing and a failing case.
     - The rehearsal's change list (a spare flop cloning a CSR register
       in its chain, a spare buffer and an inverter pair) is written from
       ``tests/cases/rehearsal.case``. On its netlist the scan shift check
       flushes all 16 chains and the floorplan check passes with the used
       spare flop, and ``make eco-bad`` fails on an unused spare in a chain
       and on a used spare in none (run r12).
   * - DR-G1
     - serious
     - The project's power check took its activity from bench runs at 2.0's
       period (the bench defaults to 941.2 ps and the script fixed
       0.94117 ns), so idle and half load toggled at 1.0625 GHz while the
       full load of sign-off ran at 1.125 GHz. Clock-driven power then
       reads 0.944 of its value, so a true idle share of 15.5% reads 14.7%
       and passes.
     - The power check reads the core period of ``design.json`` and runs
       the bench at it, measures each run's period from the clock activity
       of that run, and refuses activity more than 1% off the core period
       of the functional constraints.
     - ``make check-power-period-bad``: the activity of the workload,
       half-load and idle runs at 941.2 ps is refused, each run by name.
       The check prints the period that it measures for every run.
   * - DR-G2
     - serious
     - A kernel fix that moves one carry-save level from the second
       multiplier stage into the first keeps every register name and count
       but changes what the stage registers hold (for 0x7FF by 0x7FF the
       sum and carry words differ bit by bit), so a register-by-register
       proof against 2.0 fails on a correct change. The plan also offered
       to take the operand isolation out of the multiplier path, where 2.0
       already isolates the operands by the stage gates on the multiplier
       input registers, with no AND gate there.
     - A change that keeps every register's function is proven equal to
       2.0 register by register, and one that re-encodes a register is
       proven at its unit with those registers taken out of both versions.
       No RTL change was made in 3.0, so the RTL is that of 2.0, no
       register is re-encoded and the proof of a changed unit was not
       needed. The isolation item was dropped.
     - Run r14, in which the RTL of 2.0 meets every path class at SS at
       1.125 GHz; the equivalence of the netlists to the RTL in CI and
       sign-off, as for 2.0.
   * - DR-G3
     - serious
     - The first trial timed ideal clocks at placement. The position carry,
       +27.0 ps in 2.0 with 51 ps of adverse skew, reads about +25.7 ps
       there and is not listed as failing, yet with 2.0's tree it fails by
       25 ps at the new clock. Clock gate enables were timed against an
       ideal gate clock, while after the tree each gate's clock leads its
       registers by the gate and its leaf level, about 50 to 80 ps at SS.
     - The first trial runs through a trial tree with propagated clocks and
       lists the path classes at placement with ideal clocks, after the
       tree before repair and after repair, with the clock gate enables as
       a class of their own.
     - Run r14 gives the classes at those three points and on the routed
       layout, and the gate enable class stands in every timing report
       from then on (``make trial-reports``, ``make timing-reports``).
   * - DR-G4
     - not a fault
     - The reading held that a locked open-item row ``*`` covers no
       sign-off key (keys are NAME:CHECK), so a setup miss could not be
       listed without failing the lock.
     - None.
     - The lock check passes with the sign-off keys of the bench,
       coverage and mutants in ``tb/pending`` beside the locked row.
   * - DR-G5
     - not taken
     - ``cells = 96000`` makes the size ceiling three times the plan,
       because the command allows 1.5 times the setting.
     - None. The setting is twice the planned size by the project's rule
       for the ceiling, because synthesis settings alone move the count by
       half. The growth of the speed grade is held by its release record
       instead.
     - The 3.0 release record compares cells, cell area and utilization
       with 2.0 (run r11) and gives a cause for every rise.
   * - DR-G6
     - not taken
     - The plan's own skew measure repeats the sign-off command's clock
       check.
     - None. The command's skew figure counts the registers of one level,
       while the plan balances the gate branches that exchange paths.
     - The project's clock report (``make clock-report``) gives the
       arrival behind every clock gate and the spread between the branches
       that exchange paths, which the command does not report.
   * - DR-H1
     - serious
     - The full-load aim of 31.9 mW was set before anything was measured and
       laid the rise on the tree and on SLVT. Idle holds all leakage and
       rose by at most 0.17 mW, so a threshold voltage swap returns little,
       enable changes return nothing at full load, and no run had measured
       what the builder's tree draws.
     - A breakdown by group, unit and tree level comes first, with the
       builder's tree measured on the same placement, and gives each
       step's expected saving. The firm target is 95% of 3.1's full load
       (32.7 mW), and 31.9 mW stays an aim.
     - Run r23 and the specification, section "Power"; the release run's
       power by group and unit against it.
   * - DR-H2
     - serious
     - The aim came from 2.0's run r11 under 2.0's testbench, and two runs
       of one layout (r16, r21) read 0.22 mW apart. A check that read every
       layout 4% low would pass 3.2 with 1.1 mW of real saving.
     - Every power figure comes from the locked testbench and r21's power
       check. 2.0 is rebuilt from its commit and measured the same way at
       its own period, and both references are measured again if the
       method changes.
     - Run r23: 2.0 reads 30.110 mW under this testbench and check, as in
       r11. The method did not change after it.
   * - DR-H3
     - serious
     - An enable cut to "any stage valid" without ``in_valid`` shuts the
       input gate after every gap between frames, so the first bins of the
       next frame come from stale registers. The full-load workload has no
       gaps, and no register-by-register proof can pass an enable change.
     - Each enable change names its proof. The four new gates of the
       register unit are each enabled by the exact load condition of their
       registers (or that condition and the reset), so every register holds
       the same value in every cycle. Their proof is the white-box gate
       test, which checks every edge of each gate against that condition,
       and the locked testbench's runs that cross them (registers, frames,
       the resets, disable, half load with its gaps) on the RTL and both
       netlists. No data path gate changed.
     - ``make check-clock-gating`` (100 gates, 4 starts, seen to fail on a
       wrong enable of each kind); the bench and gate-level runs of the
       sign-off command in the release run.
   * - DR-H4
     - moderate
     - A half-load limit of 58% of a 31.9 mW full load allows 18.50 mW,
       so half load would have to fall by 53% of the full-load saving,
       while tree and data-path power follow the load and fall by about
       half. It would fail with the method working.
     - Half load is held as power: 3.1's 19.82 mW less half of the
       full-load saving, and the specification's 60% as a ratio. Both
       parts of the split are reported.
     - The power check's goals (``--half-load-saving 34.40:19.82``), with
       the part that follows the load and the part that does not in the
       breakdown of the release run.
   * - DR-H5
     - moderate
     - The kernel adder and the saturation registers sit 16 to 17 ps above
       the 20 ps floor, and a tree that brings the kernel's second stage
       17 ps ahead of the first meets every tree target and breaks the
       floor.
     - The kernel lanes' stage gates and the saturation registers with
       the output lane gates that launch into them are groups in the
       clock report, and group members and their leaves are tuned to
       within 2 ps. Each group's spread is held at 3.1's.
     - ``make clock-report`` on the routed layout with sign-off's SS
       parasitics, 3.1 (run r23) against 3.2 (the release run).
   * - DR-H6
     - moderate
     - Each picosecond of capture latency taken off an input register
       costs about 0.95 ps of ``in_`` setup, which stands at +61.7 ps. A
       tree two levels shorter would leave about +5 ps.
     - The input capture gate keeps the place that 3.1's tree gave it, 2.5
       ps behind the mean arrival from which the port budgets count,
       within 1 ps, as a step of the tree script. ``in_`` is a path class
       under the 20 ps floor like every other.
     - The tree report's line for the input capture gate; the port class
       in the timing report and the hand-off top read at SS and FF.
   * - DR-H7
     - moderate
     - Keeping "the better tree" would most likely keep the builder's
       stock tree, which led on skew, setup and hold in r15, although stock
       settings are not a clock structure and 2.0's builder tree left gates
       driving registers directly.
     - The builder's tree is a reference (``make cts-reference``). What
       made it cheaper, no level of buffers between a gate and its leaves,
       is carried into the planned tree, with every setting and its
       reason in the flow settings.
     - The clock report's count of gates without a leaf buffer (0); the
       tree comparison in runs r23 and r24.
   * - DR-H8
     - moderate
     - Downsizing on the routed database changes width and pin shapes under
       routed vias, and the tied spares and the ``scan_en`` tree have no
       timed path, so a "keeps the floor" rule accepts any change to them
       and alters the spare grid that the metal-only stage counts.
     - Downsizing runs in the repair on global routes, before detailed
       routing. The stage on the routed database swaps threshold voltage
       alone, and leaves spares, ties, dont_touch cells, the clock network
       and the ``scan_en`` tree out by query.
     - The spare report against 1.1's types per cluster; sign-off in both
       modes at SS and FF; the stage's report (``vt_swap.rpt``).
   * - DR-H9
     - minor
     - A cap on SLVT at 3.1's 8.25% share fails with no SLVT added once
       leaf buffers leave, and passes a tree that adds buffers and leaks
       more.
     - The cap is 3.1's SLVT cell count (3,641), beside the specification's
       28% share.
     - ``make check-gating-vt`` (``--max-slvt-cells 3641``), seen to fail
       on a netlist made all SLVT.
   * - DR-H10
     - minor
     - A tree planned for 3.1's gates would be built again after enable
       changes add and split gates.
     - Enables first, then the tree, planned and compared once.
     - The order of the commits and of runs r23 and r24.
   * - DR-J1
     - serious
     - With 3.2's table, bank and output bands kept, the kernel band at 85%
       is about 23 um wide and its 2,000 um2 of cells would fill 94 to 99%
       of it, where 3.2 fills about 54%. The 73% average over the core
       hides this.
     - The bands are budgeted from 3.2's cell area by unit before any
       trial. Halos of 1 um on sides without pins, banks in mirrored pairs
       sharing a channel, and narrower output band and input strip give the
       kernel band 45.5 um. The average free-area density at 85% is 67%,
       so no band can stay at 3.2's densest (59%); the budget evens the
       bands to 59 to 71% instead.
     - Run r27: cell area by unit and band (``make band-budget``), the
       trial's density and overflow by band.
   * - DR-J2
     - serious
     - The specification's 54% starting utilization cannot hold on the
       smaller die with the same netlist (at least 64%), so the outline and
       floorplan checks would fail on every 4.0 floorplan.
     - 4.0 starts at 64% by design as the area derivative, stated in the
       specification and the README; 3.2 keeps the mission's outline. Each
       release's frozen outline stands in the project settings, and the
       checks hold each release to its own.
     - ``make check-outline`` and the floorplan check on 4.0 (64.1%), and
       with ``OUTLINE_RELEASE=3.2`` on 3.2's build (54.2%).
   * - DR-J3
     - serious
     - The script rounds the core up to sites and rows, so a core of
       157.7 x 98.6 um becomes 366 rows and a die of 16,593.5 um2, over the
       goal. At a ratio of 1.65 the tables no longer fit under the goal.
     - The outline is given in sites and rows: 2,921 by 365, die
       161.730 x 102.330 um (16,549.8 um2), ratio 1.601, within 1.55 to
       1.63.
     - The floorplan's DEF die before the trial (run r27); the sign-off
       goal on ``die_area_um2`` in the release run r28.
   * - DR-J4
     - moderate
     - The spare grid's rules at the new outline do not give 3.2's 49
       clusters.
     - The grid runs at half the pitch of the bank pairs, one column in
       each pair's channel, with seven rows so that one runs through the
       gap between the tables. The count follows from the grid (62
       clusters, 868 spares, 1.9% of the placed cells), and no point is
       farther than 11.2 um from a cluster; the spare report fails a
       layout with a point farther than 14.4 um.
     - ``make spare-report`` and its bad input in the release run r28.
   * - DR-J5
     - moderate
     - Once the new limits are taken, the 3.2 layout fails the die goal
       until the new floorplan lands, and the hand-off make file still
       names the old die.
     - The limits were taken first with the die goal listed as open; every
       setting that names a die now reads the release's frozen outline.
     - The lock check; the die goal in the release run r28.
   * - DR-J6
     - moderate
     - If three attempts miss 85%, the verdict is SIGNOFF OPEN and the
       fallback outline has only reached global route.
     - A miss would leave the best outline routed and signed off in full
       and the goal listed. The first arrangement closed.
     - Runs r27 and r28.
   * - DR-J7
     - moderate
     - The placement density setting of 0.62 lies under the 66% of movable
       cells in the free area at 85%, so global placement would stop.
     - The setting follows from the budget: 0.70.
     - The trial's placement log (least feasible density 0.662, run r27).
   * - DR-J8
     - moderate
     - The gap between the tables falls from 13.6 to about 5 um for about
       200 registered input wires, so part of the input data crosses the
       tables on M6, and the north region covers the south table's address
       pins.
     - Stated in the specification; the trial's congestion map is read at
       the gap.
     - Run r27: two M5 edges of one track over capacity at the north
       table's pin face above the gap before repair, none after.
   * - DR-J9
     - moderate
     - The trial gate looked at overflow and setup only, while half load
       has 0.16 mW of margin in 3.2.
     - The trial also estimates power on placement parasitics with r25's
       activity mapped by net name.
     - Run r27: 18.08 mW at half load against 3.2's 18.55 mW at the same
       stage.
   * - DR-K1
     - serious
     - The table address and enable run from ``in_sof`` and ``in_valid``
       (376 ps of input delay) to the slices' pins with about 430 ps at SS
       before OCV, and 4.0 kept +44.4 ps on its worst macro input. With a
       table's four slices in one row, the farthest pin is about 97 um
       from ``in_sof`` and each address bit loads 8 pins (read and write
       address of four slices, 40 fF against 5 fF), which costs about one
       more buffer level (55 to 60 ps). The path report files these
       endpoints under macro inputs, so the ``ports`` class would not show
       them.
     - Each table's slices in one row along a core edge. The band budget
       gives the path's length and load before any trial, and the trial
       reports it by name. Found in the trial: the slices' read clock
       aims 20 ps after the tap unit's registers, and each write clock gate
       is tuned toward the read clock, since the address net reaches both
       ports; its size alone leaves it about 30 ps earlier.
     - Run r30: budget of 97 um and 40 fF to the farthest slice; first
       trial +27.5 ps on ``in_sof`` to ``raddr_in`` after routing, +41.0 ps
       with the later read clock. Release run r31: setup by class, every
       class +28.1 ps or more, the table path +48.0 ps on the write
       address and +70.7 ps on the read address.
   * - DR-K2
     - serious
     - The limits kept the SRAM's IR estimate, and the sign-off command
       cannot run power or IR while an estimate names a macro that the
       layout does not hold.
     - The limits drop the SRAM's estimate with the new die goal. The
       slices take the banks' estimate by macro name.
     - The first sign-off run on a 5.0 layout (run r30): power and IR ran.
   * - DR-K3
     - moderate
     - A slice with both clocks running every cycle draws about 8.8 mW in
       the sign-off command's count (1.345 pJ an edge on each clock pin),
       about 24 mW of the total on write clocks that the data path never
       uses.
     - The write clock runs only for writes, through a clock gate with
       its test enable (one port on the table wrapper). The read clock
       stays on the table's clock. The hand-off keeps the specification's
       macro estimates and says how each total is made.
     - Sign-off power and IR of run r31; the power tables of the README
       and the integration notes.
   * - DR-K4
     - moderate
     - The clock gating check's testbench reached into the table macro
       (``u_macro.ce_in``, ``we_in`` and ``mem``), which does not exist
       behind four slices, so the check would not build.
     - The testbench reads the table term from the wrapper's ports, loads
       the tables slice by slice and checks the two write clock gates. Its
       run from an unknown state then showed a write gate passing an edge
       at the first reset edge, so no row is written while the core is in
       reset.
     - ``make check-clock-gating`` (102 gates, 4 runs) and its bad input,
       ``make check-survivors``.

The review also worked through the bypass depth with gaps between beats,
the number of relative positions and contributions at both STEP limits, the
product, merge and accumulator widths, SHIFT 0 and 7, the fold across a
frame boundary (M = 408 and 512), the latency count, pin pitch on every
edge, the port budgets, the macro paths and the accumulator loop, the
pass-through wire and the clock gating share, and found them to hold. SLVT
share, idle and half-load power and static IR drop were not shown to fail,
since they depend on choices left to the implementation.
The reading of release 3.0 did not reach hold at FF after a new tree, the
``scan_en`` tree at the new placement, the half-load ratio with added SLVT
or the bank loop's slack against the macro pins after placement.

Mutants that the bench does not catch
-------------------------------------

The sign-off mutant draw leaves mutants that no test at the ports can see,
because they change only clock edges or flop values inside the block. Each
of them is killed by the clock gating check (``make check-clock-gating``),
a simulation of the RTL that reaches inside the block, and ``make
check-survivors`` applies each one to a copy of the RTL and shows that it
fails. None of them leaves every flop value and clock edge unchanged, so
none is listed as equivalent.

.. list-table::
   :header-rows: 1
   :widths: 8 36 30 26

   * - mutant
     - text
     - what it changes
     - killed by
   * - 8
     - ``g_bank[7].u_bank.u_older_gate.enable`` stuck at 1
     - bank 7's older-result clock runs in every cycle; the word it
       reloads is not used
     - clock gating check
   * - 13
     - ``u_taps.u_table1.enable`` stuck at 1 at the read enable of slice 0
       (release 5.0)
     - slice 0 of table 1 reads in every cycle; nothing captures the
       extra reads
     - clock gating check (slice read enables)
   * - 91
     - ``read_valid`` stuck at 1 in ``read_valid || !rst_n`` (bank 5
       lookup gate)
     - bank 5's lookup clock runs in every cycle; the address it loads
       is not used
     - clock gating check
   * - 98
     - ``partial_valid`` stuck at 1 in ``partial_valid || !rst_n``
       (position select gate)
     - the select stage reloads in empty cycles, while the bank read
       enables are low
     - clock gating check
   * - 102
     - ``rst_n`` stuck at 1 in ``!rst_n`` (position fraction gate)
     - the fraction gate stays shut during a core reset; every frame's
       first beat reloads its registers
     - clock gating check
   * - 104
     - ``rst_n`` stuck at 1 in ``if (!rst_n)`` of bank 2's valids
     - ``lookup_valid`` takes ``read_valid`` at the first reset edge; the
       upstream valid flushes it by the second
     - clock gating check (valid reset)
   * - 107
     - ``u_cfg_port.u_core_reset_sync.stage1`` stuck at 1
     - the register port never sees the core reset and acknowledges a
       request raised during it one or two ``cfg_clk`` edges early
     - bench runs ``test=core_reset`` and ``test=both_resets`` (a
       survivor of the draws up to 4.0, killed in the draw on 5.0's RTL)
