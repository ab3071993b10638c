make signoff and release 1.0 from a clean checkout (make_signoff_4)
===================================================================

``make signoff NUM_CORES=8`` ran from a fresh clone of e5181b6, with build/ a link to the build folder of
make_signoff_3. No stage of the flow was redone: every source that the flow reads had the content that the folder had
been built from, so both levels went to sign-off with make_signoff_3's databases. The sign-off runs, the release runs,
the project's checks and the hand-off views all ran anew. The result is SIGNOFF PASS at both levels and at both levels'
release bars. Every project check passes except the strict antenna reading, which still finds three gates just over
the ratio of 200.

Before the run, ``scripts/source_stamps.py restore`` found 135 files equal to the folder's record, 19 changed and 4 new.
The record had been saved in make_signoff_3's clone before that clone was moved forward, so the top's third ECO script
and 22 other files looked newer than the results built from them, and make would have run eco3 again. The files of the
fresh clone that equal the make_signoff_3 clone's files (145 of 158, every source of the flow among them) were given
that clone's times by a one-off command, and ``make -n`` then showed no flow step. The 13 that differ are documents,
run records, the two routed pictures and signoff/pending. A flow target run by hand after a pull leaves the record
behind in this way, so ``make source-stamps`` must be run after every pull into a clone that shares a build folder.

Timeline
--------

================================ ============= =========================================================
Step                             UTC           Result
================================ ============= =========================================================
partition sign-off               22:44 - 01:24 hg_signoff_7: SIGNOFF PASS head_group, 30 passed
top flow                         22:44         nothing to do (final, eco, eco2, eco3 up to date)
top sign-off                     01:24 - 02:26 verifier_signoff_5: SIGNOFF PASS verifier, 31 passed
release runs, both levels        01:25 - 02:26 release_hg_1 and release_verifier_1, ``make -k -j2
                                               release-head_group release-verifier``: both SIGNOFF PASS
layout checks                    01:24 - 03:40 xprop, scan shift, channels, floorplan, utilization pass;
                                               strict antenna reading fails (antenna_verifier_5)
flat timing, clock tree          02:27 - 02:48 flat_5 and clock_4, run beside the layout checks (below)
hand-off views                   02:51 - 02:56 views_4, ``make -j4 views`` on an emptied build/views
================================ ============= =========================================================

``make release`` runs the release runs after the whole of ``make signoff``. Here they were started by hand as soon as
the partition's sign-off had passed, since they read no output of the project's checks, and the top's release run
reads only the partition's sign-off report. The checks that read sign-off's outputs were run by hand too, each corner
of flat timing in a work folder of its own (``make flat-timing CHECKS_WORK=...``), because ``make signoff`` runs them
one after the other after the strict antenna reading (53 minutes in make_signoff_3) and would have ended after this record was due.

Partition (hg_signoff_7)
------------------------

::

    PASS  bench        17 of 17 items passed, 275 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  clocks       22 of 22 items passed, 553 s
    PASS  gatesim      24 of 24 items passed, 620 s
    PASS  mutants      2 of 2 items passed, 799 s
    PASS  lvs          10 of 10 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 9614 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS head_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal hg_signoff_6's: setup +0.180 ns (slow), hold +0.040 ns (fast), 42.97 mW, IR drop 0.091%, 37,672
logic cells, coverage 99.59% of lines and 97.40% of branches, mutants 29 of 30 and 18 of 20. The kit's extra DRC rules
took 9,614 s.

Top (verifier_signoff_5)
------------------------

::

    PASS  electrical   19 of 19 items passed, 715 s
    PASS  bench        21 of 21 items passed, 720 s
    PASS  slack        36 of 36 items passed, 726 s
    PASS  gatesim      24 of 24 items passed, 1421 s
    PASS  mutants      2 of 2 items passed, 2725 s
    PASS  lvs          11 of 11 items passed, 3013 s
    PASS  drc          3 of 3 items passed, 3656 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS verifier: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.210 ns (slow), hold +0.044 ns (fast), 196.38 mW, IR drop 0.137%, die 2,827.68 by 4,278.96 um (12.10 mm2,
width over height 0.661), coverage 99.68% and 97.24%, mutants 29 of 30 and 19 of 20. The partitions and SRAMs are
black boxes to its DRC and LVS.

Release runs
------------

``signoff run --release`` of each level, into build/signoff/release_head_group and build/signoff/release_verifier:

::

    SIGNOFF PASS head_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS verifier: 31 passed; not applicable: frozen, rebuilt, faults

Both gave the figures of the sign-off runs above. A release run of more than 10,000 cells leaves out the kit's extra
DRC rules, so the partition's drc took 2,606 s there.

Project checks
--------------

=========================== ============================================================================== ======
Check                       Result                                                                         Status
=========================== ============================================================================== ======
xprop, RTL and netlists     9,673 output samples, 16 verdicts, 2 replays, 5 register reads, none unknown   pass
scan-shift, partition       chains of 6,322, 657 and 601 flops                                             pass
scan-shift, top             all 14 chains, through the four partitions                                     pass
channels                    20.00 um between each pair of partitions                                       pass
floorplan check, top        FLOORPLAN CHECK PASSED                                                         pass
utilization, partition      54.04% of 1,823,107 um2 placeable (band 53% to 55%)                            pass
flat timing, slow           setup +0.210, hold +0.141, recovery +3.092, removal +0.618 ns                  pass
flat timing, fast           setup +2.619, hold +0.044, recovery +6.178, removal +0.219 ns                  pass
flat timing, slow, kit lib  setup +0.056, hold +0.103, recovery +3.018, removal +0.600 ns                  pass
flat timing, fast, kit lib  setup +2.537, hold +0.015, recovery +6.129, removal +0.209 ns                  pass
clock tree                  core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk skew 0.119, rd_clk 0.088,     pass
                            hclk 0.011 ns
