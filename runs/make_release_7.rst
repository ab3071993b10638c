Release 1.4 from a clean checkout (make_release_7)
==================================================

``make release NUM_CORES=8`` ran from a fresh clone of 975c81a with build/ a link to an empty folder, from 02:54:28
UTC on 2026-12-25 to 08:27:02 (5 h 33 min on 15 cores; CI of the same commit ran beside it from 02:54 to 03:06), in an
environment as CI's (empty HOME; PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE only). It ended with exit status 2: every
step passed but one, the top's run at the release bars (``make release-verifier_eco2``), which the kernel's
out-of-memory killer ended at 07:54 while the top's sign-off run beside it simulated the same 13 planted faults. At
07:38 a swap file of 16 GB was added to the machine to keep the two runs alive; the killer still ended one. The
release run was then made alone in the same build folder, with the same environment, after the chain's own top
sign-off had passed (release_verifier_eco2_3, 08:00:08 to 08:20:58, exit 0). e8a3c99 mends the chain: the top's
release bars now run after its sign-off, beside the checks on sign-off's netlists and parasitics, as this run's hand
run did beside the chain's checks. The mended chain has not yet run whole from a clean checkout.

The log is outside the repository and was read after the run; the figures below are from the reports in its build
folder.

Databases
---------

Every database equals the one of the stage-by-stage build of release 1.4 (runs/eco2.rst) and of release 1.3
(runs/make_release_6.rst):

==================================================== ====================== ======================================
File                                                 SHA-256 (first 16)     Against the stage-by-stage build
==================================================== ====================== ======================================
partition, release 1.2 (eco) 6_final.odb             0cc35f8eb86fec84       equal (and make_release_6's)
partition, release 1.3 (meco1) 6_final.odb           fb70418e0e14fb1d       equal (and make_release_6's)
partition, release 1.3 (meco1) 6_final.gds           4a22aa96fcb61c1d       strmcmp: layouts equal
top, release 1.2 (eco3) 6_final.odb                  d09394e2409464bb       equal (and make_release_6's)
top, release 1.4 (func_eco2) 6_final.odb             f7ebaae0668a551c       equal
top, release 1.4 (func_eco2) 6_final.def             ae7a2c048af3a4e0       equal
top, release 1.4 (func_eco2) merged 6_final.gds      fce0fb811a35c501       strmcmp: layouts equal
==================================================== ====================== ======================================

The GDS files differ from the earlier build's only in their date fields: KLayout's ``strmcmp`` finds both layouts
equal (gds_compare14_1), and finds release 1.2's partition GDS and release 1.3's different, as it must
(gds_compare14_negative_1). The patched top's synthesis equals the earlier one but for the build folder's name in its
``src`` attributes.

Steps
-----

============================================ =============================================================================
Step                                         Result
============================================ =============================================================================
release 1.3's layout (to 05:18)              rebuilt from synthesis; databases as above
the round (eco2, 05:22 to 05:41)             212 cells added (11 registers, 171 gates, 13 tie cells, 14 buffers, 3 clock
                                             buffers), 150 removed, 387 nets lose their wires, 16 and 2 diodes; as
                                             eco2_round_2
partition release bars (release_hg_meco1_7)  05:20 to 05:43: SIGNOFF PASS head_group_meco1, 32 passed, record 19 of 19;
                                             the kit's extra DRC rules are not run at the release bars above 10,000 cells
partition sign-off (hg_meco1_signoff_6)      05:20 to 06:48: SIGNOFF PASS head_group_meco1, 32 passed (record among
                                             them): cells added, removed, resized and moved 0, nets rerouted 13, setup
                                             +0.131 ns (slow), hold +0.035 ns (fast), 43.55 mW, IR drop 0.085%, lines
                                             99.59%, branches 97.40%, mutants 96.7% (control 90%), 40,625 synthesized
                                             cells; DRC with the kit's extra rules 5,035 s
partition views (views_meco1_liberty_3)      06:49: the three Liberty views, one corner per session
top sign-off (verifier_eco2_signoff_4)       06:49 to 07:57: SIGNOFF PASS verifier_eco2, 33 passed (record 22 of 22
                                             among them): setup +0.321 ns (slow), hold +0.066 ns (fast), 200.80 mW, IR
                                             drop 0.187%, cells added 212, removed 150, resized and moved 0, nets
                                             rerouted 583, lines 99.69%, branches 97.33%, mutants 100% (control 95%),
                                             12,920 synthesized cells, faults 13 of 13
top release bars, in the chain               release_verifier_eco2_2: ended by the out-of-memory killer at 07:54
top release bars, alone                      release_verifier_eco2_3, 08:00 to 08:21: SIGNOFF PASS verifier_eco2, 33
                                             passed, record 22 of 22
layout checks (checks_layout_eco2_2)         xprop on the patched RTL and on the netlists, channels, floorplan,
                                             utilization 54.62%, scan shift at both levels (top chains 2206 and 55),
                                             antenna report (worst 189.27 and 189.07), strict reading of both GDS (no
                                             marker), spare tables (720 with 4 wired as listed; 240): all pass
flat timing (flat_eco2_2)                    platform slow setup +0.174, hold +0.211, fast setup +2.645, hold +0.049 ns;
                                             kit slow +0.017/+0.179, fast +2.557/+0.020 ns; west inputs' hold from the
                                             pin +2.633 (slow) and +1.073 ns (fast); 32,852 of 32,852 reset pins with a
                                             recovery check and 52 tied inactive; 312 of 312 spare flops; as flat_eco2_1
clock tree (clock_eco2_2)                    core_clk 2.905 to 3.550 ns (skew 0.645) over 27,774 flops, wr_clk 0.120,
                                             rd_clk 0.063, hclk 0.073 ns; west insertion 1.766 ns (wr_clk, bound 2.2)
                                             and 1.114 ns (rd_clk, bound 1.4); as clock_eco2_1
scan enable (scan_enable_eco2_2)             worst slew 1.509 ns (slow) and 0.516 ns (fast), 43,506 tree pins; PASS at
                                             both corners, logs equal to scan_enable_eco2_1's
views cross-check (views_crosscheck_eco2_2)  largest difference 40.7 ps (slow), 23.5 ps (typ), 13.4 ps (fast); 50 allowed
hand-off views (views_eco2_2)                the top's 17 files; GDS check, SDC read-back (0.000 ps), inputs (8 and 5
                                             copies) pass; every file but the GDS's and SPEF's date fields equal to
                                             views_eco2_1's
region picture                               runs/verifier_eco2_region.png drawn again, byte for byte the committed file
============================================ =============================================================================

Every figure above but the wall times equals the one recorded from the stage-by-stage build for the same run (runs/eco2.rst,
runs/runs.csv, runs/signoff.csv).

Not run here: the checks' negative runs, which are not part of the release chain (runs/runs.csv names them), and
the chains of earlier releases (``make release-1.3``, ``make release-1.2``).
