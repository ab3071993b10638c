Release 1.0 rebuilt from an empty build folder before the ECO (make_signoff_7)
==============================================================================

Release 1.1 is an ECO on release 1.0's final top, so release 1.0's databases were built again first, on this
machine, from committed files. ``make signoff NUM_CORES=8`` ran from a fresh clone of 00489a8 with build/ a link to
an empty folder. 00489a8 is 026ebac with the ECO's locked limits file added, which no flow step reads. It ran from
21:13:27 to 23:59:16 UTC on 2026-12-22 (2 h 46 min) and ended with exit status 0: SIGNOFF PASS at both levels, every
project check passing, and every figure equal to make_signoff_6's to the last digit.

================================ ============= =============================================================
Step                             UTC           Result
================================ ============= =============================================================
partition, synthesis to GDS      21:13 - 21:48 flow variant ``base``
partition ECO and views          21:48 - 22:08 345 cells free, 687 nets routed again, as in make_signoff_6
partition sign-off               22:08 - 23:21 hg_signoff_10: SIGNOFF PASS head_group, 30 passed (DRC 4,389 s)
top, synthesis to GDS            22:08 - 22:48 flow variant ``base``
top ECO rounds                   22:48 - 23:08 eco 102 cells free and 195 nets, eco2 35 and 65, eco3 24 and 36
layout checks                    23:08 - 23:31 xprop, scan shift at both levels, channels, floorplan, utilization,
                                               strict antenna reading: pass
top sign-off                     23:21 - 23:50 verifier_signoff_8: SIGNOFF PASS verifier, 31 passed
checks on sign-off results       23:50 - 23:59 flat_8 (four runs) and clock_7: all pass
================================ ============= =============================================================

The figures, each equal to make_signoff_6's:

=============================== ===================================================================================
Figure                          make_signoff_7
=============================== ===================================================================================
partition, hg_signoff_10        setup +0.180 ns (slow), hold +0.040 ns (fast), 42.97 mW, RTL simulation 17.7 s
top, verifier_signoff_8         setup +0.210 ns (slow), hold +0.044 ns (fast), 196.38 mW, 12,996 synthesized cells,
                                RTL simulation 19.1 s
flat_8, platform Liberty        slow setup +0.210, hold +0.141, recovery +3.092, removal +0.618 ns; fast setup
                                +2.619, hold +0.044, recovery +6.178, removal +0.219 ns
flat_8, kit Liberty 0.1.4       slow setup +0.056, hold +0.103, recovery +3.018, removal +0.600 ns; fast setup
                                +2.537, hold +0.015, recovery +6.129, removal +0.209 ns
clock_7                         core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk 0.119, rd_clk 0.087 to 0.088,
                                hclk 0.011 ns of skew
antenna_verifier_8              three gates over 200 and none over 220: 201.67, 200.85, 200.10
utilization                     54.04%
=============================== ===================================================================================

The partition's sign-off took 1 h 13 min here against 2 h 37 min in make_signoff_6, most of it the kit's DRC with
its extra rules (4,389 s against 9,358 s). Both levels' benches stayed well under sign-off's 40 s of RTL simulation
this time (17.7 s and 19.1 s, against 30.6 s and 42.6 s in make_signoff_6), since the figure is wall time and moves
with the load on the machine. The log is outside the repository and was read during and after the run.
