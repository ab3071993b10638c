Release 1.3 from a clean checkout (make_release_6)
==================================================

``make release NUM_CORES=8`` ran from a fresh clone of 3a0d050 with build/ a link to an empty folder, from
01:14:17 UTC on 2026-12-24 to 06:49:02 (5 h 35 min on 15 cores; CI of the same commit ran beside it from
01:41 to 01:54), in an environment as CI's (empty HOME; PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE only). It ended with
exit status 0. It rebuilt release 1.2's layout of both levels from synthesis, applied the metal-only change to
the partition, signed off head_group_meco1 and verifier_meco1 at the sign-off and release bars, ran every project
check on the changed top, compared the change's wiring with release 1.2's, wrote the hand-off views of both levels and
drew the changed region again. The log is outside the repository and was read after the run; the figures below are
from the reports in its build folder.

The databases are those of make_release_5's build (runs/make_release_5.rst), from which the records of release 1.3
were taken:

==================================================== ====================== ======================================
File                                                 SHA-256 (first 16)     Against make_release_5's build
==================================================== ====================== ======================================
partition, release 1.2 (eco) 6_final.odb             0cc35f8eb86fec84       equal (and make_release_3's)
partition, release 1.3 (meco1) 6_final.odb           fb70418e0e14fb1d       equal
partition, release 1.3 (meco1) 6_final.gds           79b37e40b1be06cb       strmcmp: layouts equal
top, release 1.2 (eco3) 6_final.odb                  d09394e2409464bb       equal (and make_release_3's)
top, release 1.3 (meco1) 6_final.odb                 d09394e2409464bb       equal; the same file as eco3's
top, release 1.3 (meco1) merged 6_final.gds          a19933d77c3320e3       strmcmp: layouts equal
==================================================== ====================== ======================================

The two GDS files differ from make_release_5's only in the date fields of the library and cell headers: KLayout's
``strmcmp`` finds the layouts equal (gds_compare13_1, both files), and finds release 1.2's partition GDS and release
1.3's different, as it must (gds_compare13_negative_1).

Steps
-----

=========================================== ==============================================================================
Step                                        Result
=========================================== ==============================================================================
release 1.2's partition (final, eco)        rebuilt from synthesis; eco 6_final.odb as above
release 1.2's top (base, eco, eco2, eco3)   rebuilt beside the change; eco3 6_final.odb as above
the change (meco1-head_group)               14 nets routed, worst gate ratio 109.23 with one spare diode, 14 nets spliced
partition sign-off (hg_meco1_signoff_4)     SIGNOFF PASS head_group_meco1, 32 passed (record against hg_meco1_signoff_3's
                                            rows among them): cells added, removed, resized and moved 0, nets rerouted 13,
                                            setup +0.131 ns (slow), hold +0.035 ns (fast), 43.55 mW, IR drop 0.085%,
                                            lines 99.59%, branches 97.40%, mutants 96.7% (control 90%), 40,625
                                            synthesized cells; the kit's extra DRC rules passed in 5,720 s
partition release bars (release_hg_meco1_5) SIGNOFF PASS head_group_meco1, 32 passed
partition views (views_meco1_liberty_2)     the three Liberty views, one corner per session
top sign-off (verifier_meco1_signoff_3)     SIGNOFF PASS verifier_meco1, 32 passed (frozen and rebuilt not applicable):
                                            setup +0.334 ns (slow), hold +0.055 ns (fast), 200.75 mW, IR drop 0.187%,
                                            lines 99.69%, branches 97.30%, mutants 100% (control 95%), 13,295
                                            synthesized cells; RTL simulation 31.7 s
top release bars (release_verifier_meco1_2) SIGNOFF PASS verifier_meco1, 32 passed
layout checks (checks_layout_meco1_2)       xprop on the patched RTL and on the netlists with the patched partition's
                                            synthesis, channels, floorplan, utilization 54.62%, scan shift at both
                                            levels, antenna report (worst 189.27 and 189.07, none over 196), strict
                                            reading of both GDS (no marker), spare tables (720 in place with the 4
                                            listed wired as listed; 240 in place): all pass
flat timing (flat_meco1_2)                  platform Liberty: slow setup +0.174, hold +0.206, recovery +2.109, removal
                                            +0.621 ns; fast setup +2.645, hold +0.049, recovery +5.881, removal +0.209
                                            ns. Kit 0.1.4: slow setup +0.017, hold +0.154; fast setup +2.561, hold
                                            +0.020 ns. 32,893 of 32,893 reset pins with a recovery check, 312 of 312
                                            spare flops with recovery and removal checks
clock tree (clock_meco1_2)                  core_clk 2.906 to 3.550 ns, skew 0.644 ns over 27,774 flops; wr_clk 0.120
                                            ns, rd_clk 0.063 ns in each group, hclk 0.015 ns; 312 of 312 spare flops
                                            on their planned clocks
comparison (meco1_compare_3)                PASS: 50,946 nets, all 2,555 clock nets among them, keep their pins and
                                            wiring; 10 changed and 3 added nets, all among the 14 routed
top unchanged (top_unchanged_2)             PASS: the top's 6_final.odb, .def, .sdc, .v and .spef equal release 1.2's
                                            eco3 by SHA-256
changed endpoints (meco1_paths_3)           33 endpoints at each corner: slow setup worst +0.610 -> +0.605 ns, fast hold
                                            worst +0.175 -> +0.175 ns; the endpoint lists and both corners' slacks before
                                            and after are the same files as meco1_paths_2's
hand-off views (views_meco1_2)              the top's 17 files and the partition's 17; GDS checks, SDC read-back (0.000
                                            ps) and the inputs checks against both sign-off reports pass
region picture                              runs/head_group_meco1_region.png drawn again, byte for byte the committed file
=========================================== ==============================================================================

Every figure above but the wall times equals the one recorded from make_release_5's build for the same run, so the records of release 1.3
(runs/meco1.rst, runs/runs.csv, runs/signoff.csv) hold for this release. The release bars' record check compared both
levels' figures with the committed rows of runs/signoff.csv and passed. The run took 5 h 35 min, against 2 h 17 min
for release 1.2's make_release_3: the partition's sign-off with the kit's extra DRC rules alone took about 100 minutes
(5,720 s of DRC), and the release chain runs its steps one to three at a time.

Not run here: the checks' negative runs, which are not part of the release chain (runs/runs.csv names them), and
release 1.2's own chain (``make release-1.2``).
