Runs
====

Every run that decided something, at SS in the full-rate mode with the constraints' 5% derates and 3% setup uncertainty. Placed figures are taken with ideal clocks and wires estimated from the placement. Utilization of the lane is over its core, and of the top over the core including the fixed lanes and macros (the placeable-area figure of the layout check is in the records). Overflow and router DRC counts exist only for runs that reached routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances, utilization
     - Record
   * - lane_01
     - txrs_lane
     - placement
     - +15.0
     - 0
     - -9.7
     - not run
     - not run
     - 61,091, 68.2%
     - lane_01.rst
   * - lane_02
     - txrs_lane
     - placement
     - +12.4
     - 0
     - -9.3
     - not run
     - not run
     - 61,082, 69.0%
     - top_03.rst
   * - lane_03
     - txrs_lane
     - detailed routing, final report
     - +11.5 (extracted, propagated clock)
     - 0
     - 0 violations
     - 14 tracks
     - 0
     - 61,082 placed before the tree
     - lane_03.rst
   * - top_01
     - txrs_top
     - placement
     - -799
     - -403,000
     - not read
     - not run
     - not run
     - not read
     - top_01.rst
   * - top_02
     - txrs_top
     - placement
     - -1595.0
     - -471,184
     - +21.1
     - not run
     - not run
     - 54,252, 82.2%
     - top_02.rst
   * - top_03
     - txrs_top
     - placement
     - -91.9
     - -789
     - +16.6
     - not run
     - not run
     - 46,489, 81.4%
     - top_02.rst
   * - top_04
     - txrs_top
     - placement
     - -51.4
     - -409
     - +16.6
     - not run
     - not run
     - 46,897, 81.5%
     - top_02.rst
   * - top_05
     - txrs_top
     - placement
     - -75.1
     - -170
     - +15.2
     - not run
     - not run
     - 46,740, 81.5%
     - top_03.rst
   * - top_06
     - txrs_top
     - placement
     - -59.0
     - -1,157
     - +14.5
     - not run
     - not run
     - 46,012, 81.4%
     - top_03.rst
   * - top_07
     - txrs_top
     - placement
     - +11.1
     - 0
     - +12.6
     - not run
     - not run
     - 46,068, 81.4%
     - top_03.rst
   * - top_08
     - txrs_top
     - placement
     - -128.6
     - -2,001
     - +16.9
     - not run
     - not run
     - not read
     - top_04.rst
   * - top_09
     - txrs_top
     - placement
     - +29.8
     - 0
     - +6.6
     - not run
     - not run
     - 46,039, 81.4%
     - top_04.rst
   * - top_07r
     - txrs_top
     - global routing, stopped
     - not read
     - not read
     - not read
     - 405,208 (M6 at 100.07%)
     - not run
     - from top_07
     - top_04.rst
   * - lane_04
     - txrs_lane
     - detailed routing, final report
     - +5.7 (extracted, propagated clock)
     - 0
     - 0 violations
     - 8 tracks
     - 0
     - placed before the tree
     - top_05.rst
   * - top_10
     - txrs_top
     - placement
     - -22.6
     - -57
     - +2.2
     - not run
     - not run
     - not read
     - top_05.rst
   * - top_11
     - txrs_top
     - placement
     - +30.1
     - 0
     - +2.2
     - not run
     - not run
     - 45,432, 81.4%
     - top_05.rst
   * - top_09r (G0, F1, H, I, K)
     - txrs_top
     - global routing, stopped
     - see the record
     - not read
     - not read
     - 112,305 at best
     - not run
     - from top_09
     - top_05.rst
   * - lane_05
     - txrs_lane
     - whole sign-off of lane_03
     - +15.3 (SS, full)
     - 0
     - +8.8 (FF)
     - not read
     - 0
     - 62,477, 71.5%
     - lane_05.rst
   * - top_12
     - txrs_top
     - detailed routing, stopped at extraction
     - +2.9 (global route)
     - 0
     - met
     - 40 edges
     - 367
     - see the record
     - top_12.rst
   * - top_13
     - txrs_top
     - GDS, ECO stage, first sign-off run (stopped)
     - +15.1 (final report, after the ECO)
     - 0
     - met
     - 12 tracks
     - 0
     - see the record
     - top_13.rst
   * - top_14
     - txrs_top
     - GDS, ECO stage, whole sign-off
     - +24.2 (final report); sign-off slack passed in every mode and corner
     - 0
     - met
     - 20 tracks
     - 0
     - 45,925 cells (fill, decap and taps aside), 34.6% of the placeable area
     - top_14.rst
   * - lane_07
     - txrs_lane
     - whole sign-off of the lane of this session (SIGNOFF PASS)
     - +12.0 (worst over modes and corners)
     - 0
     - +8.7
     - not read
     - 0
     - 55,597 after synthesis, 71.5% routed
     - lane_07.rst
   * - top_15
     - txrs_top
     - GDS, ECO stage, whole sign-off
     - +0.2 (final report), +14 to +30 at sign-off
     - 0
     - met
     - 50 tracks
     - 0
     - 47,923 cells (fill, decap and taps aside), 35.7% of the placeable area
     - top_15.rst
   * - lane_08
     - txrs_lane
     - GDS (flow)
     - +11 (final report)
     - 0
     - met
     - 6 tracks after the last global route
     - 0
     - 68.14% placed
     - lane_08.rst
   * - lane_09
     - txrs_lane
     - global route, four placement settings
     - not read
     - not read
     - not read
     - 16, 2, 0, 7 tracks
     - not run
     - 68% placed
     - lane_08.rst
   * - lane_10
     - txrs_lane
     - GDS (flow)
     - +11.55 (final report)
     - 0
     - met
     - 0
     - 0
     - 68.14% placed, 70.12% routed
     - lane_08.rst
   * - lane_11
     - txrs_lane
     - GDS (flow), 76.896 x 193.860 um
     - not read
     - not read
     - not read
     - 5 tracks
     - 0
     - 68.02% placed
     - top_20.rst
   * - top_16
     - txrs_top
     - GDS, ECO stage
     - met (final report)
     - 0
     - met
     - 0
     - 2
     - 26.3% of the placeable area placed
     - top_16.rst
   * - top_17
     - txrs_top
     - GDS, ECO stage
     - -5.21 (final report)
     - -5.21
     - met
     - 4 tracks
     - 2
     - 26.3% placed
     - top_16.rst
   * - top_18
     - txrs_top
     - global route (failed)
     - not read
     - not read
     - not read
     - 45,357 tracks
     - not run
     - 36.2% placed
     - top_18.rst
   * - top_19
     - txrs_top
     - GDS, ECO stage
     - -12.70 (final report)
     - -202.82
     - met
     - 8 tracks
     - 0
     - 26% placed
     - top_16.rst
   * - top_20
     - txrs_top
     - global route (failed)
     - not read
     - not read
     - not read
     - 2,850 tracks
     - not run
     - 27.8% placed
     - top_20.rst
   * - top_21
     - txrs_top
     - global route repair (failed)
     - not read
     - not read
     - not read
     - 6 tracks, then placement failed
     - not run
     - 27.9% placed
     - top_21.rst
   * - top_22
     - txrs_top
     - global route (failed)
     - not read
     - not read
     - not read
     - 15,575 tracks
     - not run
     - not read
     - top_21.rst
   * - top_23
     - txrs_top
     - global route (failed)
     - not read
     - not read
     - not read
     - 4,349 tracks
     - not run
     - not read
     - top_21.rst
   * - top_24
     - txrs_top
     - global route, not comparable
     - not read
     - not read
     - not read
     - 16 to 39,049 tracks
     - not run
     - not read
     - top_21.rst
   * - top_25
     - txrs_top
     - GDS, ECO stage
     - -99.20 (final report)
     - -795.45
     - met
     - 214 tracks
     - 0
     - not read
     - top_21.rst
   * - top_26
     - txrs_top
     - GDS, ECO stage
     - met (final report)
     - 0
     - met
     - 65 tracks
     - 0
     - not read
     - top_21.rst
   * - top_27
     - txrs_top
     - GDS, ECO stage
     - met (final report)
     - 0
     - met
     - 4 tracks
     - 0
     - not read
     - top_21.rst
   * - top_28
     - txrs_top
     - GDS, ECO stage
     - met (final report)
     - 0
     - met
     - 4 tracks
     - 0
     - 32.3% of the placeable area routed
     - top_21.rst
   * - lane_12
     - txrs_lane
     - whole sign-off, first release run (SIGNOFF PASS)
     - +15.6
     - 0
     - +9.2
     - 0
     - 0
     - 68.14% placed, 70.12% routed
     - top_29.rst
   * - top_29
     - txrs_top
     - whole sign-off, first release run (routing failed)
     - +21.2
     - 0
     - +4.1
     - 4 tracks
     - 0
     - 32.3% routed
     - top_29.rst
   * - top_30
     - txrs_top
     - GDS, ECO stage, sign-off routing check
     - met (final report)
     - 0
     - met
     - 1 track
     - 0
     - 32.6% routed
     - top_29.rst
   * - lane_13
     - txrs_lane
     - whole sign-off, release run (SIGNOFF PASS)
     - +15.6
     - 0
     - +9.2
     - 0
     - 0
     - 55,597 cells after synthesis, 70.12% routed
     - release.rst
   * - top_31
     - txrs_top
     - whole sign-off, release run (SIGNOFF PASS)
     - +28.6
     - 0
     - +2.2
     - 1 track
     - 0
     - 21,430 cells after synthesis, 32.6% of the placeable area routed
     - release.rst
   * - lane_14
     - txrs_lane
     - whole sign-off and release run of release 1.0 (SIGNOFF PASS both)
     - +15.6
     - 0
     - +9.2
     - 0
     - 0
     - 55,597 cells after synthesis, 70.12% routed
     - release_1_0.rst
   * - top_32
     - txrs_top
     - whole sign-off and release run of release 1.0, hand-off views read back
     - +28.6
     - 0
     - +2.2
     - 1 track
     - 0
     - 21,430 cells after synthesis, 32.6% of the placeable area routed
     - release_1_0.rst
   * - eco1_01 to eco1_10
     - txrs_top
     - ECO 1 trials on the routed top_32 database, to routing (take bits on placement estimates: -200.9 ps at first, +12.6 ps in eco1_09)
     - see record
     - see record
     - see record
     - no overflow added
     - 0
     - 57 copied cells, 94 added in the end
     - eco1.rst
   * - eco1_s1
     - txrs_top
     - sign-off of eco1_10 on the ECO configuration (frozen failed on the two swapped mux cells, then passed with them listed)
     - +27.2
     - 0
     - +2.2
     - 1 track (none added)
     - 0
     - 20,541 cells after synthesis of the patched RTL, 94 added, 32 removed, 2 resized
     - eco1.rst
   * - release 1.1
     - txrs_top
     - ECO 1 from a clean checkout at commit 3e96b14: sign-off and release run of the ECO's configuration (SIGNOFF PASS), hand-off of 1.1 read back but for the switch table
     - +27.2
     - 0
     - +2.2
     - 1 track (none added)
     - 0
     - 94 cells added, 32 removed, 2 resized, 0 moved, 203 nets rerouted
     - release_1_1.rst
   * - release 1.2
     - txrs_top
     - release 1.1's layout rebuilt byte for byte from a clean checkout at commit cd081e1: sign-off of every configuration (SIGNOFF PASS), release run of the ECO's configuration, hand-off of both releases read back with their switch tables (HANDOFF PASS), power and IR drop by mode
     - +27.2
     - 0
     - +2.2
     - 1 track
     - 0
     - no change to the layout
     - release_1_2.rst, power_1_2.rst
   * - eco2t1 to eco2t20
     - txrs_top
     - placement trials of ECO 2 on ECO 1's routed top: the clk_dac_a inverter, both clock gates moved or turned, the eight nets routed again, each timed with every flavour set; eco2t19 met SS and FF
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 0 cells added or removed, 2 or 3 moved
     - eco2.rst
   * - eco2_s1
     - txrs_top
     - sign-off of eco2t19 built by ``make eco2`` on the ECO 2 configuration, in the development build: 25 passed, and drc, lvs, power and ir passed when run again once the lane's GDS was in place; levels failed, because that build made no sign-off run of the lane
     - +27.2
     - 0
     - +2.2
     - 1 track (none added)
     - 0
     - 21,647 cells after synthesis of the RTL of both ECOs, 0 added, 0 removed, 2 resized, 3 moved, 8 nets rerouted
     - eco2.rst
   * - release 1.3
     - txrs_top
     - ECO 2 from a clean checkout at commit 431035a: sign-off of every configuration (SIGNOFF PASS, ECO 2's on its second run in the same build), release run of ECO 2's configuration, hand-off of the three releases read back, ECO 2's switch runs PASS at SS and FF with three seeds
     - +27.2
     - 0
     - +2.2
     - 1 track (none added)
     - 0
     - 0 cells added or removed, 2 resized, 3 moved, 8 nets rerouted
     - release_1_3.rst, eco2.rst
   * - g15_base
     - txrs_lane, txrs_top
     - speed grade g15, step 1: the released routed lane and ECO 2's routed top timed at the grade's constraints with no change (sign-off command, timing only)
     - -58.5 (lane), -46.8 (top)
     - -43,930 (lane), -3,694 (top)
     - +9.2 (lane), +2.2 (top)
     - as released
     - as released
     - as released
     - g15_closure.rst
   * - g15_lane_eco
     - txrs_lane
     - speed grade g15, step 2: the timing ECO on the routed lane (make g15-lane); sign-off command on timing, frozen and, in full, every check but the bench's
     - +9.5
     - 0
     - +8.6
     - not run (incremental)
     - 0
     - 4,442 buffers added, 14,282 resized, SLVT 27.4%
     - g15_closure.rst
   * - g15_top_eco
     - txrs_top
     - speed grade g15, step 2: the timing ECO on ECO 2's routed top with the grade's lane (make g15-top), after four settings runs; sign-off command PASS on slack in every mode and corner, the bench's resets run the only miss
     - met (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - not run (incremental)
     - 0
     - 992 buffers added, 1,038 resized, SLVT 11.7%
     - g15_closure.rst
   * - g15 reports
     - txrs_top
     - speed grade g15's own reports on its routed lane and ECO 2 top after the timing ECO, at the grade's constraints: flat timing and clock reports, switch runs with three seeds (SS MISS by 10 fs, FF PASS), scan flush and four-state, equivalence, cell and layout checks, power and IR drop by mode at zero delay (top VDD 2.01%, MISS); latency not run
     - -19.75 (flat)
     - -576.30 (flat)
     - +3.01 (flat, FF)
     - not judged
     - not run
     - 46,633 cells in the top, 32.8% of the placeable area
     - g15_reports.rst
   * - eco3 forms 1 to 4
     - txrs_top
     - ECO 3 on ECO 2's routed top with four forms of the crossing's second copy, each timed by the flow's extraction at the grade's constraints; the first also by the sign-off command on timing (PASS, release constraints, no scan on its new registers)
     - -128.73 to -91.33 (grade, class loop and build-out)
     - not judged
     - not judged
     - not run (incremental)
     - 0
     - 293 to 329 cells added
     - eco3.rst
   * - eco3_s1
     - txrs_top
     - sign-off of the kept form with scan on its new registers: FAIL on design (15 bench runs, at most 12) and electrical (five pins at 0.4945 ns slew behind an inverter of scan_mode)
     - met (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - not run (incremental)
     - 0
     - 317 cells added, 81 removed
     - eco3.rst
   * - eco3
     - txrs_top
     - ECO 3 as kept (make eco3, commit b681b97): test-port nets held to 60 um; SIGNOFF PASS txrs_top_eco3, 30 passed
     - +12.8 (sign-off), +1.87 (flat)
     - 0 (sign-off)
     - +2.6 (sign-off, FF), +3.18 (flat, FF)
     - not run (incremental)
     - 0
     - 505 cells added, 81 removed, SLVT 10.6%, 32.9% of the placeable area
     - eco3.rst
   * - g15_top_eco3
     - txrs_top
     - speed grade g15's timing ECO on ECO 3's routed top (make g15-top, without the rounds' slew and load repair), after four settings runs; SIGNOFF FAIL txrs_top_g15 on setup in the full mode at SS
     - -40.4 (sign-off)
     - -3,117 (sign-off)
     - +2.6 (sign-off, FF)
     - not run (incremental)
     - 0
     - 54 cells resized in the setup session, none in the hold session
     - g15_closure.rst
   * - eco3 placement trials
     - txrs_top
     - ECO 3 laid out again on ECO 2's routed top (flow/txrs_top/eco3.tcl): the new cells by the global placer; then new registers on leaf buffers of their own; then register outputs met on their buffer trees; timed by the flow's extraction at 1.35 GHz and at the grade's constraints
     - +13.5, +12.3, +14.1 (own); grade -60.5, -61.8, -60.0
     - 0 (own); grade -6,312, -6,163, -6,084
     - not judged
     - the ECO's route: one gcell edge over the adjusted capacity, then none (30 on the first layout)
     - 0
     - 319 cells from the plan
     - eco3.rst
   * - eco3 placed again
     - txrs_top
     - ECO 3 as kept (make eco3, commit 19d1116, final database 22716876050f145d); SIGNOFF PASS txrs_top_eco3, 30 passed
     - +24.0 (sign-off), +11.55 (flat)
     - 0 (sign-off)
     - +2.3 (sign-off, FF), +3.02 (flat, FF)
     - not run (incremental); fresh route of the placement: 250 tracks past 115% (296 first layout, 281 ECO 2)
     - 0
     - 330 cells added, 80 removed, SLVT 10.5%, 32.8% of the placeable area
     - eco3.rst
   * - g15_top_eco3 placed again
     - txrs_top
     - speed grade g15's timing ECO (make g15-top) on ECO 3 placed again, first with unchanged settings (the placement and own leaves alone gave -11.8 ps at sign-off on 2 endpoints; all three changes +3.1 ps, flat -27.39 ps), then with 25 ps more room on the scan outputs (+2.0 ps, flat -4.96 ps), kept with 10 ps (flow/g15/eco_full.sdc); SIGNOFF OPEN txrs_top_g15, 26 passed, open only on the listed resets miss
     - +3.3 (sign-off), -19.44 (flat)
     - 0 (sign-off), -21.31 (flat)
     - +2.9 (sign-off, FF), +3.31 (flat, FF)
     - not run (incremental)
     - 0
     - the hand-off's read-back -1.86 ps (flow's extraction)
     - g15_closure.rst
   * - signoff_clean
     - both levels, all seven configurations
     - make signoff from a clean checkout of commit da563ea: every layout rebuilt byte for byte (ECO 3 22716876050f145d); SIGNOFF PASS for the lane, the grade's lane, the 1.0 top, ECO 1, ECO 2 and ECO 3, SIGNOFF OPEN for the grade's top (listed resets miss)
     - +24.0 (ECO 3), +3.3 (grade's top), -19.44 (grade's top flat, listed)
     - 0 (sign-off)
     - +2.3 (ECO 3), +2.9 (grade's top)
     - not run (rebuilt)
     - 0
     - figures of runs/signoff.csv written again unchanged
     - signoff_clean.rst
