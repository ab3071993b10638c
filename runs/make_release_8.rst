Release 1.4 from a clean checkout (make_release_8)
==================================================

``make release NUM_CORES=8`` ran from a fresh clone of 71d3345 with build/ a link to an empty folder, from 09:11:40
UTC on 2026-12-25 to 14:10:02 (4 h 58 min on 15 cores), in an environment as CI's (empty HOME; PATH, PDK_ROOT,
FLOW_HOME and PYTHON_EXE only). It ended with exit status 0: both levels gave SIGNOFF PASS at the sign-off bars and at
the release bars, and every project script passed. This is release 1.4's release run. The only other work on the
machine was a sign-off run of seven seconds at the start (frozen_retry_3) and the GDS comparisons below. At 13:36,
with the top's sign-off and the layout checks side by side and 7 GB of memory left, a swap file of 16 GB was added to
the machine as a guard; from 13:41 to the end no swap was in use (free, sampled every 10 s from 13:43), and the file
was removed after the run.

The log is outside the repository and was read after the run; the figures below are from the reports in its build
folder, compared with make_release_7's build (runs/make_release_7.rst).

Databases
---------

Every database equals make_release_7's, and so the stage-by-stage build's of release 1.4 (runs/eco2.rst):

==================================================== ====================== ======================================
File                                                 SHA-256 (first 16)     Against make_release_7's build
==================================================== ====================== ======================================
partition, release 1.2 (eco) 6_final.odb             0cc35f8eb86fec84       equal
partition, release 1.3 (meco1) 6_final.odb           fb70418e0e14fb1d       equal
partition, release 1.3 (meco1) 6_final.gds           4cfd5dd2aef942bf       strmcmp: layouts equal
top, release 1.2 (eco3) 6_final.odb                  d09394e2409464bb       equal
top, release 1.4 (func_eco2) 6_final.odb             f7ebaae0668a551c       equal
top, release 1.4 (func_eco2) 6_final.def             ae7a2c048af3a4e0       equal
top, release 1.4 (func_eco2) merged 6_final.gds      9fcc1ae35ff2110f       strmcmp: layouts equal
==================================================== ====================== ======================================

The GDS files differ from make_release_7's only in their date fields: KLayout's ``strmcmp`` finds both layouts equal
(gds_compare14_2), and finds this build's release 1.2 and release 1.3 partition GDS different, as it must
(gds_compare14_negative_2).

Steps
-----

============================================ =============================================================================
Step                                         Result
============================================ =============================================================================
release 1.3's layout (to 11:46)              rebuilt from synthesis; databases as above
the round (eco2, 11:47 to 12:10)             212 cells added (11 registers, 171 gates, 13 tie cells, 14 buffers, 3 clock
                                             buffers), 150 removed, 387 nets lose their wires, 16 and 2 diodes; as
                                             eco2_round_2
partition release bars (release_hg_meco1_8)  11:47 to 12:13: SIGNOFF PASS head_group_meco1, 32 passed, record 19 of 19;
                                             the kit's extra DRC rules are not run at the release bars above 10,000 cells
partition sign-off (hg_meco1_signoff_7)      11:47 to 13:17: SIGNOFF PASS head_group_meco1, 32 passed (record among
                                             them): cells added, removed, resized and moved 0, nets rerouted 13, setup
                                             +0.131 ns (slow), hold +0.035 ns (fast), 43.55 mW, IR drop 0.085%, lines
                                             99.59%, branches 97.40%, mutants 96.7% (control 90%), 40,625 synthesized
                                             cells, clocks 22 of 22, faults 6 of 6; DRC with the kit's extra rules
                                             5,136 s
partition views (views_meco1_liberty_4)      13:17: the three Liberty views, one corner per session
top sign-off (verifier_eco2_signoff_5)       13:18 to 13:40: SIGNOFF PASS verifier_eco2, 33 passed (record 22 of 22
                                             among them): setup +0.321 ns (slow), hold +0.066 ns (fast), 200.80 mW, IR
                                             drop 0.187%, cells added 212, removed 150, resized and moved 0, nets
                                             rerouted 583, lines 99.69%, branches 97.33%, mutants 100% (control 95%),
                                             12,920 synthesized cells, bench 21 of 21 items, faults 13 of 13
layout checks (checks_layout_eco2_3)         beside the top's sign-off: xprop on the patched RTL and on the netlists,
                                             channels, floorplan, utilization 54.62%, scan shift at both levels (top
                                             chains 2206 and 55), antenna report (worst 189.27 and 189.07), strict
                                             reading of both GDS (no marker), spare tables (720 with 4 wired as listed;
                                             240): all pass
top release bars (release_verifier_eco2_4)   13:44 to 14:06, after the top's sign-off: SIGNOFF PASS verifier_eco2, 33
                                             passed, record 22 of 22
flat timing (flat_eco2_3)                    beside the release bars: platform slow setup +0.174, hold +0.211, fast setup
                                             +2.645, hold +0.049 ns; kit slow +0.017/+0.179, fast +2.557/+0.020 ns;
                                             west inputs' hold from the pin +2.633 (slow) and +1.073 ns (fast); 48 reset
                                             sources, 32,852 of 32,852 reset pins with a recovery check and 52 tied
                                             inactive, recovery +2.080 (slow) and +5.864 ns (fast), removal +0.621 and
                                             +0.219 ns; 312 of 312 spare flops
clock tree (clock_eco2_3)                    core_clk 2.905 to 3.550 ns (skew 0.645) over 27,774 flops, wr_clk 0.120,
                                             rd_clk 0.063, hclk 0.073 ns; west insertion 1.766 ns (wr_clk, bound 2.2)
                                             and 1.114 ns (rd_clk, bound 1.4)
scan enable (scan_enable_eco2_3)             32,581 scan flops and 248 clock gates; slow setup +6.366, hold +2.033 ns,
                                             fast setup +14.649, hold +0.669 ns; worst slew 1.509 ns (slow) and 0.516 ns
                                             (fast); PASS at both corners
views cross-check (views_crosscheck_eco2_3)  largest difference 40.7 ps (slow), 23.5 ps (typ), 13.4 ps (fast); 50 allowed
hand-off views (views_eco2_3)                14:08 to 14:10: the top's 17 files; GDS check, SDC read-back (0.000 ps),
                                             inputs (8 and 5 copies) pass; MANIFEST equal to make_release_7's but the
                                             GDS's and the three SPEF's SHA-256, whose files differ in date fields only
region picture                               runs/verifier_eco2_region.png drawn again, byte for byte the committed file
============================================ =============================================================================

Each sign-off report was compared with make_release_7's item by item: every figure but the bench's wall time
(rtl_simulation_s) is equal, and every item's text is equal once the build folder's name is set aside (308 items at
the partition, 335 at the top, in each of the four runs). Every report, log and table that the project's checks wrote
under build/checks_eco2 equals make_release_7's in the same way, but for the xprop elaboration log's run time and hash
line.

Not run here: the checks' negative runs, which are not part of the release chain (runs/runs.csv names them), and
the chains of earlier releases (``make release-1.3``, ``make release-1.2``).