antenna, strict reading     three gates over 200: 200.10 (east strip), 200.85 and 201.67 (partition)       FAIL
=========================== ============================================================================== ======

Flat timing with the kit's later Liberty now passes at both corners, so kit_liberty_revision has left the pending
list. Its fast hold margin is thin (+0.015 ns against +0.044 ns with the flow platform's Liberty). All 32,579 register
reset pins have a recovery check, and doc/reset_timing.rst was generated again from these logs, with the same 35
sources and figures as make_signoff_3.

The clock-tree check as committed at e5181b6 read the top's first ECO variant and the flow's own extraction when run
outside make, because its default variant was ``eco`` for both levels and it looked for sign-off's parasitics under
an old file name. That first reading (core_clk 2.799 to 3.469 ns) is not used. The script now takes each level's
variant from flow/flow.mk and sign-off's slow SPEF by its corner name, and prints the files that it read. Run again
on the same build, it read eco3 and both levels' sign-off SPEF (clock_4):

::

    clock        flops  min (ns)  max (ns) skew (ns)       limits
    core_clk     27492     2.856     3.546     0.690    5.1 / 0.8
    wr_clk        2404     1.649     1.768     0.119    4.6 / 0.5
    rd_clk0        657     1.028     1.115     0.088    2.7 / 0.5
    rd_clk1        657     1.025     1.112     0.087    2.7 / 0.5
    rd_clk2        657     1.025     1.113     0.087    2.7 / 0.5
    rd_clk3        657     1.028     1.116     0.088    2.7 / 0.5
    hclk            55     0.516     0.527     0.011      - / 0.5

The strict antenna reading of the final top GDS (antenna_verifier_5, 02:49 to 03:40) found the same 24 markers on the
same three gates as antenna_verifier_4, with sums over Metal1 to Metal4 of 200.10, 200.85 and 201.67. This is the one
project check that fails, so ``make signoff`` exits with a failure. Each gate has most of its ratio on Metal4 (192.1,
196.7 and 197.5), and OpenROAD's own check passed them at the end of routing. A scripted ECO on both routed databases
that runs the flow's antenna repair with a ratio margin of a few percent, followed by an incremental detailed route,
would protect them. It changes the partition, so both levels would have to be signed off again (about four hours).

core_clk's skew across the levels is 0.690 ns against the first layout's 0.503 ns, within the 0.8 ns limit. Its
registers in the top are reached at 3.346 to 3.444 ns and those of the partitions at 2.856 to 3.546 ns.

Hand-off views (views_4)
------------------------

build/views and build/views_work were emptied first, so that every view was written again, and ``make -j4 views``
took 5 min 11 s with exit status 0. The manifest lists 24 files of 391,768,385 bytes. Every copy equals its origin and
every origin is a file that the sign-off runs read, every cell reference of the merged GDS resolves, and each hand-off
SDC gives the sign-off constraints' worst slacks::

    views-lef: verifier, 2827.68 by 4278.96 um, 850 pins
    views-gds: head_group placed 4 times
    views-gds: RM_IHPSG13_1P_256x32_c2_bm_bist placed 2 times
    views-gds: RM_IHPSG13_1P_512x64_c2_bm_bist placed 16 times
    views-gds: PASS build/views/verifier.gds
    views-sdc-readback: PASS: largest difference 0.000 ps, allowed 1.000 ps
    views-inputs: PASS: 8 inputs of build/signoff/verifier/report.json and 8 copies, 0 failed
    views-inputs: PASS: 2 inputs of build/signoff/head_group/report.json and 4 copies, 0 failed

The slacks read back (func: setup +0.210 ns at slow, hold +0.044 ns at fast) and the clock tree paths of the three
Liberty views equal views_2's to the last digit, so the insertion table in the integration notes stands.

The routed pictures runs/head_group_routed.png and runs/verifier_routed.png were drawn in make_signoff_3 from the
GDS files that this run signed off, so they were not drawn again.

What failed or went unchecked
-----------------------------

* The strict antenna reading (above), listed in signoff/pending as antenna_strict.
* The bench took longer than the 40 s that sign-off asks of all its RTL runs together: 40.8 s in hg_signoff_7, 43.1 s
  in verifier_signoff_5, and 46.8 s and 45.2 s in the release runs, against about 36 s in earlier runs on a quieter
  machine. Sign-off has no check on it, and every run passed, but the gate-level and mutant runs repeat the bench
  many times, so a shorter run list would be safer.
* The flow results are make_signoff_3's. No level was built from synthesis in this run. The last build of both levels
  from an empty build folder was make_signoff_1, on the first layout.
* ``make signoff`` itself ran its flat timing after the antenna reading, from 03:40. Its runs with the platform's
  Liberty at slow and fast and with the kit's at slow passed with flat_5's figures. The fourth (the kit's at fast)
  and the clock-tree check after it were stopped at 04:27 so that this run could land, so ``make signoff`` did not
  end by itself. flat_5 and clock_4 above give those two checks.
* The STA-1648 weakness recorded in make_signoff_2 is unchanged.
