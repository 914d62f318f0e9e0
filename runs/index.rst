Runs
====

One row for each layout run that decided something. Setup slack is at the
SS corner in the functional mode and hold slack the worst of all modes and
corners, in ps. Placement runs use ideal clocks and estimated wires, and
routed runs are the sign-off command's figures with extracted parasitics.
``signoff.csv`` holds the figures that the sign-off command recorded in
the release run r31 for the design of release 5.0 and for its metal-only
rehearsal.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 10 8 8 10 10 10 12

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 69040be
     - detailed placement
     - +35.6
     - 0
     - +9.3
     - not routed
     - not routed
     - 5851.5
     - ``r01_trial_placement.rst``
   * - r02
     - 4ddfdac
     - routed, sign-off
     - +39.9
     - 0
     - +6.2
     - 0
     - 0
     - 6118
     - ``r02_clock_tree_and_route.rst``
   * - r03
     - ae5018d
     - routed, SIGNOFF PASS
     - +38.0
     - 0
     - +10.0
     - 0
     - 0
     - 6075
     - ``r03_release_signoff.rst``
   * - r04
     - 105dac9
     - routed, SIGNOFF PASS
     - +45.5
     - 0
     - +12.4
     - 0
     - 0
     - 6081
     - ``r04_route_margin.rst``
   * - r05
     - e08f846
     - routed, SIGNOFF PASS, hand-off read
     - +45.5
     - 0
     - +12.4
     - 0
     - 0
     - 6081
     - ``r05_closing.rst``
   * - r06
     - e0151bd
     - release 1.0, SIGNOFF PASS
     - +45.5
     - 0
     - +12.4
     - 0
     - 0
     - 6081
     - ``r06_release_1_0.rst``
   * - r07
     - bdd8a19
     - routed, spare cells, SIGNOFF PASS
     - +37.5
     - 0
     - +9.8
     - 0
     - 0
     - 6261
     - ``r07_spare_cells.rst``
   * - r08
     - 0493a4d
     - release 1.1, SIGNOFF PASS, rehearsal SIGNOFF PASS
     - +37.5
     - 0
     - +9.8
     - 0
     - 0
     - 6261
     - ``r08_release_1_1.rst``
   * - r09
     - fca50ef
     - release 1.2 ECO, base SIGNOFF PASS, ECO SIGNOFF OPEN (tool row)
     - +37.5
     - 0
     - +9.6
     - 0
     - 0
     - 6261
     - ``r09_saturation_eco.rst``
   * - r10
     - 0e2244a
     - release 1.2, base SIGNOFF PASS, ECO SIGNOFF OPEN (tool row)
     - +37.5
     - 0
     - +9.6
     - 0
     - 0
     - 6261
     - ``r10_release_1_2.rst``
   * - r11
     - 8f6b051
     - release 2.0 development, all checks but the record passed
     - +27.0
     - 0
     - +4.1
     - 0
     - 0
     - 6224
     - ``r11_release_2_0.rst``
   * - r12
     - 19afcfb
     - release 2.0 release run, SIGNOFF PASS (recorded), rehearsal SIGNOFF PASS
     - +27.0
     - 0
     - +4.1
     - 0
     - 0
     - 6224
     - ``r12_release_run_2_0.rst``
   * - r13
     - 8171eec
     - release 2.0 clean checkout, SIGNOFF PASS with the record, rehearsal SIGNOFF PASS
     - +27.0
     - 0
     - +4.1
     - 0
     - 0
     - 6224
     - ``r13_release_2_0_check.rst``
   * - r14
     - 69f6521
     - release 3.0 first trial at 888.88 ps, routed, slack and clocks passed
     - +30.3
     - 0
     - +11.3
     - 0
     - 0
     - 6388
     - ``r14_trial_1_125ghz.rst``
   * - r15
     - 547f90d
     - routing cut 0.25 with the tap registers fenced, routed, slack and routing passed
     - +42.4
     - 0
     - +12.2
     - 0
     - 0
     - not read
     - ``r15_routing_cut.rst``
   * - r16
     - 64f965e
     - release 3.0 release run, SIGNOFF OPEN (recorded), rehearsal SIGNOFF OPEN
     - +36.7
     - 0
     - +10.4
     - 2 after repair
     - 0
     - 6379
     - ``r16_release_3_0.rst``
   * - r17
     - eebfe5a
     - release 3.0 clean-checkout run, record checked, SIGNOFF OPEN on the same rows
     - +36.7
     - 0
     - +10.4
     - 2 after repair
     - 0
     - 6379
     - ``r17_release_3_0_check.rst``
   * - r18
     - 9800767
     - the bench's disable sweep on the r17 layout, with two scratch copies of the bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r18_disable_sweep.rst``
   * - r19
     - 0e15a5a
     - first bench correction, release run, SIGNOFF PASS (recorded), rehearsal SIGNOFF PASS
     - +36.7
     - 0
     - +10.4
     - 2 after repair
     - 0
     - 6379
     - ``r19_bench_correction.rst``
   * - r20
     - efdba3d
     - first bench correction, clean-checkout run, record checked, SIGNOFF PASS
     - +36.7
     - 0
     - +10.4
     - 2 after repair
     - 0
     - 6379
     - ``r19_bench_correction.rst``
   * - r21
     - ee2a75f
     - release 3.1 release run, SIGNOFF PASS (recorded), rehearsal SIGNOFF PASS
     - +36.7
     - 0
     - +10.4
     - 2 after repair
     - 0
     - 6379
     - ``r21_release_3_1.rst``
   * - r22
     - 4e137c5
     - release 3.1 clean-checkout run, record checked, SIGNOFF PASS, rehearsal SIGNOFF PASS
     - +36.7
     - 0
     - +10.4
     - 2 after repair
     - 0
     - 6379
     - ``r21_release_3_1.rst``
   * - r23
     - 28505b6
     - power breakdown of the layouts of r21 (3.1) and r12 (2.0), no new layout
     - +36.7
     - 0
     - +10.4
     - 2 after repair
     - 0
     - 6379
     - ``r23_power_breakdown.rst``
   * - r24
     - a329ef8
     - 3.2 trial 7, routed, SIGNOFF PASS, skew 21.1 ps over 3.1's
     - +27.1
     - 0
     - +13.1
     - 2 after repair
     - 0
     - 6320
     - ``r24_power_trials.rst``
   * - r24
     - b163faa without the trim stage
     - 3.2 trial 9, routed, SIGNOFF PASS
     - +28.7
     - 0
     - +7.7
     - 0 after repair
     - 0
     - 6299
     - ``r24_power_trials.rst``
   * - r25
     - 3c8cc97
     - release 3.2 release run, SIGNOFF PASS (recorded), rehearsal SIGNOFF PASS
     - +28.7
     - 0
     - +7.5
     - 0 after repair
     - 0
     - 6299
     - ``r25_release_3_2.rst``
   * - r26
     - 4195838
     - release 3.2 clean-checkout run, record checked, SIGNOFF PASS, rehearsal SIGNOFF PASS
     - +28.7
     - 0
     - +7.5
     - 0 after repair
     - 0
     - 6299
     - ``r25_release_3_2.rst``
   * - r27
     - de50381
     - 4.0 trial, routed, every sign-off check but the record passed
     - +27.9
     - 0
     - +5.5
     - 2 before repair, 0 after
     - 0
     - 6266
     - ``r27_area_trials.rst``
   * - r27
     - e6b192b and later
     - 4.0 candidate c, routed, power check missed (34.02 mW), 2,116 cells in halos
     - +28.9
     - 0
     - +6.0
     - 2 before repair, 4 after
     - 0
     - 6381
     - ``r27_area_trials.rst``
   * - r28
     - a12d5f2
     - release 4.0 release run, SIGNOFF PASS (recorded), rehearsal SIGNOFF PASS
     - +25.5
     - 0
     - +8.8
     - 0 before and after repair
     - 0
     - 6318.6
     - ``r28_release_4_0.rst``
   * - r29
     - d6456b0
     - release 4.0 clean-checkout run, record checked, SIGNOFF PASS, rehearsal SIGNOFF PASS
     - +25.5
     - 0
     - +8.8
     - 0 before and after repair
     - 0
     - 6318.6
     - ``r28_release_4_0.rst``
   * - r30
     - 304740f
     - 5.0 trial 1, routed, table address path +27.5 ps after routing
     - +24.4
     - 0
     - +5.5
     - 7 before repair, 5 after
     - 0
     - 6363
     - ``r30_register_file_trials.rst``
   * - r30
     - 304740f and later
     - 5.0 trials 2 and 3: M6 cut over the slice rows (48 edges), write clocks early (+9.9 ps)
     - +9.9
     - 0
     - +5.3
     - 48 / 2 before repair
     - 0
     - \-
     - ``r30_register_file_trials.rst``
   * - r30
     - 304740f and later
     - 5.0 trial 4, first sign-off run on 5.0: IR 15.0% under banks 0 and 4
     - +27.8
     - 0
     - +4.2
     - 5 before repair, 3 after
     - 0
     - 6363
     - ``r30_register_file_trials.rst``
   * - r30
     - 723ec6d
     - 5.0 trial 6, sign-off: every check but the record passed, scan hold bound -0.2 ps in the FF top read
     - +27.5
     - 0
     - +1.9
     - 8 before repair, 0 after
     - 0
     - 6368.7
     - ``r30_register_file_trials.rst``
   * - r31
     - 42e2087
     - release 5.0 release run, SIGNOFF PASS (recorded), rehearsal SIGNOFF PASS; footprint check's 1.0 reference failed to build
     - +28.1
     - 0
     - +7.3
     - 11 before repair, 0 after
     - 0
     - 6371.3
     - ``r31_release_5_0.rst``
   * - r32
     - a771154
     - release 5.0 clean-checkout run, record checked, SIGNOFF PASS, rehearsal SIGNOFF PASS, every own check
     - +28.1
     - 0
     - +7.3
     - 11 before repair, 0 after
     - 0
     - 6371.3
     - ``r31_release_5_0.rst``
   * - r33
     - 5347d1c
     - register port and status timing on the RTL, with a scratch testbench, for the interface document
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r33_interface_probe.rst``
