run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
power_grid,d2f5945-dirty,3_place,37.0,0,,1,,6080,61.2,first grid (M5 every 5.4 um and M8 every 10.8 um) on the netlist of 35633 cells; drop estimate 4.2%
route_trial,e51cfc2-dirty,5_2_route,,,,,,,,detailed routing stopped: 834 SRAM pins between M4 tracks (DRT-0073)
route_trial,e51cfc2-dirty,5_2_route,,,,,16,,,M4 spacing and shorts where stacked SRAMs abut
route_trial,e51cfc2-dirty,6_final,8.1,0,4.8,5,0,6813,65.4,chains by location; 6774 hold buffers; drop estimate 1.3%
route_trial,e51cfc2-dirty,6_final,2.3,0,6.8,5,0,6780,65.2,chains by clock net; 6404 hold buffers; drop estimate 1.4%
place_lanes3,40a6688-dirty,3_place,39.0,0,,10,,6057,61.2,final scripts on the netlist of 35664 cells; drop estimate 1.9%; overflow from a trial global route
place_lanes4,2df80b2-dirty,3_place,43.5,0,,5,,6432,61.0,four-lane netlist of 38463 cells synthesized in the layout's build folder; overflow from a trial global route
clock_tree_route,d78333b-dirty,6_final,15.6,0,9.5,0,0,6832,63.0,SRAM clock pins on register leaves; 2512 hold buffers; sign-off port skew 72.6 ps at SS
clock_tree_route,d78333b-dirty,6_final,27.3,0,9.4,3,0,6802,62.8,SRAM clock pins on buffers of their own; 2186 hold buffers; port skew 13.0 ps at SS
clock_tree_route,d78333b-dirty,signoff,35.2,0,5.5,,0,6744,62.8,whole sign-off of the second run; taps not in the cell area; IR drop 0.42%; structure crossings and record pending
signoff_final,a5f315d,6_final,35.2,0,5.5,0,0,6744,62.8,whole sign-off: SIGNOFF PASS in both modes at SS TT FF; own checks pass; layout rebuilt identically from a clean clone of ab57a00
signoff_outline,e31e185,signoff,35.2,0,5.5,,0,6744,62.8,whole sign-off with the outline goal: SIGNOFF PASS (29 checks); die area 18139 of at most 18140 um2
signoff_outline_release,e31e185,signoff,35.2,0,5.5,,0,6744,62.8,sign-off with --release: SIGNOFF PASS (29 checks); same figures as the whole run
drc_windows,e31e185,drc,,,,,0,,,twelve DRC samples (default and 11 seeds): all pass; 154 of 192 windows checked, 34 of the 38 left over the SRAMs
release_1_0,caf24e7,signoff,35.2,0,5.5,,0,6744,62.8,clean clone and empty build: make signoff SIGNOFF PASS (30 checks incl. rebuilt views and the fault) and own checks pass; --release SIGNOFF PASS; same DEF and netlist as e31e185
drc_windows_more,e31e185,drc,,,,,0,,,27 more DRC samples (39 with the earlier twelve): all pass; 189 of 192 windows checked; (8 2) (9 2) (0 15) never drawn in 201 samples
timing_power_analysis,e31e185,signoff,35.2,0,5.5,,,,,paths of the whole run: worst hold at FF is the scan input of chain 15 (no SRAM pin); flow hold within 0.7 ps of sign-off so the flow is kept; SRAMs 6.8 mW each (2.8 view + 4 limits)
eco_first,eb967e9,signoff,35.7,0,10.4,,0,6862,63.5,first ECO (timing on the router's own extraction): SIGNOFF PASS 31 checks; hold read 12.8 ps in the router and 10.4 ps at sign-off; replaced by the ECO on sign-off's parasitics
release_1_1,0c38944,signoff,35.8,0,12.2,,0,6862,63.5,ECO on release 1.0: SRAM clocks re-driven (-3.3 to +10.8 ps at SS); 1242 delay cells for hold (no end under 12 ps at FF); 430 spares; whole sign-off SIGNOFF PASS 31 checks; own checks pass
release_1_1_clone,06c96bf,signoff,35.8,0,12.2,,0,6862,63.5,clean clone and empty build: make signoff SIGNOFF PASS (32 checks) and own checks pass with the same DEF and netlist; --release SIGNOFF PASS (32); base configuration SIGNOFF PASS (30) at 0c38944
drc_windows_eco,0c38944,drc,,,,,0,,,28 DRC seed runs and the whole run's sample on the ECO layout: all pass; 179 of 192 windows checked; 13 not drawn (10 by seeds not run again; (8 2) (9 2) (0 15) never drawn)
top_join,40a8785,top_test,,,,,0,,,trial top of the views with the macro at (9.6 9.6): top M9 straps carried across the macro after pdngen; check_power_grid passes on VDD and VSS; 1002 of 1002 nets routed; bad inputs fail (straps moved 5.4 um: PSM-0069; y = 60 um: DRT-0073; LEF strap moved: GDS check)
top_join_pdngen,f3a47ef,top_test,,,,,0,,,trial top: the supply join made by pdngen alone (macro grid defined first, M8 ring under the top's last straps west of the block); check_power_grid passes on VDD and VSS; 1002 of 1002 nets routed; bad inputs fail
release_1_2_first,2849682,signoff,35.8,0,12.2,,0,6862,63.5,first whole sign-off of the release 1.2 layout: SIGNOFF FAIL on faults only (the crossings unit bench listed 0x02C as unmapped); fixed in 82bf316; 30 other checks passed
release_1_2,b62a5dd,signoff,35.8,0,12.2,,0,6862,63.5,metal-only ECO on release 1.1: REVISION on 32 spares; 0 cells added removed moved or resized; 66 nets rerouted; whole sign-off SIGNOFF PASS 31 checks (--record); own checks pass
release_1_2_clone,6fa7cb9,signoff,35.8,0,12.2,,0,6862,63.5,clean clone and empty build: make signoff in 54 min rebuilt the same three layouts and views; SIGNOFF PASS 32 checks and own checks pass; --release on the main build SIGNOFF PASS 32; CI passed in 680 s
drc_windows_rev,b62a5dd,drc,,,,,0,,,38 DRC seed runs and the whole run's sample on the release 1.2 layout: all pass; 189 of 192 windows checked; (8 2) (9 2) (0 15) never drawn
release_1_2_head_bench,aae075f,signoff,35.8,0,12.2,,0,6862,63.5,testbench takes REVISION from design.json (bench define KT_REVISION) and tb/ names no RTL file: whole sign-off of release 1.2 SIGNOFF PASS 32 checks in 43 min with the recorded figures; make rev-checks pass
power_breakdown,1bbdb81,power,,,,,,,,make power-breakdown on release 1.2 at TT: rows add up to the check's 49.874 mW; SRAM clock pins 16.14 mW at SRAM enable duty 0.0385; SRAM clock gating estimated to save 15.6 mW
release_1_2_head_power,8eb8bc4,signoff,35.8,0,12.2,,0,6862,63.5,whole sign-off of release 1.2 after the power breakdown's scripts and records: SIGNOFF PASS 32 checks in 42 min with the recorded figures; CI on a clean clone passed in 898 s
release_1_2_head_unit,3ee35fc,signoff,35.8,0,12.2,,0,6862,63.5,APB unit testbench takes KT_REVISION from design.json: whole sign-off of release 1.2 SIGNOFF PASS 32 checks in 45 min with the recorded figures; CI on a clean clone passed in 857 s
release_2_0_layout,91ca241,6_final,42.95,0,12.82,4,0,6895,63.7,"release 2.0 from the RTL: SRAM clocks on their own gates, 530 spares before routing, ECO stages for SRAM clock (-12.4 to +15.1 ps at SS) and hold (1303 cells); make eco-checks pass; global route ended at an overflow of 4 tracks, detailed route 0 violations"
release_2_0_whole,4242889,signoff,42.96,0,12.83,,0,6895,63.7,"first whole sign-off of release 2.0 in 52 min: 30 checks pass, record fails on release 1.0's recorded figures; power_mw 33.603 (goal at most 35), IR drop 0.26%"
power_breakdown_2_0,0c2155b,power,,,,,,,,"make power-breakdown on release 2.0 at TT: rows add up to the check's 33.603 mW; SRAM clock pins 0.62 mW (16.14 in release 1.2)"
release_2_0_record,c7cc09c,signoff,42.96,0,12.83,,,6895,63.7,"--only the checks that give the recorded figures with --record: release 2.0's 15 figures written to runs/signoff.csv; CI on a clean clone of ea1ed40 passed in 1192 s"
release_2_0_release,c7cc09c,signoff,42.96,0,12.83,,0,6895,63.7,"sign-off with the release bars: SIGNOFF PASS 31 checks in 52 min, record included; power_mw 33.603"
release_2_0_clone,c7cc09c,signoff,42.96,0,12.83,,0,6895,63.7,"clean clone make signoff in 73 min: same base and final DEF (63bb915c...) and views, whole run SIGNOFF PASS 31 checks with the recorded figures, make eco-checks pass"
release_2_0_drc,4242889,drc,,,,,0,,,"20 runs of --only drc --seed N on the release 2.0 layout, all pass; with the whole run's sample 167 of 192 windows checked, the 25 left over the SRAM band and the north-west corner"
compact_floorplan,e61f69f-dirty,2_3_tapcell,,,,,,,,"first floorplan of the derivative (die 112.570 x 145.693 um): the slice script stopped, no free column near x = 71.526 um for the 24 m2_q registers (R21-1)"
compact_place,e61f69f-dirty,3_place,59.4,0,,,,6428,67.6,"derivative with lane start 30 um, stage gap 2.0 um, row step 2 (files as in 01834d9): 1,784 scripted registers placed, floorplan check 34 of 34; density by region in runs/regions_2_1.csv"
compact_grt,e61f69f-dirty,5_1_grt,13.7,0,10.0,3,,,,"derivative after the tree and global routing: 3 tracks on 3 gcell edges before repair, 2 markers left (sorter), tightest area 107%"
compact_trial,e61f69f-dirty,eco,24.87,0,12.24,,0,,,"routed trial of the derivative with release 2.0's ECO stages: own checks pass but func SS setup (24.87 < 30 ps), worst from u_mass.step_q[2] on a late leaf"
compact_eco_setup,1acd9c0,eco,38.57,0,12.96,,0,6904,70.6,"derivative with setup in ECO stage 2 (36 ps aim, 2 rounds, 30 cells resized): every own check passes; final DEF 71fcc094..."
compact_whole,9222215,signoff,38.58,0,12.96,,0,6904,70.6,"whole sign-off of kecapi_trg_compact with --record: SIGNOFF PASS 30 checks in 39 min, record written; power 33.547 mW, die 16,401 um2, DRC 36 of 180 windows"
frozen_head_whole,9222215,signoff,42.96,0,12.83,,0,6895,63.7,"whole sign-off of kecapi_trg on release 2.0's layout rebuilt at HEAD (final DEF 63bb915c...): SIGNOFF PASS 31 checks in 42 min, release 2.0's figures"
compact_release,232c382,signoff,38.58,0,12.96,,0,6904,70.6,"sign-off of kecapi_trg_compact with the release bars: SIGNOFF PASS 31 checks in 47 min, lock and record included"
clone_2_1,e051c06,signoff,,,,,0,,,"clean clone, make -j2 signoff SIGNOFF_ARGS=--release in 73 min: both layouts to the same DEFs (63bb915c..., 71fcc094...) and views, SIGNOFF PASS 30 checks each (lock not applicable outside the work area), make eco-checks pass on both"
clone_probe,e051c06-dirty,3_place,,,,,,,,"in the clean clone, the derivative's stage gap set to 2.1 um: make -q layout-place 0 for release 2.0 and 1 for the derivative, which placed again in 68 s; release 2.0's DEFs untouched (R21-2)"
ci_2_1,e051c06,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 997 s, both layouts placed, proved equivalent and checked"
compact_drc,9222215,drc,,,,,0,,,"10 runs of --only drc --seed N on the derivative, all pass; with the whole and release runs 138 of 180 windows checked, the 42 left over the SRAM band, its halo and channel, and the north-west corner"
bxmatch_patch_frozen,83878f9,bxmatch_patch,425.5,0,-31.4,,0,,,"release 2.2 patch stage on release 2.0's final database: 24 spares wired, 0 cells added, removed, resized or moved, 0 router violations; new paths' setup at SS 425.5 ps; new flops' hold at FF -25.0 to -31.4 ps (OpenROAD, sign-off extraction)"
bxmatch_patch_compact,83878f9,bxmatch_patch,439.4,0,-20.2,,0,,,"release 2.2 patch stage on the derivative's final database: 24 spares wired, 0 cells added, removed, resized or moved, 0 router violations; new flops' hold at FF -6.6 to -20.2 ps"
bxmatch_hold_try1,0f95d61-dirty,bxmatch_hold,-315,,,,,,,"first hold stage (10 ps an element, SS deficit counted twice): 47 delay elements in front of the four new flops, setup at their inputs -315 ps; not kept"
bxmatch_hold_try2_frozen,374851e,signoff,42.99,0,12.83,,0,,,"hold stage measured in laypnr, any endpoint under 11 ps mended (request_addr[4]/SI): whole sign-off of kecapi_trg_bxmatch with --record, SIGNOFF PASS 31 checks (record of 76b9a9c)"
bxmatch_hold_try2_compact,374851e,signoff,38.53,0,10.01,,0,,,"hold stage measured in laypnr: whole sign-off of kecapi_trg_compact_bxmatch with --record, SIGNOFF PASS 31 checks with hold 10.01 ps at request_addr[2]/D, where laypnr read 12.30 and the own checks 9.23; replaced"
bxmatch_hold_kept,4655be3,bxmatch_hold,,,12.82,,0,,,"hold stage measured in OpenROAD with the own checks' loader: 19 spares on release 2.0's layout (worst FF hold 12.82 ps, SS 33.93) and 12 on the derivative (11.03 ps at request_addr[5]/D, SS 35.61), make bxmatch-checks pass on both; final DEFs 9e0fcc44... and 2c5b8457..."
signoff_2_2_main,8d639cb,signoff,42.99,0,12.83,,0,6895,63.7,"make -j2 signoff SIGNOFF_ARGS=--record in the work area from an empty build folder, 4237 s: base final DEFs 8c7986ee.../63bb915c... and edc35299.../71fcc094..., SIGNOFF PASS 30 checks each (record unchanged); release 2.2 DEFs 9e0fcc44... and 2c5b8457..., SIGNOFF PASS 31 checks each with the record written; own checks pass on all four"
signoff_2_2_compact,8d639cb,signoff,38.53,0,11.03,,0,6904,70.6,"the derivative's release 2.2 whole run in the same make signoff: SIGNOFF PASS 31 checks, power 33.561 mW, IR 0.27%, 0 router violations, 36 of 180 DRC windows; hold at FF 11.03 ps at request_addr[5]/D"
clone_2_2,8d639cb,signoff,,,,,0,,,"clean clone beside a copy of the lock, make -j2 signoff SIGNOFF_ARGS=--release in 4272 s: the same eight final DEFs and views, SIGNOFF PASS 31 checks for each base and 32 for each release 2.2 configuration (lock and record included), own checks pass on all four"
bxmatch_paths,3ea5858,bxmatch_paths,214.5,0,18.8,,,,,"make bxmatch-paths on both release 2.2 layouts: new paths' worst setup at SS 218.35 and 214.54 ps, worst hold at FF 18.77 and 19.26 ps (port to new flop); fails on release 2.0's DEF"
ci_2_2,f523061,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 724 s, the patched copy's bench (make bxmatch-bench) and both layouts included"
release_2_2_frozen,f523061,signoff,42.99,0,12.83,,0,6895,63.7,"signoff/kecapi_trg_bxmatch.toml with the release bars in the work area: SIGNOFF PASS 32 checks in 1606 s, lock, record (6374ad2) and frozen included"
release_2_2_compact,f523061,signoff,38.53,0,11.03,,0,6904,70.6,"signoff/kecapi_trg_compact_bxmatch.toml with the release bars in the work area: SIGNOFF PASS 32 checks in 1605 s, lock, record (6374ad2) and frozen included"
drc_2_2_frozen,f523061,drc,,,,,0,,,"16 runs of --only drc --seed N on release 2.2's layout of release 2.0, all pass; with the whole run 162 of 192 windows checked, every window with a used spare among them (drc_windows.py --spares)"
drc_2_2_compact,f523061,drc,,,,,0,,,"8 runs of --only drc --seed N on release 2.2's layout of the derivative, all pass; with the whole run 134 of 180 windows checked, every window with a used spare among them"
mutants_seed2,3525640,mutants,,,,,,,,"signoff/kecapi_trg_bxmatch.toml --only mutants --seed 2: pass (28 of 30, 18 of 20) with four survivors outside the ECO's logic (jet_present[6], buffer_mass[4] of pipe 2, apb_pready in the access term, request in the status snapshot); no better test yet"
base_head_2_2,216f9c1,signoff,42.96,0,12.83,,0,6895,63.7,"whole runs of signoff/kecapi_trg.toml and signoff/kecapi_trg_compact.toml at HEAD on the base layouts rebuilt to the released DEFs: SIGNOFF PASS 31 checks each (lock and record included) in 1723 and 1725 s"
signoff_lock50k,b6700ab,signoff,42.99,0,12.83,,0,6895,63.7,"make -j2 signoff SIGNOFF_ARGS=--record in the work area from an empty build folder with the locked planned size of 50,000 cells, 3759 s: all six final DEFs of releases 2.0 to 2.2 rebuilt to the released ones, SIGNOFF PASS 30/30/31/31 checks (record unchanged); size check 38245 (base) and 38357 (release 2.2) cells against 75000"
status_stages,8cbc76d,eco,,,,,0,,,"make status-final on both layouts: 3 spares each (NAND, INVx2, AO21; groups 10 and 21) and REVISION bit 0, 0 cells added/removed/resized/moved, 0 router violations; hold at FF at least 34.62 and 33.64 ps into the 33 changed flops, every endpoint above 11 ps, hold stage added nothing"
status_bench,8cbc76d,bench,,,,,,,,"make status-bench: bench 16 of 16 with test=status_reset, coverage 99.86/99.07%, mutants 28 of 30 and 20 of 20; new survivor kt_status_cdc.sv:98 ('!acknowledge' inverted in the copy term), then caught by the unit testbench's copy-edge check and planted as a fault"
signoff_2_3_frozen,8cbc76d,signoff,42.99,0,12.83,,0,6895,63.7,"signoff/kecapi_trg_status.toml --record in the work area, 1561 s: 30 passed, faults 17 of 18 (status_clear_core_reset_dropped_unit stopped at the copy-edge check, not at the expected message; the entry was changed in fc50e32); power 33.615 mW, frozen 0 changes with 2 cells counted removed"
signoff_2_3_compact,8cbc76d,signoff,38.53,0,11.03,,0,6904,70.6,"signoff/kecapi_trg_compact_status.toml --record in the work area, 1603 s: 30 passed, faults 17 of 18 on the same entry; power 33.561 mW; hold at FF 11.03 ps at request_addr[5]/D as in release 2.2"
ci_2_3,fc50e32,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 644 s, release 2.3's bench (make status-bench) and both layouts included"
drc_2_3_compact,8cbc76d,drc,,,,,0,,,"2 runs of --only drc --seed N on release 2.3's layout of the derivative, both pass; with the whole run, 14 of the 20 windows that hold a used spare checked, group 21's window (2,6) among them"
clone_2_3,fc50e32,signoff,42.99,0,12.83,,0,6895,63.7,"clean clone beside a copy of the lock, make -j2 signoff SIGNOFF_ARGS=--release in 3943 s: the same eight final DEFs (release 2.3 e9b1dd8f.../d28c54b9...) and views, SIGNOFF PASS 31 checks for each base and 32 for each release 2.3 configuration (lock, record, frozen, faults 19 of 19), own checks pass on all four"
refactor_2_3,b49dc5c,eco,,,,,0,,,"stages of releases 2.2 and 2.3 rebuilt in the work area with the shared procedures: the four final DEFs the same bytes as before, GDS equal but for date records"
ci_2_3_head,1bbdb06,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 548 s, release 2.3's bench and both layouts included"
faults_2_3_head,1bbdb06,faults,,,,,,,,"signoff/kecapi_trg_status.toml --only faults in the work area: 19 of 19 entries pass with the shared ECO procedures and unit defines"
mutants23_seed2,1bbdb06,mutants,,,,,,,,"signoff/kecapi_trg_status.toml --only mutants --seed 2: pass with release 2.2's four seed-2 survivors (jet_present[6], buffer_mass[4] of pipe 2, apb_pready in the access term, request in the status snapshot); the last is caught by the crossings' unit testbench (fault status_snapshot_in_request), the other three have no better test"
shortreset_first_try,,eco,,,,,0,,,"first version of release 2.4 (not committed): the configuration crossing's reset copy held through settling by a spare AO21; routed clean and passed 24 layout and logic checks, but scratch simulations showed the configuration after a core reset at up to 64.0 ns (48.0 before) and writes just after rst_n rises at up to 63.3 ns (44 ns rule), so it was dropped"
shortreset_stages,864a5b5,eco,,,,,0,,,"make shortreset-final on both layouts: 2 spare flops each (groups 10 and 5; 21 and 20) on pclk leaves, stitched into chain 15 (123 flops), REVISION 0x0204, 0 cells added/removed/resized/moved, 0 router violations; hold at FF at least 17.69 and 28.80 ps on the new endpoints, so the hold stage added nothing"
signoff_2_4_frozen,864a5b5,signoff,43.00,0,12.83,,0,6895,63.7,"signoff/kecapi_trg_shortreset.toml --record in the work area, 1651 s: SIGNOFF PASS, 31 checks, faults 21 of 21, mutants 28 of 30 and 20 of 20, power 33.615 mW, frozen 0 changes (cells_removed 3)"
signoff_2_4_compact,864a5b5,signoff,38.53,0,11.90,,0,6904,70.6,"signoff/kecapi_trg_compact_shortreset.toml --record in the work area, 1592 s: SIGNOFF PASS, 31 checks, faults 21 of 21, power 33.561 mW; hold at FF 11.90 ps at request_addr[5]"
drc_2_4,864a5b5,drc,,,,,0,,,"--only drc --seed 2 on release 2.0's layout and --seed 1 and 3 on the derivative's, all pass; with the whole runs every window of the two new flops checked, and 13 of 20 and 15 of 21 windows that hold a used spare"
ci_2_4,87ca4ad,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 676 s, release 2.4's bench (make shortreset-bench) and both layouts included"
clone_2_4,87ca4ad,signoff,43.00,0,12.83,,0,6895,63.7,"clean clone beside a copy of the lock, make -j2 signoff SIGNOFF_ARGS=--release in 4332 s: the same ten final DEFs (release 2.4 2f260e09.../1c98ba82...) and views, SIGNOFF PASS 31 checks for each base and 32 for each release 2.4 configuration (lock, record, frozen, faults 21 of 21), own checks pass on all four"
refactor_2_4,2297731,eco,,,,,0,,,"hold stages of releases 2.3 and 2.4 rebuilt in the work area with the shared hold_rounds procedure: the four final DEFs the same bytes as before (e9b1dd8f/2f260e09, d28c54b9/1c98ba82), committed views unchanged"
ci_2_4_head,4b2c297,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 687 s, with the shared hold procedure"
refactor_2_4b,139d63f,eco,,,,,0,,,"revision_clear beside revision_set in the shared spare procedures: stages of releases 2.2 to 2.4 rebuilt in the work area, the six final DEFs the same bytes as before, views unchanged"
ci_2_4_head2,0ce176a,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 696 s, with revision_clear among the shared procedures"
ci_2_4_comments,47463de,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 590 s, after the comment fixes of the release 2.4 configurations"
refactor_2_4c,b010785,eco,,,,,0,,,"revision_move shared by revision_set and revision_clear, flop_d_pins shared by the hold stages of releases 2.3 and 2.4: stages of releases 2.2 to 2.4 rebuilt in the work area on both layouts, the six final DEFs the same bytes as before; make shortreset-views on both layouts equal to the committed views"
ci_2_4_refactor,1e4db4e,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 587 s, with revision_move and flop_d_pins"
