Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - synthesis, ``NUM_PREGS`` 384 and 320
     -
     -
     -
     -
     -
     - 9,739 and 9,284
     - r01_first_synthesis.rst
   * - r02
     - placement, 384
     - -1.3
     - -1.3
     - +13.9
     - not routed
     - not routed
     - 10,392
     - r02_first_placement.rst
   * - r03
     - placement, 320
     - -7.6
     - -27.5
     - +7.2
     - not routed
     - not routed
     - 9,884
     - r03_placement_320.rst

   * - r04
     - placement, widened grid
     - -7.6
     - -27.5
     - +7.2
     - not routed
     - not routed
     - 9,884
     - r04_power_grid.rst
   * - r05
     - clock tree
     - +11.8
     - 0
     - +8.3
     - not routed
     - not routed
     - 10,469
     - r05_clock_tree.rst
   * - r06
     - global route, detailed route stopped in iteration 1
     - -0.6
     -
     - +8.3
     - 0
     - 30,683 after iteration 0
     -
     - r06_routing.rst
   * - r07
     - GDS and whole sign-off, after ECO
     - +2.7
     - 0
     - +3.4
     - 0
     - 5
     - 10,444
     - r07_first_full_pass.rst
   * - r08
     - ECO with slew repair on r07's routes, stopped in the router twice
     -
     -
     -
     -
     - DRT-1231
     -
     - r08_eco_slew.rst
   * - r09
     - global route, snapshot rows 0.48 um apart
     - -2.5
     -
     - +5.5
     - 0
     - not routed
     -
     - r09_snapshot_row_gap.rst
   * - r10
     - GDS and whole sign-off, SIGNOFF PASS
     - +2.5
     - 0
     - +4.0
     - 0
     - 0
     - 10,497
     - r10_register_port_and_slew_margin.rst
   * - r11
     - clock tree, scan chains re-stitched (trial)
     - +3.7
     - 0
     - +7.8
     - not routed
     - not routed
     -
     - r11_scan_restitch.rst
   * - r12
     - GDS, hand-off views and whole sign-off from an empty build folder,
       SIGNOFF PASS
     - +7.9
     - 0
     - +3.9
     - 0
     - 0
     - 10,389
     - r12_release_run.rst
   * - r13
     - clock tree, nine trials of the clock gates of release 1.1 (trial h
       shown)
     - +12.2
     - 0
     - +8.7
     - not routed
     - not routed
     - 10,544
     - r13_clock_gating.rst
   * - r14
     - detailed routing of release 1.1, stopped in the ECO (macro clock
       slew)
     - -23.1
     - not read
     - +1.2
     - 0
     - 0
     - 10,563
     - r14_release_1_1_attempt.rst
   * - r15
     - release 1.1: GDS, hand-off views and whole sign-off from an empty
       build folder, SIGNOFF PASS with both power goals
     - +3.2
     - 0
     - +6.9
     - 0
     - 0
     - 10,445
     - r15_release_1_1.rst
   * - r16
     - release 1.2 ECO on release 1.1's final database: both routes of the
       ECO at 0 faults, stopped in its fill
     - +3.1
     - not read
     - -23.6 (before the ECO's hold buffers)
     - 0
     - 0
     - not read
     - r16_release_1_2_eco.rst
   * - r17
     - release 1.2: ECO stage, views and the ECO's sign-off, SIGNOFF PASS
       with its four goals after two attempts that the stage's faults
       stopped
     - +3.1
     - 0
     - +5.1
     - 0
     - 0
     - 10,508
     - r17_release_1_2.rst
   * - r18
     - release 1.3 base: trials at placement and tree stage, flow to global
       route, detailed routing stopped in its second iteration
     - -24.1 (global route)
     - -282 (global route)
     - +1.0 (global route)
     - 0
     - not routed
     - 10,086
     - r18_release_1_3_base.rst
   * - r19
     - release 1.3 base again from the tree stage: detailed routing at 0
       faults, the ECO stage's route stopped at 4,520 faults (3,552 M1
       spacing at clock buffer pins) after two iterations
     - -47.4 (routed, before the ECO)
     - not read
     - -1.3 (routed, before the ECO)
     - 0
     - 0 (before the ECO)
     - 9,990
     - r19_release_1_3_base.rst
   * - r20
     - release 1.3 from an empty build folder: detailed routing at 0 faults
       in 82 minutes, ECO stage's partial route with every clock net at 0
       faults, views, SIGNOFF PASS with its three goals; scan hop figure
       open
     - +4.5
     - 0
     - +3.8
     - 0
     - 0
     - 9,945
     - r20_release_1_3.rst

Slack is at SS (hold at the worse of SS and FF from r05 on), with ideal clocks up to r04,
5% derates and the specification's uncertainty. Cell area leaves out the macros (1,434 um2).
The figures of r07, r10, r12, r15, r17 and r20 are the sign-off tool's, on extracted parasitics. Those of
r14 are the flow's, on extracted parasitics before the ECO. Those of r16 are the ECO stage's on
its extracted first route, after its threshold swaps. Those of r18 and r19 are the flow's, on
global routes.
