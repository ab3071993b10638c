make signoff from a clean clone (make_signoff_1)
================================================

``make signoff NUM_CORES=8`` on a fresh clone of commit c614a3a, with an empty build folder (a link to a folder of
its own under /var/cache), on the 15-core machine. It started at 03:55 UTC. Two later commits (fb009d8 and
5fa66cf) were pulled into the clone at 05:05, while it was repairing the partition; they change only the
project's checks (the strict antenna check, its place in ``make checks``), the CI script, the pending list and the
run table, none of which any step had read by then. The RTL, constraints, flow scripts and sign-off
configurations that the run read are those of c614a3a, and they are unchanged up to the commit that lands this
record. The log is the clone's build/make_signoff.log; the figures below are quoted from it and from the two
report.json files.

Timeline
--------

============================== ============= ===========================================================
Step                           UTC           Result
============================== ============= ===========================================================
partition, synthesis to GDS    03:55 - 04:48 0 routing violations
partition ECO and views        04:48 - 05:30 parasitics, ECO (slow setup -0.293 to +0.050 ns, fast hold
                                             -0.107 to +0.050 ns; 473 cells free, 943 nets routed again,
                                             0 violations), report, GDS, one view per corner
partition sign-off             05:30 - 06:37 SIGNOFF PASS head_group, 30 passed (hg_signoff_5), beside
                                             the top's flow
top, synthesis to GDS          05:30 - 06:22 detailed route from 12,143 violations to 0
top ECO rounds                 06:22 - 07:02 eco: setup -0.801 to +0.273 ns, fast hold -0.096 to +0.053 ns
                                             (140 cells free, 298 nets); eco2: setup +0.075 to +0.309 ns
                                             (25 free, 41 nets); eco3: 11 SRAM inputs over 0.45 ns
                                             buffered (17 free, 22 nets); each 0 violations
top sign-off                   07:02 - 07:30 SIGNOFF FAIL verifier: 30 passed, record failed
                                             (verifier_signoff_2)
checks on flow results         07:02 - 08:13 beside the top's sign-off; utilization and antennas fail
checks on sign-off results     08:13 - 08:41 flat timing and clock trees pass
end                            08:41         make signoff exit status 2 after 17,167 s
============================== ============= ===========================================================

The partition built here is the one signed off in the development checkout: its ECO started from the same
slack (-0.2934 ns setup, -0.1515 ns hold) and hg_signoff_5 gives hg_signoff_4's figures to the last digit (setup
+0.039082 ns, hold +0.034964 ns, 39.2867 mW). The top is not: here it was routed on the views of the partition's
ECO from the start, where the development top was routed on the views before it, so its rounds started from
-0.801 ns instead of -1.062 ns and ended elsewhere.

Partition sign-off (hg_signoff_5)
---------------------------------

::

    PASS  drc          3 of 3 items passed, 4016 s
    PASS  lvs          10 of 10 items passed, 789 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS head_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.039 ns (slow), hold +0.035 ns (fast), 39.29 mW on the workload, IR drop 0.0875%, 37,672 logic cells,
7,580 registers, DRC with the kit's extra rules and LVS clean.

Top sign-off (verifier_signoff_2)
---------------------------------

::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  electrical   19 of 19 items passed, 196 s
    PASS  ir           2 of 2 items passed, 617 s
    PASS  lvs          11 of 11 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1632 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       18 of 20 items passed, 0 s
            fail power_mw: 182.88, recorded as 25.72 (within 0.514)
            fail setup_slack_ns: 0.31271, recorded as 0.13178 (within 0.167)
    SIGNOFF FAIL verifier (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every check of the design passed: setup +0.313 ns, hold +0.048 ns, no slew, capacitance or fanout over a limit,
DRC and LVS clean (the partitions and SRAMs as black boxes, checked at their own level or by the kit), IR drop
0.141%, levels on the partition's run of the same build. Only ``record`` failed, on two figures that had moved since
runs/signoff.csv was written from verifier_signoff_1: the setup slack of this top, and the power, which now holds
the four partitions (157.32 mW as macros) since their own run had ended before the top's, where verifier_signoff_1
had counted the top's own logic and SRAMs only (25.72 mW). ``signoff run signoff/verifier.toml --only power,slack
--record`` on the same build (verifier_record) then wrote power_mw 182.885, setup_slack_ns 0.312705 and
hold_slack_ns 0.048354 into runs/signoff.csv, which this commit carries. A whole run of the top has not been made
since, so SIGNOFF PASS of the top is not yet shown.

Project checks
--------------

=================== =======================================================================================
Check               Result
=================== =======================================================================================
xprop               PASS on the RTL and on both synthesized netlists (9,673 output samples, 16 verdicts, 2
                    replays, 5 register reads)
scan-shift          PASS: partition chains of 6,322, 657 and 601 flops; all 14 top chains (2,204, 55 and four
                    times the partition's three) on the eco3 netlist
channels            PASS: 20 um between the partitions, 30 um from the core's west edge
utilization         FAIL: 59.05% of the partition's placeable area against 54% (band 50% to 58%); 54% would
                    need a die of 2,037.7 x 1,245.5 um against 1,972.8 x 1,205.8 um
antenna             FAIL: 34 markers on four gates of the top's GDS (antenna_verifier_2): 231.8 inside the
                    partition's SRAM (partition cell), 219.4 and 211.1 inside the lower log SRAM, 200.3 in the
                    east strip
flat-timing, slow   PASS: setup +0.077, hold +0.172, recovery +2.628, removal +0.466 ns
flat-timing, fast   PASS: setup +2.519, hold +0.048, recovery +6.029, removal +0.153 ns
clock-tree          PASS: core_clk 2.811 to 3.314 ns over 27,492 registers (skew 0.503 ns; limits 5.1 and
                    0.8), wr_clk 1.802 to 1.936 ns (0.134), rd_clk 0.112 to 0.113 ns of skew in each group,
                    hclk 0.010 ns; the 18 macro clock pins at 2.869 to 3.210 ns, not judged
=================== =======================================================================================

The target ended with exit status 2, from the top's ``record`` item, the utilization check and the antenna
check, each of which is listed in signoff/pending or renewed as above.

Layout picture: runs/verifier_routed.png (``make image-verifier-routed`` on this build).
