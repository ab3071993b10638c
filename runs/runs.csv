run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
chien_trial,2026-12-20,head_group,1_2_yosys,,,,,,,"P = 4 5 6 8 16 from one RTL snapshot; logic_cells 37406 to 38488; P = 4 chosen (runs/cell_counts.rst)"
hg_clean_ci,2026-12-20,head_group,3_3_place_gp,-0.29,,,1.31,,,"make ci-place from an empty build/head_group in 5 min 49 s; wns is the placer's own estimate (GPL-0106); CI checks passed"
hg_place_a,2026-12-20,head_group,3_place,-0.339,-13.54,-4.05,,,,"RTL before the in-band reset edit; tns over all groups; hold before the tree is the west inputs' built-in delay"
hg_cts_a,2026-12-20,head_group,4_cts,0.001,0.00,-0.003,,,,"post-tree repair 131 s, 3355 hold buffers; worst path u_read_monitor.stopped to a syndrome clock gate"
hg_place_b,2026-12-20,head_group,3_place,-0.570,-103.76,-4.053,4.01,,1413753,"new head_group.sv; no setup repair in placement; worst path u_write_monitor.stopped to track 2 recorded[*] through buf_1 chains"
hg_place_c,2026-12-20,head_group,3_place,0.046,0.00,-4.050,4.01,,1413798,"setup repair after detailed placement (flow/common/post_place.tcl, 13 s, 3 buffers)"
hg_cts_c,2026-12-20,head_group,4_cts,0.025,0.00,0.005,,,1572545,"post-tree repair, 3090 hold buffers; insertion core 2.32 rd 1.20 wr 1.26 ns; views slow typ fast and LEF written"
verifier_place_d,2026-12-20,verifier,3_3_place_gp,0.209,0.00,-0.688,146.16,,9861868,"new partition views, scan_en bounded by the shift period, test pins re-planned; the placer's own estimate reads -8 ns"
verifier_place_d,2026-12-20,verifier,3_place,0.236,0.00,-0.687,,,9861982,"DPL-0036 gone: 42 cells moved from the partition column to the strips; hold before the tree"
verifier_place_e,2026-12-20,verifier,3_3_place_gp,0.240,0.00,-0.687,,,9861545,"routability mode off at the top: global placement 71 s instead of 209 s; crossing bounds read -0.17 ns here and meet after the setup repair"
verifier_place_e,2026-12-20,verifier,3_place,0.237,0.00,-0.687,,,9861694,"46 cells moved to the strips, 1 more after the setup repair; hold before the tree; area counts the four partitions and the SRAMs"
hg_route_d,2026-12-20,head_group,5_1_grt,-0.071,-0.31,-0.014,0,,1573264,"no repair at global route; adjustments 0.65 Metal2, 0.5 Metal3, 0.15 above; 132 antenna diodes; 4 min 6 s"
hg_route_d,2026-12-20,head_group,6_final,0.073,0.00,-0.061,0,0,1573350,"detailed route 25 min; 0 DRC, 0 antenna; fast-corner hold missed on 77 endpoints (TNS -1.24); one net over its capacitance limit; replaced by hg_route_e"
hg_route_e,2026-12-20,head_group,5_1_grt,0.071,0.00,0.077,0,,1579240,"repair at global route with a hold margin of 0.08 ns: 365 hold buffers and one resize; 134 antenna diodes; 8 min"
hg_route_e,2026-12-20,head_group,6_final,-0.001,0.00,-0.054,0,0,1579360,"detailed route 43 min; 0 DRC, 0 antenna (157 diodes); fast hold -0.054 on 21 endpoints (TNS -0.40, wr_data bits into u_write_fifo); views and LEF from this database"
verifier_cts_f,2026-12-20,verifier,4_cts,0.220,0.00,0.022,,,9885492,"own clock trunks to the partitions; flat core_clk skew 0.590 ns on placement parasitics; against the views of hg_route_e core_clk setup reads -0.360 (scan_in[2] to u_group0)"
verifier_route_f,2026-12-20,verifier,5_1_grt,,,,0,,,"Metal4 to TopMetal1 at adjustment 0 (22 overflows at 0.15); 1194 antenna diodes at the partitions' pins"
verifier_route_f,2026-12-20,verifier,5_2_route,,,,,1028,,"stopped after 7 iterations at about 1030 shorts and spacing errors over the lower log SRAM; not routed"
verifier_route_g,2026-12-20,verifier,5_1_grt,,,,2192,,,"Metal4 and TopMetal1 kept off the log SRAMs: global routing failed (GRT-0116); the keep-out was taken out again"
verifier_floorplan_g,2026-12-20,verifier,5_1_grt,-0.61,-8.49,-0.52,0,,,"log SRAMs face each other across a 110 um channel (lower one mirrored); Metal4 to TopMetal1 at adjustment 0; worst setup on the AHB address to register file read data bound; core_clk +0.01"
verifier_floorplan_g,2026-12-20,verifier,5_2_route,,,,,1423,,"stopped in the 10th iteration at 1423 markers, 1427 of 1468 over the lower log SRAM at the 5th; 49 SRAM nets still reach cells below it; not routed"
verifier_route_r,2026-12-20,verifier,5_1_grt,0.06,,,0,,,"log SRAMs turned by R270, pins west, stacked at the east edge above the east pins; repair at global route (7 setup endpoints, 10 hold buffers); earlier partition views"
verifier_route_r,2026-12-20,verifier,5_2_route,,,,,0,,"0 violations after 46 iterations (29 min 46 s, 6 threads); stopped in the second antenna round to rebuild on the new partition views"
hg_route_3,2026-12-20,head_group,5_1_grt,0.24,0,,0,,,"make final-head_group NUM_CORES=8 from synthesis on the current RTL; 3512 hold buffers after the tree, 243 at global route"
hg_route_3,2026-12-20,head_group,6_final,0.17,0,,,0,,"flow's extraction; detailed route 12512 to 0 in 4 iterations, 29 min; 50 min from synthesis"
hg_signoff_3,2026-12-21,head_group,signoff,-0.293,,-0.048,,0,,"whole run, 72 min: 25 checks pass incl. DRC, LVS, gatesim, mutants, coverage; setup on the flush to 72 clock-gate enables, hold at SRAM A_DIN (fast)"
hg_eco_3,2026-12-21,head_group,eco,0.050,0,0.050,,0,,"make eco-head_group on hg_signoff_3's parasitics: 1 buffer for capacitance, 3 upsized, 465 hold buffers; 943 nets routed again"
verifier_route_h,2026-12-21,verifier,6_final,-0.39,-0.80,,0,0,,"make final-verifier NUM_CORES=8 on the partition's third-route views; detailed route 0 after 16 iterations and three antenna rounds, 47 min 42 s"
verifier_pre,2026-12-21,verifier,signoff,-1.062,-13.01,-0.102,,,,"sign-off without DRC and the bench group: setup on the AHB address to register file read data bound, hold at the log SRAMs' A_ADDR, slew and capacitance"
verifier_eco_h,2026-12-21,verifier,eco,0.143,0,0.054,,0,,"make eco-verifier on verifier_pre's parasitics: 10 buffers for slew and capacitance, 22 upsized, 21 hold buffers; 146 nets routed again"
hg_signoff_4,2026-12-21,head_group,signoff,0.039,,0.035,,0,,"SIGNOFF PASS head_group: 28 passed, 85 min with DRC extra rules; power 39.29 mW, IR 0.0875%; recorded in runs/signoff.csv"
verifier_eco2_h,2026-12-21,verifier,eco2,0.313,0,0.055,,0,,"second ECO round on verifier_eco_h and its sign-off parasitics: 35 cells free, 77 nets routed again"
verifier_signoff_1,2026-12-21,verifier,signoff,0.132,,0.049,,,,"SIGNOFF FAIL: 26 pass; electrical (two SRAM A_DIN slews 0.680 and 0.654 ns against 0.595); drc killed at 16 GB (exit -9); lvs and levels judged before hg_signoff_4 ended"
verifier_lvs,2026-12-21,verifier,signoff,,,,,,,"--only lvs,levels after hg_signoff_4: both pass"
flat_3,2026-12-21,both,flat,-0.081,-1.297,0.016,,,,"make flat-timing: slow setup -0.081 ns on 28 endpoints inside the partitions, hold +0.133; fast passes (hold +0.016); recovery and removal met on 35 reset sources"
clock_3,2026-12-21,both,clock,,,,,,,"make clock-tree: core_clk 2.809 to 3.311 ns (skew 0.502), wr_clk 0.131, rd_clk 0.113, hclk 0.012; pass"
verifier_drc,2026-12-21,verifier,signoff,,,,,0,,"--only drc on the eco2 top, alone on the machine: the kit's deck finds nothing (23 min, the front-end deck under 2 GB); the partitions and SRAMs are black boxes, checked at their own level; fails only on the pending row that it clears"
flat_4,2026-12-21,both,flat,0.077,0,0.049,,,,"make flat-timing with the flow platform's Liberty (as the flow and sign-off read it) on hg_signoff_4 and verifier_signoff_1: slow setup +0.077, slow hold +0.172, fast hold +0.049; recovery +2.628 and +6.029, removal +0.459 and +0.141 ns; pass"
verifier_eco3_h,2026-12-21,verifier,eco3,,,,,0,,"third ECO round, edit only: 15 SRAM inputs over 0.45 ns on sign-off's wires of verifier_signoff_1 buffered (A_DIN[13] at 0.680 and A_DIN[16] at 0.654 ns among them); 30 nets routed again, 0 violations, 0 antenna violations"
verifier_eco3t,2026-12-21,verifier,signoff,0.132,,0.034,,,,"--only timing on verifier_eco3_h: slack, electrical, clocks, sdc, constrained, exceptions, corners and parasitics pass; no slew over a limit"
antenna_hg_1,2026-12-21,head_group,antenna,,,,,10,,"make antenna on the signed-off partition's GDS (hg_signoff_4's): 10 markers, all one gate inside an SRAM at cumulative ratio 231.8 (Metal3 180.0), counted at Metal3 to TopMetal2; fail; 15 min on 4 threads"
antenna_verifier_1,2026-12-21,verifier,antenna,,,,,42,,"make antenna on verifier_eco3_h's GDS: 42 markers on 5 gates (ratios 273.0, 231.8, 222.0, 208.9, 206.3): u_group3's scan_in[0] delay cell, the partition's SRAM gate, three log-SRAM gates; fail; 35 min on 4 threads"
antenna_selftest_1,2026-12-21,none,antenna,,,,,7,,"make antenna-self-test: a drawn gate on 100 um2 of Metal1 gives 7 markers without a diode and none with a 1 um2 n+ diode on the wire; pass"
make_signoff_1,2026-12-21,both,signoff,,,,,,,"make signoff NUM_CORES=8 on a clean clone of c614a3a (fb009d8 and 5fa66cf, checks and records only, pulled at 05:05): both levels from synthesis to GDS, ECOs, both whole sign-off runs and every project check; runs/make_signoff_1.rst"
hg_signoff_5,2026-12-21,head_group,signoff,0.039,,0.035,,0,,"SIGNOFF PASS head_group in make_signoff_1: 30 passed (DRC with extra rules 4016 s); hg_signoff_4's figures to the last digit"
verifier_eco_c,2026-12-21,verifier,eco,0.273,0,0.053,,0,,"make_signoff_1, first top ECO round: from -0.801 ns setup and -0.096 ns fast hold; 140 cells free, 298 nets routed again"
verifier_eco2_c,2026-12-21,verifier,eco2,0.309,0,0.059,,0,,"make_signoff_1, second round: 25 cells free, 41 nets routed again"
verifier_eco3_c,2026-12-21,verifier,eco3,0.312,0,0.028,,0,,"make_signoff_1, third round (edit only): 11 SRAM inputs over 0.45 ns buffered, 17 cells free, 22 nets; hold is the ECO's estimate before the new nets are routed"
verifier_signoff_2,2026-12-21,verifier,signoff,0.313,,0.048,,0,,"make_signoff_1, top whole run: 30 passed, failed record only (power 182.88 mW with the partitions against 25.72 recorded; setup 0.313 against 0.132); IR 0.141%"
verifier_record,2026-12-21,verifier,signoff,0.313,,0.048,,,,"--only power,slack --record on make_signoff_1's top: power_mw 182.885, setup 0.312705, hold 0.048354 written to runs/signoff.csv"
antenna_verifier_2,2026-12-21,verifier,antenna,,,,,34,,"make antenna in make_signoff_1: 34 markers on 4 gates (231.8 in the partition's SRAM, 219.4 and 211.1 in the lower log SRAM, 200.3 in the east strip); fail"
views_1,2026-12-21,verifier,views,0.313,,0.048,,,,"make -j4 views on make_signoff_1's build in 101 s: 24 files, 421,387,873 bytes; each hand-off SDC read back in sta gives the sign-off constraints' worst setup and hold in both modes at all three corners (largest difference 0.000 ps); GDS check pass"
hold_buffers_1,2026-12-21,head_group,hold,,,,,,,"scripts/hold_buffers.py on make_signoff_1's routed partition: 4220 hold buffers (6.93% of 995084 um2): west inputs 2136, scan data 1082, reg-to-reg 677, SRAM inputs 300, other inputs 25"
utilization_band_1,2026-12-21,head_group,utilization,,,,,,,"make utilization with the band 53-55% on make_signoff_1's partition: 59.05%; fail, as it must"
hg_s4,2026-12-21,head_group,5_1_grt,,0,,0,,1414876,"new outline 2400.00 x 1050.84 um, make grt-head_group NUM_CORES=8: placement setup +0.403 ns, hold before the tree -2.056 ns; 2349 hold buffers after the tree, 56 at global route; antenna repair leaves 0; runs/floorplan_2.rst"
verifier_s4,2026-12-21,verifier,5_1_grt,0.030,0,0.051,0,,,"new outline 2827.68 x 4278.96 um on the partition's 4_cts views: core_clk +0.196 ns, 47 partition diodes; runs/floorplan_2.rst"
floorplan_top_1,2026-12-21,verifier,3_place,,,,,,,"make check-floorplan-verifier: pass on verifier_s4's placed database, fail on a copy with rd_data1[5] moved 2 um"
verifier_bench_1,2026-12-21,verifier,bench,,,,,,,"signoff run signoff/verifier.toml --only design,bench on the RTL: 11 of 11 runs pass; the 35 stop cases of stop_rd, stop_wr and stop_all pass, bench_resume_cycles_max 0 against 64; rtl_simulation_s 31.8; doc/stop_restart_cases.rst"
stop_fault_1,2026-12-21,verifier,bench,,,,,,,"stop runs on a scratch copy (not committed) whose partitions ignore both streams until the clock monitor has seen twelve edges after a restart: all three BENCH FAIL, resume_cycles_max 76 (stop_rd), 76 (stop_wr), 66 (stop_all) against 64"
reset_fault_1,2026-12-21,verifier,bench,,,,,,,"resets and ahb runs on scratch copies (not committed) with planted faults: OKAY to an access in core reset, entries flagged in_reset taken, hreadyout low in hresetn; each fails (BENCH FAIL) on the check written for it"
verifier_bench_2,2026-12-21,verifier,bench,,,,,,,"signoff run signoff/verifier.toml --only design,bench with the reset checks: 11 of 11 runs pass; bench_resume_cycles_max 0; rtl_simulation_s 30.9"
verifier_bench_3,2026-12-21,verifier,bench,,,,,,,"signoff run signoff/verifier.toml --only design,bench with the decoder-queue order check and seven-pair distance: 11 of 11 runs pass, 35 stop cases pass, bench_resume_cycles_max 0; 2,112 us simulated, rtl_simulation_s 37.9 on a loaded machine; doc/stop_restart_cases.rst"
mutants_hg_1,2026-12-21,head_group,mutants,,,,,,,"signoff run signoff/head_group.toml --only mutants on the bench as the stop-restart work began: 29 of 30, 15 of 20; survivors 12; 91, 94, 97, 99, 103"
mutants_top_1,2026-12-21,verifier,mutants,,,,,,,"signoff run signoff/verifier.toml --only mutants on 3d1ee7f: 29 of 30, 17 of 20; survivors 24; 90, 97, 98"
mutants_hg_2,2026-12-21,head_group,mutants,,,,,,,"--only mutants on b82c03b: 29 of 30, 16 of 20; survivors 12; 91, 97, 99, 103 (94 caught by stop_rd)"
mutants_hg_3,2026-12-21,head_group,mutants,,,,,,,"--only mutants with the decoder-queue order check and seven-pair distance: 29 of 30, 18 of 20; survivors 12; 97, 103, none of them visible at the ports (doc/mutants.rst)"
mutants_top_3,2026-12-21,verifier,mutants,,,,,,,"--only mutants with the decoder-queue order check and seven-pair distance: 29 of 30, 18 of 20; survivors 24; 90, 97 (98 caught by distance); 97 still needs a test (doc/mutants.rst)"
hold_buffers_2,2026-12-21,head_group,hold,,,,,,979711,"make hold-buffers on make_signoff_2's routed partition before its ECO: 2806 hold buffers (4.68%): west inputs 1162, reg-to-reg 773, scan data 539, SRAM inputs 296, other 36"
hold_buffers_3,2026-12-21,head_group,hold,,,,,,985074,"make hold-buffers on make_signoff_2's partition after its ECO: 3133 (5.19%): west inputs 1174, reg-to-reg 825, scan data 798, SRAM inputs 296, other 40"
utilization_2,2026-12-21,head_group,utilization,,,,,,985074,"make utilization on make_signoff_2's partition after its ECO: 54.03% of 1,823,107 um2 placeable (band 53-55%); pass; 53.74% before the ECO"
kit_lib_hg_1,2026-12-21,head_group,signoff,0.06,0,,,,,"make_signoff_2's partition after its ECO, alone in sta with sign-off's slow SPEF and func constraints: worst core_clk setup +0.06 ns with the kit's standard-cell Liberty 0.1.4 and +0.18 ns with the platform's 0.1.3 (u_replay_reader/u_output.out_data[6]); no negative slack in either"
gatesim_hg_2,2026-12-21,head_group,gatesim,,,,,,,"signoff run signoff/head_group.toml --only gatesim with the stop-restart bench on make_signoff_2's partition (synthesized and final netlists inside the top's RTL): 22 of 22 runs pass, 280 CASE lines pass, FIGURE resume_cycles_max 0 in all 24 stop runs"
make_signoff_2,2026-12-21,both,signoff,,,,,,,"make signoff NUM_CORES=8 on a clean clone of da1e690 (restarted from the partition's detailed placement after two fixes): partition routed, ECO, views and sign-off (clocks failed on one pin at 152.81 ps, DRC still running at 16:10); top routed clean and in its ECO rounds when recorded; runs/make_signoff_2.rst"
hg_eco_2,2026-12-21,head_group,eco,0.183,0,0.042,,0,,"make_signoff_2 partition ECO on sign-off's parasitics: from -0.336 ns setup and -0.052 ns fast hold; 337 cells free, 672 nets routed again"
hg_eco_clk_1,2026-12-21,head_group,eco,0.260,0,0.050,,0,985263,"variant ecoclk on make_signoff_2's routed partition with flow/common/eco_clock_pins.tcl: 8 clock pins over 500 um buffered, then the usual repairs; 345 cells free, 687 nets routed again; utilization 54.04%"
hg_record_1,2026-12-21,head_group,signoff,0.180,,0.040,,,985260,"signoff --only design,bench,size,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions,goals,record --record -D partition=ecoclk: all pass, clocks 22 of 22; 17 figures written to runs/signoff.csv (power 42.97 mW)"
verifier_route_s,2026-12-21,verifier,6_final,-0.68,-1.09,,0,0,,"make_signoff_2 top on the partition's eco views: 1196 partition diodes, global route no overflow (setup +0.06 ns), detailed route 0 violations in 75 min, one antenna net left; flow's report before the ECO rounds"
verifier_bench_4,2026-12-21,verifier,bench,,,,,,,"signoff run signoff/verifier.toml --only lock,design,bench with the slot_reuse run: 12 of 12 runs pass, bench_resume_cycles_max 0; 2,291 us simulated, rtl_simulation_s 38.1 on a loaded machine; slot_reuse holds the replay link for 681 cycles in all"
mutants_top_4,2026-12-21,verifier,mutants,,,,,,,"--only mutants with the slot_reuse run: 29 of 30, 19 of 20; survivors 24; 90 (97 caught by slot_reuse), none of them visible at the ports (doc/mutants.rst)"
mutants_hg_4,2026-12-21,head_group,mutants,,,,,,,"--only lock,design,bench,mutants with slot_reuse in the partition's run list (12 runs): bench 12 of 12 pass; mutants 29 of 30, 18 of 20; survivors 12; 97; 103 as in mutants_hg_3"
hg_eco_3,2026-12-21,head_group,eco,0.260,0,0.050,,0,985263,"make_signoff_3 partition ECO with the clock-pin edit on make_signoff_2's routed partition: 8 clock buffers; slow setup -0.336 to +0.260 ns, fast hold -0.052 to +0.050 ns; 345 cells free, 687 nets routed again; equal to hg_eco_clk_1"
hg_signoff_6,2026-12-21,head_group,signoff,0.180,,0.040,,0,985263,"make_signoff_3 partition sign-off: SIGNOFF PASS head_group, 30 passed; clocks 22 of 22, record 19 of 19, 42.97 mW, IR 0.091%, drc 10,222 s with the kit's extra rules"
verifier_route_3,2026-12-21,verifier,6_final,-0.191,-0.457,0.009,0,0,,"make_signoff_3 top redone from its synthesized database on the partition's new views: global route no overflow (+0.009 ns), detailed route 0 violations and 0 antenna nets in 73 min; flow's report before the ECO rounds"
verifier_eco_3,2026-12-21,verifier,eco,0.294,0,0.051,,0,,"make_signoff_3 first top round: slow setup -0.888 to +0.294 ns, fast hold -0.062 to +0.051 ns; 102 cells free, 195 nets routed again"
verifier_eco2_3,2026-12-21,verifier,eco2,0.329,0,0.051,,0,,"make_signoff_3 second top round: +0.184 to +0.329 ns; 35 cells free, 65 nets routed again"
verifier_signoff_3,2026-12-21,verifier,signoff,,,,,,,"make_signoff_3 top sign-off on eco3 before the long-net edit, stopped: 24 checks passed, electrical failed (wire7429/A 2.516 ns against 2.507 at slow); drc, lvs, mutants unfinished"
verifier_record_2,2026-12-21,verifier,signoff,0.246,,0.044,,,279750,"--only figure checks --record on the same eco3: electrical failed as above, the rest passed; 20 figures written, superseded by verifier_record_3"
eco3t_trial,2026-12-21,verifier,eco3t,0.215,0,0.045,,0,,"trial of flow/verifier/eco_slew_edits.tcl on the eco2 top: 13 SRAM inputs buffered as before and 5 nets over 1.9 ns given a sg13g2_buf_4 (2 drivers swapped, 3 buffers beside gates); 24 cells free, 36 nets, 0 violations"
antenna_verifier_3,2026-12-21,verifier,antenna,,,,,,,"make antenna on eco3 before the long-net edit: 3 gates over 200 in the strict reading, 200.10 in the east strip and 200.85 and 201.67 inside the partition (each counted on Metal4 and above); first layout 231.8, 219.4, 211.1, 200.3 and 273.0"
verifier_record_3,2026-12-21,verifier,signoff,0.210,,0.044,,,279804,"--only design,bench,size,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions,goals,record --record on make_signoff_3's eco3 with the long-net edit: all pass (electrical 19 of 19); 20 top figures written to runs/signoff.csv (196.38 mW, die 12.10 mm2, aspect 0.661)"
verifier_whole,2026-12-21,verifier,signoff,0.210,,0.044,,0,279804,"whole top sign-off on make_signoff_3's build from a checkout of 245883b, which holds the recorded top figures: SIGNOFF PASS verifier, 31 passed (drc, lvs, gatesim, mutants, levels, record 22 of 22 among them)"
verifier_signoff_4,2026-12-21,verifier,signoff,0.210,,0.044,,0,279804,"make_signoff_3 top sign-off after the long-net edit: 30 passed, record failed (the clone's runs/signoff.csv held the first layout's top figures); IR 0.137%, 196.38 mW"
views_2,2026-12-21,verifier,views,,,,,,,"make -j4 views on make_signoff_3: 24 files, GDS check and SDC read-back pass (0.000 ps), 4 min 29 s"
antenna_verifier_4,2026-12-21,verifier,antenna,,,,,,,"make antenna on make_signoff_3's final top (eco3 with the long-net edit), 21:25 to 22:18: FAIL, the same three gates as antenna_verifier_3 (200.10, 200.85, 201.67), 24 markers over Metal4 to TopMetal2"
hold_buffers_4,2026-12-21,head_group,hold,,,,,,985263,"make hold-buffers on make_signoff_3's partition after its ECO with the clock-pin edit (the database that hg_signoff_6 signed off): 3133 (5.19%), the same counts by cause as hold_buffers_3"
hg_signoff_7,2026-12-21,head_group,signoff,0.180,,0.040,,0,985263,"make_signoff_4, clean checkout of e5181b6 on make_signoff_3's build (no flow stage redone), 22:44 to 01:24: SIGNOFF PASS head_group, 30 passed; 42.97 mW, IR 0.091%, drc with the extra rules 9614 s; rtl_simulation_s 40.8"
verifier_signoff_5,2026-12-22,verifier,signoff,0.210,,0.044,,0,279804,"make_signoff_4 top sign-off, 01:24 to 02:26: SIGNOFF PASS verifier, 31 passed (record 22 of 22, levels, goals 5 of 5); 196.38 mW, IR 0.137%, 12.10 mm2, aspect 0.661; rtl_simulation_s 43.1"
release_hg_1,2026-12-22,head_group,release,0.180,,0.040,,0,985263,"make release-head_group (signoff run --release) on make_signoff_4's build, 01:25 to 02:08: SIGNOFF PASS head_group, 30 passed; drc without the extra rules 2606 s"
release_verifier_1,2026-12-22,verifier,release,0.210,,0.044,,0,279804,"make release-verifier (signoff run --release) on make_signoff_4's build beside verifier_signoff_5, 01:25 to 02:26: SIGNOFF PASS verifier, 31 passed"
flat_5,2026-12-22,both,flat,0.056,0,0.015,,,,"make flat-timing at both corners with the platform's and the kit's Liberty on make_signoff_4 (each in its own CHECKS_WORK): all four pass; platform slow +0.210/+0.141, fast +2.619/+0.044; kit slow +0.056/+0.103, fast +2.537/+0.015; recovery and removal met on 35 sources"
clock_4,2026-12-22,both,clock,,,,,,,"scripts/clock_tree_check.py (variant from flow/flow.mk, sign-off's slow SPEF) on make_signoff_4: core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.011; pass. An earlier reading by the e5181b6 script outside make (top eco variant, flow SPEF) is not used"
ci_cbc300a,2026-12-21,both,ci,,,,,,,"CI (.ci/run) on a clean clone of cbc300a with an empty HOME: 9 passed, 0 failed, about 15 min, beside make_signoff_4's partition sign-off"
views_4,2026-12-22,verifier,views,,,,,,,"make -j4 views on make_signoff_4 (release 1.0) with build/views emptied first: 24 files, 391768385 bytes, GDS check and SDC read-back pass (0.000 ps), 5 min 11 s"
ci_a999199,2026-12-22,both,ci,,,,,,,"CI (.ci/run) on a clean clone of a999199 (the clock-tree script fix) with an empty HOME: 9 passed, 0 failed, about 20 min"
antenna_verifier_5,2026-12-22,verifier,antenna,,,,,,,"make antenna in make_signoff_4 on the final top (the GDS of antenna_verifier_4), 02:49 to 03:40: FAIL, the same three gates (200.10, 200.85, 201.67), 24 markers over Metal4 to TopMetal2"
lef_antenna_1,2026-12-22,verifier,views,,,,,,,"scripts/views_lef.tcl on the signed-off top in 11 s. ANTENNAGATEAREA on 665 inputs (0.1092 to 1.56 um2), ANTENNADIFFAREA on 154 pins (0.7068 to 4.0308 um2), partial metal and cut areas on 817 (largest 329.41 um2 of TopMetal1 on replay_id[0]), by layer on 129, none on the 31 unused inputs. The rest equals views_4 and reads back clean. The self-test strips core_clk and fails as it must"
antenna_selftest_2,2026-12-22,none,antenna,,,,,,,"make antenna-self-test with the 220 bar: a drawn gate at cumulative ratio 768.08 fails, one at 210.00 is listed and passes, one with a 1 um2 n+ diode gives no marker; pass. A copy of the script with the bar raised to 1000 fails the self-test (the 768 gate is only listed)"
antenna_nets_1,2026-12-22,both,antenna,,,,,,,"OpenROAD check_antennas -verbose on the nets of the three gates that the strict reading lists, from the signed-off databases: Metal4 cumulative ratios 199.22 (u_decoder.u_bm0/theta[12] SCD), 198.40 (g_track[4].u_track_unit/compare_index[3] SCD) and 199.52 (_15359_ A2, top) against 200; the deck's sums (201.67, 200.85, 200.10) exceed them by exactly the Metal1 of the cell's own pin (2.45, 2.45, 0.58)"
antenna_kit_1,2026-12-22,verifier,antenna,,,,,0,,"the kit's antenna deck as installed (antenna.drc, 2 threads) on make_signoff_4's final top GDS (sha1 db3cc087): 0 markers in 31 categories, 04:53 to 05:57"
checks_parallel_1,2026-12-22,both,checks,0.056,0,0.015,,,,"make checks-signed (four at a time, each flat-timing run in its own folder) on make_signoff_4's build in 21 min: flat platform slow +0.210/+0.141, fast +2.619/+0.044, kit slow +0.056/+0.103, fast +2.537/+0.015, clock tree pass, as flat_5 and clock_4. The layout checks but the antenna reading ran four at a time too: xprop RTL and netlists, partition scan shift, channels, floorplan and utilization 54.04% pass; the top's scan shift was stopped before its end so that make_signoff_5 could use the folder"
ci_a827eaa,2026-12-22,both,ci,,,,,,,"CI (.ci/run) on a clean clone of a827eaa with an empty HOME: 9 passed, 0 failed, about 18 min, beside make_signoff_5's partition sign-off"
make_signoff_5,2026-12-22,both,signoff,0.056,0,0.015,,0,,"make signoff NUM_CORES=8 from a clean clone of a827eaa on the build folder of release 1.0 (no flow stage redone), 05:19:53 to 08:44:49, exit 0: SIGNOFF PASS at both levels and every project check passes; runs/make_signoff_5.rst"
hg_signoff_8,2026-12-22,head_group,signoff,0.180,,0.040,,0,985263,"make_signoff_5, 05:20 to 07:57: SIGNOFF PASS head_group, 30 passed; 42.97 mW, IR 0.091%, 37672 logic cells, mutants 29 of 30 and 18 of 20, drc with the extra rules 9455 s"
verifier_signoff_6,2026-12-22,verifier,signoff,0.210,,0.044,,0,279804,"make_signoff_5, 07:57 to 08:28: SIGNOFF PASS verifier, 31 passed; 196.38 mW, IR 0.137%, 12.10 mm2, aspect 0.661, mutants 29 of 30 and 19 of 20, drc 1855 s, mutants 1283 s; antenna note: the partition's inputs not checked for want of ANTENNAGATEAREA"
antenna_verifier_6,2026-12-22,verifier,antenna,,,,,,,"make antenna in make_signoff_5 (8 threads, 220 bar), 05:25 to 06:10: PASS, 24 markers, three gates over 200 listed (201.67 and 200.85 in the partition, 200.10 in the east strip), none over 220"
flat_6,2026-12-22,both,flat,0.056,0,0.015,,,,"make flat-timing in make_signoff_5's checks-signed, each run in its own folder: all four pass with flat_5's figures (platform slow +0.210/+0.141, fast +2.619/+0.044; kit slow +0.056/+0.103, fast +2.537/+0.015; recovery 3.092/6.178, removal 0.618/0.219 with the platform's Liberty)"
clock_5,2026-12-22,both,clock,,,,,,,"clock-tree check in make_signoff_5: core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.011; pass, as clock_4"
rebuild_hg_1,2026-12-22,head_group,eco,,,,,,,"make final-head_group, then make eco-head_group NUM_CORES=8, from an empty build folder on a clone of a827eaa, 06:32 to 08:36: exit 0; the synthesized netlist, every database from floorplan to the ECO's 6_final.odb, the ECO's netlist, abstract and slow view have the shared folder's sha1; the ECO's GDS differs in sha1 (not compared further)"
ci_a39e97d,2026-12-22,both,ci,,,,,,,"CI (.ci/run) on a clean clone of a39e97d with an empty HOME, on the replaced machine (Debian 13): 9 passed, 0 failed, 11:37:50 to 11:56:31, beside make_signoff_6's partition flow"
make_signoff_6,2026-12-22,both,signoff,0.056,0,0.015,,0,,"make signoff NUM_CORES=8 from a clean clone of a39e97d with an EMPTY build folder on the replaced machine (Debian 13), 11:36:55 to 17:16:51, exit 0: both levels built from synthesis, SIGNOFF PASS at both levels, every project check passes, every figure equal to release 1.0's; runs/make_signoff_6.rst"
hg_flow_6,2026-12-22,head_group,eco,,,,,0,985263,"make_signoff_6 partition from synthesis: base to GDS 11:37 to 12:53, ECO and three timing views to 13:22; 8 clock buffers, 345 cells free, 687 nets routed again, as hg_eco_3"
verifier_flow_6,2026-12-22,verifier,eco3,,,,,0,279804,"make_signoff_6 top from synthesis: base to GDS 13:22 to 14:41 (detailed route 3737 s, 0 antenna pins), ECO rounds to 15:21: 102 cells free and 195 nets, 35 and 65, 24 and 36"
hg_signoff_9,2026-12-22,head_group,signoff,0.180,,0.040,,0,985263,"make_signoff_6, 13:22 to 15:59: SIGNOFF PASS head_group, 30 passed; 42.97 mW, IR 0.091%, 37672 logic cells, coverage 99.59/97.40, mutants 29 of 30 and 18 of 20, drc with the extra rules 9358 s; rtl_simulation_s 30.6"
verifier_signoff_7,2026-12-22,verifier,signoff,0.210,,0.044,,0,279804,"make_signoff_6, 16:22 to 16:58: SIGNOFF PASS verifier, 31 passed; 196.38 mW, IR 0.137%, 12.10 mm2, aspect 0.661, coverage 99.68/97.24, mutants 29 of 30 and 19 of 20, drc 2157 s; rtl_simulation_s 42.6; antenna note: the partition's inputs not checked for want of ANTENNAGATEAREA"
antenna_verifier_7,2026-12-22,verifier,antenna,,,,,,,"make antenna in make_signoff_6 on the rebuilt top, 15:25 to 16:22: PASS, 24 markers, the same three gates over 200 at the same places (201.67, 200.85 in the partition, 200.10 in the east strip), none over 220"
flat_7,2026-12-22,both,flat,0.056,0,0.015,,,,"make flat-timing in make_signoff_6: all four pass with flat_5's figures (platform slow +0.210/+0.141, fast +2.619/+0.044; kit slow +0.056/+0.103, fast +2.537/+0.015); 32579 of 32579 reset pins have a recovery check"
clock_6,2026-12-22,both,clock,,,,,,,"clock-tree check in make_signoff_6: core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.011; pass, as clock_4"
ci_2d3613c,2026-12-22,both,ci,,,,,,,"CI (.ci/run) on a clean clone of 2d3613c with an empty HOME on the replaced machine: 9 passed, 0 failed, 16:40:01 to 16:59:32"
views_5,2026-12-22,verifier,views,,,,,,,"make -j4 views on make_signoff_6 (empty build/views), 17:23:20 to 17:26:43, exit 0: 24 files, 392036257 bytes (views_4: 391768385; the LEF now carries antenna values: 665 gate, 154 diffusion, 817 partial metal and cut areas, 129 by layer); GDS check, SDC read-back (0.000 ps) and inputs pass"
checks_eco1_1,2026-12-22,verifier,checks,,,,,,,"make checks-layout-eco1 and checks-signed-eco1 before the ECO's top exists: every top check fails on its missing func_eco1 or verifier_eco1 input, xprop passes on the ECO's RTL and netlist (10 reads, the ECO bench fails on 1.0's RTL with 4 unknown LOG reads); the same targets on eco3 with TOP_SIGNOFF=verifier give make_signoff_6's figures (runs/checks_eco1_1.rst)"
scan_enable_1,2026-12-22,both,scan_enable,6.547,,0.598,,,,"make check-scan-enable-slow and -fast on the sign-off exports of a make signoff of 00489a8 (top eco3): PASS at both; 32579 scan flops and 248 clock gates timed from scan_en with a 20 ns budget; pin to scan-enable pins 0.934 to 12.362 ns (slow), 0.327 to 4.550 ns (fast); setup slack at slow, hold at fast; seen to fail on a tied SCE, an 8 ns shift period and a missing SPEF (runs/scan_enable_1.rst)"
make_signoff_7,2026-12-22,both,signoff,0.210,0,0.044,,0,,"make signoff NUM_CORES=8 from a clean clone of 00489a8 with an empty build folder, 21:13:27 to 23:59:16, exit 0: every figure equal to make_signoff_6's (runs/make_signoff_7.rst)"
hg_signoff_10,2026-12-22,head_group,signoff,0.180,0,0.040,,0,,"in make_signoff_7: SIGNOFF PASS head_group, 30 passed; 42.97 mW; RTL simulation 17.7 s; DRC with the kit's extra rules 4389 s"
verifier_signoff_8,2026-12-22,verifier,signoff,0.210,0,0.044,,0,,"in make_signoff_7: SIGNOFF PASS verifier, 31 passed; 196.38 mW; 12996 synthesized cells; RTL simulation 19.1 s"
flat_8,2026-12-22,both,flat,0.056,0,0.015,,,,"flat timing in make_signoff_7: platform slow +0.210/+0.141, fast +2.619/+0.044; kit Liberty slow +0.056/+0.103, fast +2.537/+0.015; recovery +3.092, removal +0.618 ns at slow; as flat_7"
clock_7,2026-12-22,both,clock,,,,,,,"clock-tree check in make_signoff_7: core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.011; pass, as clock_6"
antenna_verifier_8,2026-12-22,verifier,antenna,,,,,,,"strict antenna reading in make_signoff_7: pass at 220, three gates over 200 (201.67, 200.85, 200.10), as antenna_verifier_7"
bench_triggers_1,2026-12-22,both,bench,,,,,,,"readback-clock waits name their clock by a constant: callgrind 87.26 G to 81.12 G instructions over the top's twelve runs (-7.0%), output unchanged line for line; coverage and mutants unchanged; top bench 17.68 to 15.23 s back to back"
eco1_flow_1,2026-12-22,verifier,eco,0.157,0,0.041,,0,,"first LOG read ECO on make_signoff_7's eco3: 60 cells, 114 nets rerouted, clean; sign-off without decks (eco1_probe_1) passed 27 checks but the address decode lost 53 ps (+0.210 to +0.157 ns) to the compare's taps on the address nets"
eco1_flow_2,2026-12-22,verifier,eco,0.277,0,0.043,,0,,"LOG read ECO with the entry bits behind new scan buffers: 68 cells, 122 nets lose their wires, 3 antenna diodes, 0 DRC and antenna violations, 7 min; 0 STA-1648 warnings, every loaded net annotated (runs/eco1.rst)"
eco1_signoff_1,2026-12-23,verifier,signoff,0.277,0,0.043,,0,280648,"signoff run signoff/verifier_eco1.toml --record on eco1_flow_2: SIGNOFF PASS verifier_eco1, 31 passed; frozen 68 added, 0 removed, resized or moved, 209 nets rerouted; equivalence 2261 registers; 196.40 mW; coverage 99.69/97.30%; mutants 30/30, 19/20; RTL simulation 24.8 s"
eco1_paths_1,2026-12-23,verifier,paths,,,,,,,"eco/log_read_paths.tcl at slow on verifier_signoff_8 and eco1_signoff_1: address decode +0.210 to +0.277 ns, count log leg +6.142 to +5.967, SRAM into wrapper +1.718 to +1.716, wrap register +4.919, held compare +4.475"
eco1_on_1_0_1,2026-12-23,verifier,bench,,,,,,,"make eco1-bench-on-1.0: the ECO's bench on release 1.0's RTL and netlists fails exactly in the ahb run (928 mismatches on RTL; synthesized and final netlists from every start), as it must"
eco1_bench_1,2026-12-22,verifier,bench,,,,,,,"signoff --only lock,design,bench on the ECO's copy: 21 of 21, RTL simulation 20.0 s; with a 13th run the design check failed (at most 12 runs), so the LOG reads joined the ahb run"
ci_ffff7bc,2026-12-23,both,ci,,,,,,,"CI (.ci/run) on a clean clone of ffff7bc with an empty HOME: 13 passed, 0 failed, 00:07 to 00:22"
checks_eco1_2,2026-12-23,verifier,checks,0.277,,0.043,,,,"make checks-layout-eco1 and checks-signed-eco1 on eco1_flow_2 and eco1_signoff_1: all pass, exit 0 (runs/eco1_checks.rst)"
flat_eco1_1,2026-12-23,both,flat,0.138,0,0.015,,,,"flat timing of release 1.1's top with release 1.0's partition: platform slow +0.277/+0.137, fast +2.621/+0.043; kit slow +0.138/+0.098, fast +2.537/+0.015; recovery +3.092, removal +0.618 ns at slow"
clock_eco1_1,2026-12-23,both,clock,,,,,,,"clock-tree check of release 1.1's top: core_clk 2.856 to 3.546 ns (skew 0.690) over 27494 flops, wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.008; pass"
scan_enable_eco1_1,2026-12-23,both,scan_enable,6.547,,0.598,,,,"scan-enable timing of release 1.1's top: 32579 scan-enable pins and 248 clock gates, slow 0.934 to 12.362 ns, setup +6.547 ns, fast hold +0.598 ns; pass at both corners"
antenna_eco1_1,2026-12-23,verifier,antenna,,,,,,,"strict antenna reading of release 1.1's GDS: pass at 220, the same three gates over 200 (201.67, 200.85, 200.10)"
views_eco1_1,2026-12-23,verifier,views,,,,,,,"make -j4 views-eco1 on eco1_signoff_1 (build/views_eco1, make_signoff_7's build folder), 00:38:31 to 00:44:28, exit 0: 24 files, 392399398 bytes; GDS check pass (head_group 4 times, 2 log SRAMs, 16 partition SRAMs), SDC read-back pass (largest difference 0.000 ps), inputs pass"
release_verifier_eco1_1,2026-12-23,verifier,release,0.277,0,0.043,,0,,"signoff run signoff/verifier_eco1.toml --release on eco1_flow_2 (make_signoff_7's build folder), 00:39 to 01:07: SIGNOFF PASS verifier_eco1, 32 passed (record 22 of 22 against runs/signoff.csv); mutants 30/30 and 19/20, coverage 99.69/97.30%"
release_hg_2,2026-12-23,head_group,release,0.180,0,0.040,,0,,"signoff run signoff/head_group.toml --release on make_signoff_7's partition, 00:39 to 01:01: SIGNOFF PASS head_group, 30 passed; mutants 29/30 and 18/20, coverage 99.59/97.40%; RTL simulation 19.0 s"
ci_9574757,2026-12-23,both,ci,,,,,,,"CI (.ci/run) on a clean clone of 9574757 with an empty HOME: 13 passed, 0 failed, 00:39 to 01:01, beside both release runs"
scan_enable_2,2026-12-23,both,scan_enable,6.547,,0.598,,,,"scan-enable timing with slew and capacitance on the scan_en tree, on release 1.0's and release 1.1's tops: PASS at both corners, 43500 tree pins, worst slew 1.511 ns slow and 0.543 ns fast, none over a limit; fails with set_max_transition 0.3 (27540 pins)"
ci_3130d0c,2026-12-23,both,ci,,,,,,,"CI (.ci/run) on a clean clone of 3130d0c with an empty HOME: 13 passed, 0 failed, 01:36 to 01:48"
make_release_1,2026-12-23,both,release,0.277,0,0.043,,0,,"make release NUM_CORES=8 from a clean clone of cc93a88 (release 1.1) on a copy of make_signoff_7's build folder, 02:11:51 to 04:16:24, exit 0: make signoff, release bars of head_group and verifier_eco1, views-eco1; SIGNOFF PASS everywhere, every project check passes on both tops, every figure equal to the earlier runs (runs/make_release_1.rst)"
hg_signoff_11,2026-12-23,head_group,signoff,0.180,0,0.040,,0,,"in make_release_1: SIGNOFF PASS head_group, 30 passed; 42.97 mW; mutants 29/30 and 18/20; RTL simulation 24.4 s"
verifier_signoff_9,2026-12-23,verifier,signoff,0.210,0,0.044,,0,,"in make_release_1: SIGNOFF PASS verifier, 31 passed; 196.38 mW; 12996 synthesized cells; RTL simulation 16.2 s"
eco1_signoff_2,2026-12-23,verifier,signoff,0.277,0,0.043,,0,280648,"in make_release_1: SIGNOFF PASS verifier_eco1, 32 passed; frozen 68 added, 0 removed, resized or moved, 209 nets rerouted; 196.40 mW; 13295 synthesized cells; mutants 30/30, 19/20; RTL simulation 18.3 s"
checks_eco1_3,2026-12-23,verifier,checks,0.277,,0.043,,,,"in make_release_1: layout checks and checks on sign-off's outputs on release 1.0's and release 1.1's tops (build/checks, build/checks_eco1): all pass"
flat_9,2026-12-23,both,flat,0.056,0,0.015,,,,"flat timing of release 1.0's top in make_release_1: platform slow +0.210/+0.141, fast +2.619/+0.044; kit slow +0.056/+0.103, fast +2.537/+0.015; recovery +3.092, removal +0.618 ns at slow; as flat_8"
flat_eco1_2,2026-12-23,both,flat,0.138,0,0.015,,,,"flat timing of release 1.1's top in make_release_1: platform slow +0.277/+0.137, fast +2.621/+0.043; kit slow +0.138/+0.098, fast +2.537/+0.015; recovery +3.092, removal +0.618 ns at slow; as flat_eco1_1"
clock_8,2026-12-23,both,clock,,,,,,,"clock-tree check of release 1.0's top in make_release_1: core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.011; pass, as clock_7"
clock_eco1_2,2026-12-23,both,clock,,,,,,,"clock-tree check of release 1.1's top in make_release_1: core_clk 2.856 to 3.546 ns (skew 0.690) over 27494 flops, wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.008; pass, as clock_eco1_1"
scan_enable_3,2026-12-23,both,scan_enable,6.547,,0.598,,,,"scan-enable timing of release 1.0's top in make_release_1: 32579 pins and 248 clock gates, setup +6.547 ns slow, hold +0.598 ns fast; 43500 tree pins, worst slew 1.511 ns slow; pass"
scan_enable_eco1_2,2026-12-23,both,scan_enable,6.547,,0.598,,,,"scan-enable timing of release 1.1's top in make_release_1: as scan_enable_3; pass at both corners"
antenna_verifier_9,2026-12-23,verifier,antenna,,,,,,,"strict antenna reading of release 1.0's GDS in make_release_1: pass at 220, three gates over 200 (201.67, 200.85, 200.10), as antenna_verifier_8"
antenna_eco1_2,2026-12-23,verifier,antenna,,,,,,,"strict antenna reading of release 1.1's GDS in make_release_1: pass at 220, the same three gates over 200, as antenna_eco1_1"
release_hg_3,2026-12-23,head_group,release,0.180,0,0.040,,0,,"in make_release_1, 03:51 to 04:06: signoff run signoff/head_group.toml --release: SIGNOFF PASS head_group, 30 passed"
release_verifier_eco1_2,2026-12-23,verifier,release,0.277,0,0.043,,0,,"in make_release_1, 03:51 to 04:14: signoff run signoff/verifier_eco1.toml --release: SIGNOFF PASS verifier_eco1, 32 passed (record 22 of 22)"
views_eco1_2,2026-12-23,verifier,views,,,,,,,"make -j4 views-eco1 in make_release_1, 04:14 to 04:16: 24 files, 392399410 bytes (views_eco1_1's but the SPEF date lines); SDC read-back 0.000 ps, inputs pass; GDS, LEF and GDS check up to date from views_eco1_1"
eco1_paths_2,2026-12-23,verifier,paths,,,,,,,"make eco1-paths after make_release_1 on verifier_signoff_9 and eco1_signoff_2: address decode +0.210 to +0.277 ns, count log leg +6.142 to +5.967; as eco1_paths_1"
eco1_rebuild_1,2026-12-23,verifier,eco,,,,,0,,"second clean clone of cc93a88 on a copy of make_release_1's build folder without the ECO's results: make eco1 NUM_CORES=8 04:19 to 04:27; 6_final.odb and 6_final.def equal to make_release_1's byte for byte, GDS equal but its record dates"
eco1_signoff_3,2026-12-23,verifier,signoff,0.277,0,0.043,,0,280648,"signoff run signoff/verifier_eco1.toml on eco1_rebuild_1, to 04:45: SIGNOFF PASS verifier_eco1, 32 passed; every figure equal to eco1_signoff_2's but the RTL simulation's wall time (26.3 s)"
views_eco1_3,2026-12-23,verifier,views,,,,,,,"make -j4 views-eco1 on eco1_signoff_3 with no earlier views, 04:51 to 04:53: every views check passes (GDS check, SDC read-back 0.000 ps, inputs); 24 files, 392399410 bytes"
ci_1716492,2026-12-23,both,ci,,,,,,,"CI (.ci/run) on a clean clone of 1716492 with an empty HOME: 13 passed, 0 failed, 05:04:52 to 05:14:19"
make_release_2,2026-12-23,both,release,0.277,0,0.043,,0,,"make release NUM_CORES=8 from a clean clone of 2e30006 with an empty build folder on a replacement machine, 05:37:06 to 07:37:31, exit 0: both levels of release 1.0 from synthesis, the top's ECO rounds, release 1.1's ECO, every sign-off, the release bars and views-eco1; SIGNOFF PASS everywhere, every project check passes on both tops, every figure equal to make_release_1's (runs/make_release_2.rst)"
hg_signoff_12,2026-12-23,head_group,signoff,0.180,0,0.040,,0,,"in make_release_2: SIGNOFF PASS head_group, 30 passed; 42.97 mW; mutants 29/30 and 18/20; RTL simulation 9.5 s"
verifier_signoff_10,2026-12-23,verifier,signoff,0.210,0,0.044,,0,,"in make_release_2: SIGNOFF PASS verifier, 31 passed; 196.38 mW; 12996 synthesized cells; RTL simulation 10.4 s; antenna note on the partition's inputs unchanged"
eco1_signoff_4,2026-12-23,verifier,signoff,0.277,0,0.043,,0,280648,"in make_release_2: SIGNOFF PASS verifier_eco1, 32 passed; frozen 68 added, 0 removed, resized or moved, 209 nets rerouted; 196.40 mW; 13295 synthesized cells; mutants 30/30, 19/20; RTL simulation 12.5 s"
flat_10,2026-12-23,both,flat,0.056,0,0.015,,,,"flat timing of release 1.0's top in make_release_2, on sign-off's netlists and SPEF only: platform slow +0.210/+0.141, fast +2.619/+0.044; kit slow +0.056/+0.103, fast +2.537/+0.015; recovery +3.092, removal +0.618 ns at slow; as flat_9"
flat_eco1_3,2026-12-23,both,flat,0.138,0,0.015,,,,"flat timing of release 1.1's top in make_release_2: platform slow +0.277/+0.137, fast +2.621/+0.043; kit slow +0.138/+0.098, fast +2.537/+0.015; as flat_eco1_2"
clock_9,2026-12-23,both,clock,,,,,,,"clock-tree check of release 1.0's top in make_release_2, on sign-off's slow SPEF: core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.011; pass, as clock_8"
clock_eco1_3,2026-12-23,both,clock,,,,,,,"clock-tree check of release 1.1's top in make_release_2: core_clk 2.856 to 3.546 ns (skew 0.690) over 27494 flops, hclk 0.008; pass, as clock_eco1_2"
scan_enable_4,2026-12-23,both,scan_enable,6.547,,0.598,,,,"scan-enable timing of release 1.0's top in make_release_2: 32579 pins and 248 clock gates, setup +6.547 ns slow, hold +0.598 ns fast; 43500 tree pins, worst slew 1.511 ns slow; pass, as scan_enable_3"
scan_enable_eco1_3,2026-12-23,both,scan_enable,6.547,,0.598,,,,"scan-enable timing of release 1.1's top in make_release_2: as scan_enable_4; pass at both corners"
antenna_verifier_10,2026-12-23,verifier,antenna,,,,,,,"strict antenna reading of release 1.0's GDS in make_release_2: pass at 220, three gates over 200 (201.67, 200.85, 200.10), as antenna_verifier_9"
antenna_eco1_3,2026-12-23,verifier,antenna,,,,,,,"strict antenna reading of release 1.1's GDS in make_release_2: pass at 220, the same three gates over 200, as antenna_eco1_2"
release_hg_4,2026-12-23,head_group,release,0.180,0,0.040,,0,,"in make_release_2, to 07:32: signoff run signoff/head_group.toml --release: SIGNOFF PASS head_group, 30 passed"
release_verifier_eco1_3,2026-12-23,verifier,release,0.277,0,0.043,,0,,"in make_release_2, to 07:36: signoff run signoff/verifier_eco1.toml --release: SIGNOFF PASS verifier_eco1, 32 passed; record equal to runs/signoff.csv"
views_eco1_4,2026-12-23,verifier,views,,,,,,,"make -j4 views-eco1 in make_release_2, all written afresh, to 07:37: 24 files, 392399410 bytes; GDS check, SDC read-back 0.000 ps, inputs pass; MANIFEST copied to runs/views_eco1_manifest.txt"
eco1_paths_3,2026-12-23,verifier,paths,,,,,,,"make eco1-paths after make_release_2: address decode +0.210 (1.0) and +0.277 ns (1.1), count log leg +6.142 and +5.967 ns; as eco1_paths_2"
signed_inputs_negative_1,2026-12-23,both,checks,,,,,,,"scripts/signed_inputs_negative.sh on make_release_2's build folder: 10 of 10 cases (the top's or the partition's export or SPEF missing) fail flat-timing, scan-enable and clock-tree with the file named; with release 1.1's versions of the three checks it exits 1 with 3 of 10: four cases pass on the flow's SPEF and three fail on the flow's netlist against sign-off's SPEF (runs/make_release_2.rst)"
signed_inputs_negative_2,2026-12-23,both,checks,,,,,,,"scripts/signed_inputs_negative.sh again on make_release_2's build folder with the committed checks put back: 10 of 10; partition's sign-off files unchanged by SHA-256"
ci_16c6aa5,2026-12-23,both,ci,,,,,,,"CI (.ci/run) on a clean clone of 16c6aa5 with an empty HOME: 13 passed, 0 failed, 08:15:50 to 08:22:45"
