Release 1.2 from a clean checkout (make_release_3)
==================================================

``make release NUM_CORES=8`` ran from a fresh clone of 0549290 with build/ a link to an empty folder, from 12:56:32
to 15:14:18 UTC on 2026-12-23 (2 h 17 min on 15 cores, beside other work on the machine), and ended with exit status
0. It built both levels from synthesis with their spare cells, the partition's ECO and views, the top's three ECO
rounds, every sign-off run and project check, both release bars and the hand-off views of both levels. The final
databases are byte for byte those of layout_1_2, the stage-by-stage build that the records were taken from
(SHA-256 0cc35f8eb86fec84... for the partition's eco variant and d09394e2409464bb... for the top's eco3), so every
figure of layout_1_2's runs holds for the release. The log is outside the repository and was read after the run.

=================================== ===================================================================================
Step                                Result
=================================== ===================================================================================
partition sign-off (hg_signoff_14)  SIGNOFF PASS head_group, 30 passed: setup +0.124 ns (slow), hold +0.035 ns (fast),
                                    43.55 mW, 40,593 synthesized cells, mutants 96.7% (control 90%)
top sign-off (verifier_signoff_13)  SIGNOFF PASS verifier, 32 passed: setup +0.334 ns (slow), hold +0.055 ns (fast),
                                    200.75 mW, 13,295 synthesized cells, mutants 100% (control 95%), both planted
                                    faults caught; the antenna check judges every net across the partition's edge
release bars (release_hg_5,         SIGNOFF PASS head_group, 30 passed; SIGNOFF PASS verifier, 32 passed
release_verifier_2)
layout checks                       xprop on RTL and netlists, channels, floorplan, utilization 54.62%, scan shift at
                                    both levels with the spare flops named off the chains, antenna report (worst
                                    189.27 and 189.07, none over 196), strict reading of both GDS (no gate over 200),
                                    spare table (720 and 240 spares in place): all pass
flat timing (flat_11)               platform Liberty: slow setup +0.166, hold +0.206, recovery +2.109, removal +0.621
                                    ns; fast setup +2.645, hold +0.049, recovery +5.881, removal +0.209 ns. Kit 0.1.4:
                                    slow setup +0.017, hold +0.154; fast setup +2.561, hold +0.020 ns. 32,893 reset
                                    pins with a recovery check, the 312 spare flops among them
clock tree (clock_10)               core_clk 2.906 to 3.550 ns, skew 0.644 ns over 27,774 flops; wr_clk 0.120 ns,
                                    rd_clk 0.063 ns in each group, hclk 0.015 ns; the 312 spare flops are sinks of
                                    their planned clocks (core_clk 280 at 3.173 to 3.473 ns, wr_clk 16, rd_clk 4 per
                                    group)
scan enable (scan_enable_5)         32,581 scan flops and 248 clock gates; slow setup +6.367 ns, fast hold +0.668 ns;
                                    worst slew 1.509 ns (slow)
hand-off views (views_5)            top 21 files, partition 17 files; GDS checks and SDC read-back (0.000 ps) pass
=================================== ===================================================================================

Not run here: the trial of the spares (runs/spare_trial.rst), which is not part of the release.
