run,date,change,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc_markers,area_um2,figures_from,record,slvt_pct,std_leakage_mw,half_load_pct,std_full_mw,idle_pct,die_area_um2,util_start_pct,util_tree_pct
place_1,2026-12-22,entry register in the cull unit; floorplan as found,placement,-37.2,-178.1,-10.0,40,,17743,placement estimate,route_overflow.rst,,,,,,,,
place_2,2026-12-23,lane registers in 28 um regions,placement,-349.6,-71146.1,-9.6,612272,,,placement estimate,place_lane_columns.rst,,,,,,,,
place_3,2026-12-23,lane fan-in cones in 28 um regions,placement,-120.0,-1314.9,,24593,,,placement estimate,place_lane_columns.rst,,,,,,,,
place_4,2026-12-23,lane fan-in cones in 37 um regions,placement,-203.0,-4176.5,,12063,,,placement estimate,place_lane_columns.rst,,,,,,,,
route_1,2026-12-23,no regions,detailed route,9.0,0.0,10.0,95,1,18673,global route,route_overflow.rst,,,,,,,,
route_2,2026-12-23,record macros in the middle of the west edge,detailed route,13.4,0.0,10.0,458,0,,global route,route_overflow.rst,,,,,,,,
place_5,2026-12-23,density of 30% south of the record buffer,placement,-52.4,-690.3,,604,,,placement estimate,route_overflow.rst,,,,,,,,
route_3,2026-12-23,survivor macros apart; 15% of tracks kept back,detailed route,10.0,0.0,10.0,10,0,,global route,route_overflow.rst,,,,,,,,
route_4,2026-12-23,halo of 2.16 um on the pin sides,detailed route,22.4,0.0,10.0,8,2,,global route,route_overflow.rst,,,,,,,,
route_5,2026-12-23,10% of tracks kept back,detailed route,12.2,0.0,10.0,0,2,,global route,route_overflow.rst,,,,,,,,
final_1,2026-12-23,scan chains ordered by clock gate,GDS,22.6,0.0,6.8,0,2,18325,sign-off (whole),signoff_full_1.rst,,,,,,,,
final_2,2026-12-23,buffer names; signal wires from M2; views SDC,GDS,20.0,0.0,4.1,0,0,18388,sign-off (--only),route_test_enable.rst,,,,,,,,
final_3,2026-12-23,soft blockage at the record row's south-east corner,GDS,12.7,0.0,,1,0,,flow extraction,route_test_enable.rst,,,,,,,,
final_4,2026-12-23,case analysis lifted for the repairs after the tree,GDS,14.6,0.0,1.5,0,0,18301,sign-off (whole),signoff_full_2.rst,,,,,,,,
signoff_3,2026-12-23,unread inputs and crossings listed,sign-off,14.6,0.0,1.5,0,0,18174,sign-off (whole),signoff_full_3.rst,,,,,,,,
final_5,2026-12-23,outline fixed; scan_out gated; shift clocks in phase; wire estimate from extraction rules; ECO stage (old RTL),GDS,15.2,0.0,10.5,,,,sign-off (--only slack),closure.rst,,,,,,,,
final_6,2026-12-23,lane read path held; lane gate below the control gate; counter gates (commit 96c48c7),GDS,25.8,0.0,10.0,,0,,sign-off (whole; RTL changed during the run),closure.rst,,,,,,,,
final_7,2026-12-23,final_6 without the lane gate (trial),GDS,,,,,,,routed power only,closure.rst,,,,,,,,
final_8,2026-12-23,lane gates on the core clock; retire and replay data gates; port buffers (commit 3b1a20c),GDS,10.9,0.0,12.6,14,0,18416,sign-off (--only slack),closure.rst,,,,,,,,
signoff_4,2026-12-23,whole sign-off of final_8 with --record,sign-off,10.9,0.0,12.6,14,0,18416,sign-off (whole),signoff_full_4.rst,,,,,,,,
release_1_0,2026-12-23,make signoff from a clean clone of commit 236d66e,sign-off,10.9,0.0,12.6,14,0,18416,sign-off (whole) and make checks,release_1_0.rst,,,,,,,,
tool_hooks,2026-12-23,router's own commands moved into tool hooks; layout rebuilt from the floorplan,GDS,10.9,0.0,12.6,14,0,18416,release 1.0 (byte-identical DEF),tool_hooks.rst,,,,,,,,
eco_1,2026-12-23,ECO: ICGx1 gates after the SRAM clock buffers; repair on the routed database,ECO (stopped at repair),-107.4,-8420.7,-45.5,15,,,flow extraction after the gates,eco_1_1.rst,,,,,,,,
eco_2,2026-12-23,ECO: ICGx8DC SLVT gates after the SRAM clock buffers (gates routed only),ECO (gates routed),,,,,0,,router's timer against release 1.0,eco_1_1.rst,,,,,,,,
eco_3,2026-12-23,ECO: ICGx8DC SLVT gates with the SRAM clock buffers one tree level up (gates routed only),ECO (gates routed),,,,,0,,router's timer against release 1.0,eco_1_1.rst,,,,,,,,
eco_4,2026-12-23,ECO script as committed: gates; buffers one level up; repair (164 hold buffers; 40 resized); fill; GDS,GDS,10.9,0.0,12.6,14,0,18432,sign-off (whole),eco_1_1.rst,,,,,,,,
signoff_eco_1,2026-12-23,whole sign-off of eco_4 in the ECO configuration with --record,sign-off,10.9,0.0,12.6,14,0,18432,sign-off (whole),eco_1_1.rst,,,,,,,,
signoff_eco_2,2026-12-23,mutants and RTL checks of eco_4 again after the assertion fix (commit 052d24b) with --record,sign-off (mutants and rtl),,,,,,,sign-off (--only mutants rtl),eco_1_1.rst,,,,,,,,
release_1_1,2026-12-23,make signoff from a clean clone of commit ed44266 (release 1.0 and the ECO),sign-off,10.9,0.0,12.6,14,0,18432,sign-off (whole) of both configurations and make checks on the ECO,release_1_1.rst,,,,,,,,
spares_1,2026-12-23,release 1.2: 97 spare groups of 13 RVT cells in fill space of the routed release 1.1 layout; tie nets routed; fill again,GDS,10.9,0.0,12.6,,0,18568,sign-off (whole),spares_1.rst,,,,,,,,
signoff_spares_1,2026-12-23,whole sign-off of spares_1 in the spares configuration: 28 passed; frozen logic and clock_tree fail on the 97 tied spare flops; no record row yet,sign-off,10.9,0.0,12.6,,0,18568,sign-off (whole),spares_1.rst,,,,,,,,
signoff_spares_2,2026-12-23,--record with the checks that give the main figures (bench size placement routing power slack sdc exceptions constrained clocks goals),sign-off (figures),10.9,0.0,12.6,,,18568,sign-off (--only),spares_1.rst,,,,,,,,
metal_1,2026-12-23,release 1.2.1: nine spares rewired for the DEPTH_BIAS reset and ID; 26 nets routed again; no cell changed,GDS,10.8,0.0,12.6,,0,18568,sign-off (whole),metal_1.rst,,,,,,,,
metal_frozen_1,2026-12-23,frozen check of metal_1 with every layer held: M1 to M6 and V1 to V5 changed,sign-off (frozen),,,,,,,sign-off (--only frozen),metal_1.rst,,,,,,,,
metal_try,2026-12-23,metal_1 with the changed nets routed on M1 to M5 only; stopped after 18 minutes,ECO (stopped in detailed route),,,,,93387,,router,metal_1.rst,,,,,,,,
signoff_metal_1,2026-12-23,whole sign-off of metal_1 without --record; stopped after 23 checks had passed to run it again with --record,sign-off (stopped),10.8,0.0,12.6,,,18568,sign-off (partial),metal_1.rst,,,,,,,,
signoff_metal_2,2026-12-23,whole sign-off of metal_1 (rebuilt with eight threads: DEF equal) with --record,sign-off,10.8,0.0,12.6,,0,18568,sign-off (whole),metal_1.rst,,,,,,,,
release_1_2_1,2026-12-24,make signoff from a clean clone of commit 5bd47e5 (releases 1.0 to 1.2.1),sign-off,10.8,0.0,12.6,,0,18568,sign-off (whole) of releases 1.2 and 1.2.1 and make checks on 1.2.1,release_1_2_1.rst,9.26,0.642,59.3,23.364,11.6,,,
signoff_spares_3,2026-12-24,whole sign-off of spares_1 with the spare cells excepted by name from frozen logic and clock_tree: SIGNOFF PASS with 30 passed,sign-off,10.9,0.0,12.6,,0,18568,sign-off (whole),spares_2.rst,,,,,,,,
signoff_spares_lock,2026-12-24,"whole sign-off of spares_1 with the spare cells excepted, started before the grade limits were in the project: lock failed, 29 passed",sign-off (FAIL),10.9,0.0,12.6,,0,18568,sign-off (whole),spares_2.rst,,,,,,,,
grade_0,2026-12-24,"release 1.2.1 layout timed at 833 ps, grouped by register family; SLVT trial to 0 ps bought 404 cells for 15.0 uW and left -15.8 ps",timing,-54.9,-4854.7,,,,,"flow SPEF, SS",grade_0.rst,9.26,0.642,,,,,,
grade_1,2026-12-24,"1.2 GHz grade: metal RTL synthesized at 833 ps in RVT/LVT; SLVT bought after the tree (720 cells, 33.8 uW); no spares",GDS,8.6,0.0,11.1,1,0,18177,flow after routed repair,grade_1.rst,0.74,0.343,57.7,,,,,
grade_stock,2026-12-24,"grade_1 with stock SLVT in synthesis and repair, for comparison",GDS,6.4,0.0,12.6,14,0,18459,flow after routed repair; power routed netlist,grade_1.rst,12.26,0.766,58.9,25.605,10.3,,,
grade_2,2026-12-24,"grade_1 with release 1.2 spare scripts as last stage: 103 groups, 1339 spares",GDS,5.8,0.0,10.5,1,0,18607,flow after spares,grade_2.rst,0.74,,,,,,,
signoff_grade_slack_1,2026-12-24,"sign-off --only frozen,electrical,slack,clocks,sdc of grade_2: two slew misses on a delay cell net (335 ps, limit 320)",sign-off (FAIL),16.4,0.0,10.5,,,18607,sign-off (partial),grade_2.rst,,,,,,,,
grade_3a,2026-12-24,"grade_2 with a 10% slew margin passed to the routed repair; repair saw no miss, layout unchanged; not kept",GDS,5.8,0.0,10.5,1,0,18607,flow after spares,grade_2.rst,0.74,,,,,,,
grade_3,2026-12-24,"routed repair of the grade works to a 288 ps slew limit in its own session; 104 groups, 1352 spares",GDS,5.8,0.0,13.5,1,0,18607,flow after spares,grade_2.rst,0.74,0.345,57.7,23.574,8.7,,,
signoff_grade_slack_2,2026-12-24,"sign-off --only slack,electrical of grade_3",sign-off (partial),16.4,0.0,13.3,,,18607,sign-off (partial),grade_2.rst,,,,,,,,
grade_4,2026-12-24,grade_3 rebuilt after the SLVT purchase stops at the move that reaches its budget: DEF unchanged,GDS,5.8,0.0,13.5,1,0,18607,flow after spares,grade_2.rst,0.74,0.345,57.7,23.574,8.7,,,
signoff_grade_1,2026-12-24,whole sign-off of grade_3 with --record; make checks CHECK_VARIANT=grade passed,sign-off,16.4,0.0,13.3,,0,18607,sign-off (whole),grade_2.rst,0.74,0.345,57.7,23.574,8.7,,,
release_1_3,2026-12-24,make signoff from a clean clone of commit f54063f (releases 1.0 to 1.2.1 and the 1.2 GHz grade),sign-off,16.4,0.0,13.3,,0,18607,sign-off (whole) of release 1.2.1 and the grade and make checks on both,release_1_3.rst,0.74,0.345,57.7,23.574,8.7,,,
signoff_1_2,2026-12-24,"make signoff-1.2 on commit f54063f: views, whole sign-off and checks of release 1.2",sign-off,10.9,0.0,12.6,,0,18568,sign-off (whole) and make checks CHECK_VARIANT=spares,release_1_3.rst,,,,,,,,
lowpower_1,2026-12-24,release 1.4's first run: the grade's flow at 889 ps; misses 22.2 mW; a tree buffer behind each SRAM gate,GDS,14.8,0.0,14.0,3,0,,flow after spares; power routed netlist,lowpower_1.rst,,0.325,58.1,22.552,9.9,,,
lowpower_2,2026-12-24,"SRAM gates alone at their pins, macro late derate 1.5, BUFx4 tree roots, recovery before the purchase; worse: idle over 10%",GDS,18.0,0.0,11.4,,0,,flow after spares; power routed netlist,lowpower_1.rst,,0.359,57.9,23.026,10.7,,,
lowpower_3,2026-12-24,"BUFx16f roots again and a leaf slew aim of 60 ps for the tree (1,387 buffers): every power target met",GDS,15.0,0.0,11.4,,0,,flow after spares; power routed netlist,lowpower_1.rst,,0.296,57.3,22.125,9.4,,,
lp3b,2026-12-24,lowpower_3 without the recovery step (LOWPOWER_RECOVERY=off); same DEF as lowpower_4,GDS,15.0,0.0,11.4,3,0,18487,flow after spares,lowpower_1.rst,0.56,,,,,,,
lp3c,2026-12-24,comparison: lowpower_3 without the macro late derate; draws 0.11 mW more,GDS,6.6,0.0,13.9,,0,18634,flow after spares; power routed netlist,lowpower_1.rst,,0.345,58.5,22.238,9.6,,,
lp4,2026-12-24,recovery moved after the SLVT purchase: the repair took back every move; power not measured,GDS,15.0,0.0,11.4,,0,18487,flow after spares,lowpower_1.rst,,,,,,,,
lowpower_4,2026-12-24,lowpower_3 with the recovery step removed: DEF 681bbb3f; make checks CHECK_VARIANT=lowpower passed,GDS,15.0,0.0,11.4,3,0,18487,flow after spares; make checks,lowpower_1.rst,0.56,0.298,57.3,22.125,9.4,33043,52.0,57.9
lowpower_5,2026-12-24,lowpower_4 rebuilt after a layout-only edit of the settings file: same DEF,GDS,15.0,0.0,11.4,3,0,18487,flow after spares,lowpower_1.rst,0.56,0.298,57.3,22.125,9.4,33043,52.0,57.9
timed_metal_1,2026-12-24,"make check-power-timed on release 1.2.1, first 500 ns of workload and half, idle whole: timed 27.934 mW (zero-delay 23.341), half 58.0%, idle 9.7%; bench fails its 10 ps reset check, run does not count",simulation,,,,,,,timed simulation,timed_activity_1.rst,,,58.0,27.934,9.7,,,
timed_grade_1,2026-12-24,"the same on the grade: timed 27.247 mW (zero-delay 23.524), half 57.7%, idle 7.6%; does not count",simulation,,,,,,,timed simulation,timed_activity_1.rst,,,57.7,27.247,7.6,,,
timed_lowpower_1,2026-12-24,"make check-power-timed on release 1.4 (lowpower_4): timed 26.228 mW (zero-delay 22.085), half 57.1%, idle 7.9%; does not count",simulation,,,,,,,timed simulation,timed_activity_1.rst,,,57.1,26.228,7.9,,,
signoff_lowpower_1,2026-12-24,"whole sign-off of lowpower_4: 29 passed, record failed for want of rows",sign-off,32.6,0.0,11.2,,0,18487,sign-off (whole),lowpower_1.rst,0.56,0.298,57.3,22.125,9.4,33043,52.0,57.9
signoff_lowpower_record,2026-12-24,"--record runs of the checks that give figures (bench size design routing power slack exceptions goals, then placement, then constrained): 30 rows",sign-off (partial),32.6,0.0,11.2,,,18487,sign-off (partial),lowpower_1.rst,,,,,,,,
release_1_4,2026-12-24,"make signoff from a clean clone of commit b7b7779 (releases 1.0 to 1.3 with five DEF checksums, release 1.4, the grade)",sign-off,32.6,0.0,11.2,,0,18487,sign-off (whole) of release 1.4 and the grade and make checks on both,release_1_4.rst,0.56,0.298,57.3,22.125,9.4,33043,52.0,57.9
signoff_1_2_1,2026-12-24,"make signoff-1.2.1: views, whole sign-off and checks of release 1.2.1",sign-off,10.8,0.0,12.6,,0,18568,sign-off (whole) and make checks CHECK_VARIANT=metal,release_1_4.rst,9.26,0.642,59.3,23.364,11.6,,,
compact_1,2026-12-24,"release 1.4's flow in the 198.072 x 141.480 um die, placement density 0.60: DEF b9c92195; make check-power-routed CHECK_VARIANT=compact passed; tightest global-route area 121% over record macro 2's pin edge, 8.4% of the die above 100%",GDS,1.7,0.0,13.3,8,0,18375,flow after spares; make check-power-routed,compact_1.rst,0.4,0.324,56.6,22.061,8.1,28023,61.6,68.4
signoff_compact_1,2026-12-24,"whole sign-off of compact_1: 29 passed, record failed for want of rows",sign-off,18.1,0.0,13.3,,0,18375,sign-off (whole),compact_1.rst,0.4,0.324,56.6,22.061,8.1,28023,61.6,68.4
signoff_compact_record,2026-12-24,--record run of the checks that give figures (bench size design routing power slack exceptions goals placement constrained): 30 rows,sign-off (partial),18.1,0.0,13.3,,,18375,sign-off (partial),compact_1.rst,,,,,,28023,61.6,68.4
compact_rebuild,2026-12-24,"grade, release 1.4 and release 1.5 rebuilt after the SRAM gate's cell name moved into the settings: DEFs 73051303, 681bbb3f and b9c92195 unchanged",GDS,1.7,0.0,13.3,8,0,18375,flow after spares,compact_1.rst,,,,,,28023,61.6,68.4
timed_compact_1,2026-12-24,"make check-power-timed on release 1.5 (compact_1): timed 26.342 mW (zero-delay 22.013), half 56.2%, idle 6.8%; does not count",simulation,,,,,,,timed simulation,compact_1.rst,,,56.2,26.342,6.8,,,
release_1_5,2026-12-25,"make signoff from a clean clone of commit 4344b9e (releases 1.0 to 1.4 with six DEF checksums, release 1.5, release 1.4, the grade): 111 min 49 s, rc 0",sign-off,18.1,0.0,13.3,,0,18375,sign-off (whole) of releases 1.5 and 1.4 and the grade and make checks on the three,release_1_5.rst,0.4,0.324,56.6,22.061,8.1,28023,61.6,68.4
ci_1_5,2026-12-25,".ci/run (make ci) from a clean clone of commit 4344b9e with an empty HOME, three threads: 11 of 11 steps in 14 min 14 s",ci,,,,,,,ci,release_1_5.rst,,,,,,,,
wide_record_1,2026-12-25,"plan's floorplan: 16 um column with the wide macro's corner under M7 band 2, held row without its own clock gate; tightest area 115% at the corner",GDS,13.0,0.0,12.9,1,0,,flow after spares; global route,wide_record_1.rst,,,,,,28023,61.8,
signoff_wide_record_1,2026-12-25,"whole sign-off of wide_record_1: 29 passed, record failed for want of rows",sign-off,32.6,0.0,12.3,,0,,sign-off (whole),wide_record_1.rst,,,,,,28023,61.8,
wide_record_t2,2026-12-25,"24 um column, corner east of band 2, 12.2 um channel: 5 tracks overflow below the row",global route,30.0,,,5,,,flow at global route,wide_record_1.rst,,,,,,28023,,
wide_record_t3,2026-12-25,"12 um column, corner 1 um west of band 2: no overflow",GDS,13.9,,,0,0,,flow at global route,wide_record_1.rst,,,,,,28023,,
wide_record_2,2026-12-25,wide_record_t3 with the held row behind its own clock gate (review W-1): 162 input and skid flops over 60 um from their pins,GDS,9.7,,,2,0,,flow at global route,wide_record_1.rst,,,,,,28023,,
wide_record_t4,2026-12-25,"input register region, whose flops the scan swap dropped from the group",global route,7.0,,,0,,,flow at global route,wide_record_1.rst,,,,,,28023,,
wide_record_t5,2026-12-25,input register region with the wide macro in R180,global route,5.4,,,5,,,flow at global route,wide_record_1.rst,,,,,,28023,,
wide_record_t6,2026-12-25,"input and held-row regions, the scan swap keeping a flop's group: 5 M6 tracks overflow at the wide macro's west edge",global route,10.7,,,5,,,flow at global route,wide_record_1.rst,,,,,,28023,,
wide_record_t7,2026-12-25,"column as a 30% partial blockage: detailed placement stopped (DPL-0033, fixed cells under the blockage)",placement,,,,,,,flow log,wide_record_1.rst,,,,,,28023,,
wide_record_t8,2026-12-25,"wide_record_t6 with the column a soft blockage: no overflow, 3.1% of the die above 100%",global route,12.0,,,0,,,flow at global route,wide_record_1.rst,,,,,,28023,,
wide_record_3,2026-12-25,"wide_record_t8 as the release variant: DEF 9c77c6a1; make checks CHECK_VARIANT=wide_record passed (21.470 mW, 57.8%, 8.4%, 0.318 mW)",GDS,15.1,0.0,,0,0,18760,flow after spares; make checks,wide_record_1.rst,0.4,0.318,57.8,21.470,8.4,28023,61.8,69.0
signoff_wide_record_record,2026-12-25,--record run on wide_record_3 of the checks that give figures: 30 rows,sign-off (partial),21.5,0.0,10.9,,,,sign-off (partial),wide_record_1.rst,,,,,,28023,61.8,69.0
signoff_wide_record_3,2026-12-25,"whole sign-off of wide_record_3: 29 passed, crossings failed (chain 7's fabric part ended on u_snapshot_acknowledge_sync.stage1 in front of scan_lockup_7)",sign-off,21.5,0.0,10.9,,0,,sign-off (whole),wide_record_1.rst,,,,,,28023,61.8,69.0
wide_record_4,2026-12-25,wide_record_3 with chain 7's fabric part not ending on a synchronizer: DEF 3c2aaccb; make checks CHECK_VARIANT=wide_record passed,GDS,24.1,0.0,13.7,0,0,18760,flow after spares; make checks,wide_record_1.rst,0.5,0.292,57.8,21.401,8.4,28023,61.8,69.1
signoff_wide_record_4,2026-12-25,"whole sign-off of wide_record_4 with --record: SIGNOFF PASS, 29 passed, record wrote 30 rows",sign-off,32.6,0.0,13.2,,0,,sign-off (whole),wide_record_1.rst,0.5,0.292,57.8,21.401,8.4,28023,61.8,69.1
side_by_side_1,2026-12-25,"make side-by-side of releases 1.2.1 and 1.6: 14 runs, 974,652 core cycles, every port equal; selftest and 15 of 15 record-store mutants caught",simulation,,,,,,,side-by-side simulation,record_mutants_1.rst,,,,,,,,
wide_rebuild,2026-12-25,releases 1.0 to 1.5 rebuilt after the floorplan and scan-stitching changes of release 1.6: seven DEFs equal to the recorded ones,GDS,,,,,,,check-release-defs,wide_record_1.rst,,,,,,,,
timed_wide_record_3,2026-12-25,"make check-power-timed on release 1.6's wide_record_3: timed 25.303 mW (zero-delay 21.431), half 57.6%, idle 7.1%; does not count",simulation,,,,,,,timed simulation,wide_record_1.rst,,,57.6,25.303,7.1,,,
timed_wide_record_4,2026-12-25,"make check-power-timed on release 1.6 (wide_record_4): timed 25.602 mW (zero-delay 21.363), half 57.4%, idle 7.0%; does not count",simulation,,,,,,,timed simulation,wide_record_1.rst,,,57.4,25.602,7.0,,,
release_1_6,2026-12-25,"make signoff from a clean clone of commit d52852e (releases 1.0 to 1.5 with seven DEF checksums, release 1.6, release 1.5, the grade): 103 min 13 s, rc 0; DEF 3c2aaccb",sign-off,32.6,0.0,13.2,0,0,18760,sign-off (whole) of releases 1.6 and 1.5 and the grade and make checks on the three,release_1_6.rst,0.5,0.292,57.8,21.401,8.4,28023,61.8,69.1
ci_1_6,2026-12-25,".ci/run (make ci) from a clean clone of commit d52852e with an empty HOME, three threads: 13 of 13 steps in 10 min 53 s",ci,,,,,,,ci,release_1_6.rst,,,,,,,,
depth_bound_1,2026-12-25,"release 1.6.1: operation 9 against 1 + 2^-12 (Hi-Z depth as a lower bound), assertions off in test mode, release 1.6's flow and floorplan: DEF 9f442e5e; make checks CHECK_VARIANT=wide_record passed",GDS,17.4,0.0,10.9,0,0,18401,flow after spares; make checks,depth_bound_1.rst,0.4,0.307,56.7,21.857,8.8,28023,61.6,68.8
signoff_depth_bound_1,2026-12-25,"whole sign-off of depth_bound_1 with --record: SIGNOFF PASS, 29 passed, record wrote 30 rows; frozen against release 1.6's DEF",sign-off,30.0,0.0,10.9,,0,,sign-off (whole),depth_bound_1.rst,0.4,0.307,56.7,21.857,8.8,28023,61.6,68.8
ci_depth_bound_1,2026-12-25,"make ci from a clean clone, three threads, empty HOME: 7 of 8 steps in 10 min 40 s; check-quiet-lanes failed in the scan_entry test, which the check then left out",ci,,,,,,,ci,depth_bound_1.rst,,,,,,,,
release_1_6_1,2026-12-25,"make signoff from a clean clone of commit 2352463 (release 1.6 rebuilt from d52852e, DEF 3c2aaccb PASS; release 1.6.1 DEF 9f442e5e): SIGNOFF PASS, 30 passed, record 32/32; checks PASS; 36 min 57 s, rc 0",sign-off,30.0,0.0,10.9,0,0,18401,sign-off (whole) and make checks,release_1_6_1.rst,0.4,0.307,56.7,21.857,8.8,28023,61.6,68.8
ci_1_6_1,2026-12-25,".ci/run (make ci) from a clean clone of commit 2352463, HOME unset, three threads: 8 of 8 steps in 9 min 17 s",ci,,,,,,,ci,release_1_6_1.rst,,,,,,,,
selftest_depth_bound_1,2026-12-25,"make check-selftest on depth_bound_1 (delivered RTL and spare-cell layout as inputs): 10 of 10 checks failed on their corrupted input",checks,,,,,,,check-selftest,depth_bound_1.rst,,,,,,,,
widening_1,2026-12-25,"half-extent widening as a 32-bit add of the step 2^(E - 145) on the header bus, release 1.6's flow and floorplan",sign-off (slack and electrical only),11.3,0.0,10.2,0,,18727,"signoff --only slack,electrical; make check-power-routed FAIL (half, idle)",far_origin_1.rst,,0.326,59.3,22.157,10.9,28023,,
widening_2,2026-12-25,"step 2^(E - 146) as an increment of the magnitude bits, inputs gated to their header beat",sign-off (slack and electrical only),30.8,0.0,10.1,0,,18802,"signoff --only slack,electrical; make check-power-routed",far_origin_1.rst,,0.346,57.2,21.639,8.2,28023,,
widening_3,2026-12-25,"centre exponents held from beat 0, carries from a prefix AND; release 1.6.2 layout (DEF 0476a87e)",sign-off,17.6,0.0,11.6,0,0,18755,"sign-off (whole, --record) and make checks",far_origin_1.rst,0.9,0.336,57.1,21.646,9.0,28023,62.3,69.3
release_1_6_2,2026-12-25,"make signoff from a clean clone of commit aa3e564 (release 1.6 rebuilt from d52852e, DEF 3c2aaccb PASS; release 1.6.2 DEF 0476a87e): SIGNOFF PASS, 30 passed, record 32/32; checks PASS; 39 min 46 s, rc 0",sign-off,17.6,0.0,11.6,0,0,18755,sign-off (whole) and make checks,release_1_6_2.rst,0.9,0.336,57.1,21.646,9.0,28023,62.3,69.3
ci_1_6_2,2026-12-25,".ci/run (make ci) from a clean clone of commit aa3e564, HOME unset, three threads: 8 of 8 steps in 11 min 36 s (a second clone after the release run: 12 min 18 s)",ci,,,,,,,ci,release_1_6_2.rst,,,,,,,,
selftest_widening_3,2026-12-25,"make check-selftest on widening_3 (delivered RTL and spare-cell layout as inputs): 10 of 10 checks failed on their corrupted input",checks,,,,,,,check-selftest,release_1_6_2.rst,,,,,,,,
flush_1,2026-12-26,"half-extents stored positive and at least 2^-126, Hi-Z test skipped for zmin below 2^-100 (commit 25062b8); release 1.6's flow and floorplan",sign-off (slack and electrical only),22.9,0.0,10.2,,,,"signoff --only slack,electrical; make checks FAIL (power on leakage, spares at 21.01 um)",flush_1.rst,1.8,0.404,56.9,22.037,9.1,28023,,
flush_2,2026-12-26,"Hi-Z test also skipped for a zero qn (commit e173bd9)",sign-off (slack and electrical only),30.2,0.0,10.5,,,,"signoff --only slack,electrical; make checks FAIL (power on leakage)",flush_1.rst,1.3,0.352,57.3,21.376,8.9,28023,62.3,
flush_3,2026-12-26,"dont-use list set before the stock floorplan repair; release 1.6.3 layout (DEF d9d5ad1b)",sign-off,32.9,0.0,11.4,0,0,18773,"sign-off (whole, --record) and make checks",flush_1.rst,0.5,0.322,56.2,21.859,8.7,28023,62.3,69.4
probe_flush_1,2026-12-26,"random probe of the model after commit 25062b8: 5.6 million boxes, 1e-38 to 3e38; 5,521 culled in front of their texels, all with a zero qn",model,,,,,,,probe scripts outside the repository,flush_1.rst,,,,,,,,
probe_flush_2,2026-12-26,"random probe of the model at commit e173bd9, seeds 6001 to 6122: 5.1 million boxes, 1.41 million tested; none culled in front with s > 0 and Bs <= 0",model,,,,,,,probe scripts outside the repository,flush_1.rst,,,,,,,,
side_by_side_flush_3,2026-12-26,"make side-by-side of releases 1.2.1 and 1.6.3: 14 runs, 1,020,633 core cycles, no mismatch; make record-mutants 15 of 15",checks,,,,,,,make side-by-side,flush_1.rst,,,,,,,,
selftest_flush_3,2026-12-26,"make check-selftest on flush_3 (delivered RTL and spare-cell layout as inputs): 10 of 10 checks failed on their corrupted input",checks,,,,,,,check-selftest,flush_1.rst,,,,,,,,
release_1_6_3,2026-12-26,"make signoff from a clean clone of commit dc96f4e (release 1.6 rebuilt from d52852e, DEF 3c2aaccb PASS; release 1.6.3 DEF d9d5ad1b): SIGNOFF PASS, 30 passed, record 32/32; checks PASS; 44 min 32 s, rc 0",sign-off,32.9,0.0,11.4,0,0,18773,sign-off (whole) and make checks,release_1_6_3.rst,0.5,0.322,56.2,21.859,8.7,28023,62.3,69.4
ci_1_6_3,2026-12-26,".ci/run (make ci) from a clean clone of commit dc96f4e, HOME unset, three threads: 8 of 8 steps in 12 min 53 s",ci,,,,,,,ci,release_1_6_3.rst,,,,,,,,
