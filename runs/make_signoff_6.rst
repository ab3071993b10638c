make signoff from an empty build folder on a new machine (make_signoff_6)
==========================================================================

The machine that held the build folder of release 1.0 and make_signoff_5 was replaced, and the folder went with it.
``make signoff NUM_CORES=8`` then ran from a fresh clone of a39e97d with build/ a link to an empty folder, on the new
machine (Debian 13, OpenROAD 26Q2, Yosys 0.69, signoff 1.6d, 15 cores). Every result was built again from committed
files: both levels from synthesis to GDS, the partition's ECO and views, the top's three ECO rounds, both sign-off
runs and every project check. a39e97d differs from a827eaa only in the hand-off abstract's antenna values (views,
which ``make signoff`` does not build), the pending list, the run records and the documents.

It ran from 11:36:55 to 17:16:51 UTC (5 h 40 min) and ended by itself with exit status 0: SIGNOFF PASS at both
levels, every project check passing, and every figure equal to release 1.0's to the last digit.

Timeline
--------

================================ ============= =========================================================
Step                             UTC           Result
================================ ============= =========================================================
partition, synthesis to GDS      11:37 - 12:53 flow variant ``base``
partition ECO and views          12:53 - 13:22 8 clock buffers, 345 cells free, 687 nets routed again,
                                               as hg_eco_3; one timing view per corner
partition sign-off               13:22 - 15:59 hg_signoff_9: SIGNOFF PASS head_group, 30 passed
top, synthesis to GDS            13:22 - 14:41 flow variant ``base``; detailed route 3,737 s, 0 antenna pins
top ECO rounds                   14:41 - 15:21 eco 102 cells free and 195 nets, eco2 35 and 65, eco3 24
                                               and 36 (make_signoff_3: 102 and 195, 35 and 65)
layout checks                    15:21 - 16:22 xprop, scan shift at both levels, channels, floorplan,
                                               utilization, strict antenna reading (15:25 - 16:22): pass
top sign-off                     16:22 - 16:58 verifier_signoff_7: SIGNOFF PASS verifier, 31 passed
checks on sign-off results       16:58 - 17:17 flat_7 (four runs) and clock_6: all pass
================================ ============= =========================================================

Partition (hg_signoff_9)
------------------------

Groups from sign-off's report.json (not applicable: frozen, rebuilt, levels, faults)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  mutants      2 of 2 items passed, 704 s
    PASS  gatesim      24 of 24 items passed, 474 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  rtl          6 of 6 items passed, 589 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  crossings    6 of 6 items passed, 168 s
    PASS  placement    3 of 3 items passed, 186 s
    PASS  macros       7 of 7 items passed, 203 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  routing      6 of 6 items passed, 530 s
    PASS  antenna      1 of 1 items passed, 115 s
    PASS  power        5 of 5 items passed, 610 s
    PASS  ir           2 of 2 items passed, 772 s
    PASS  drc          3 of 3 items passed, 9358 s
    PASS  lvs          10 of 10 items passed, 996 s
    PASS  corners      12 of 12 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  clocks       22 of 22 items passed, 435 s
    PASS  electrical   19 of 19 items passed, 197 s
    PASS  sdc          24 of 24 items passed, 443 s
    PASS  constrained  19 of 19 items passed, 437 s
    PASS  exceptions   3 of 3 items passed, 437 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    PASS

The figures equal hg_signoff_7's and hg_signoff_8's: setup +0.180 ns (slow), hold +0.040 ns (fast), 42.97 mW, IR
drop 0.091%, 37,672 logic cells (40,593 with buffers and ties), 985,263 um2 of standard cells, coverage 99.59% of
lines and 97.40% of branches, mutants 29 of 30 and 18 of 20, die 2,400.00 by 1,050.84 um. The bench's RTL runs took
30.6 s together (sign-off asks 40 s).

Top (verifier_signoff_7)
------------------------

Groups from sign-off's report.json (not applicable: frozen, rebuilt, faults)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        21 of 21 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 1499 s
    PASS  gatesim      24 of 24 items passed, 415 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  rtl          6 of 6 items passed, 100 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  crossings    7 of 7 items passed, 104 s
    PASS  placement    3 of 3 items passed, 101 s
    PASS  macros       11 of 11 items passed, 401 s
    PASS  grid         7 of 7 items passed, 262 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  antenna      1 of 1 items passed, 92 s
    PASS  power        9 of 9 items passed, 652 s
    PASS  ir           2 of 2 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 2157 s
    PASS  lvs          11 of 11 items passed, 1629 s
    PASS  corners      12 of 12 items passed, 311 s
    PASS  parasitics   3 of 3 items passed, 298 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  clocks       16 of 16 items passed, 599 s
    PASS  electrical   19 of 19 items passed, 299 s
    PASS  sdc          28 of 28 items passed, 607 s
    PASS  constrained  19 of 19 items passed, 599 s
    PASS  exceptions   3 of 3 items passed, 600 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Setup +0.210 ns (slow), hold +0.044 ns (fast), 196.38 mW, IR drop 0.137%, 12,996 synthesized cells, die 2,827.68 by
4,278.96 um (12.10 mm2, width over height 0.661), coverage 99.68% and 97.24%, mutants 29 of 30 and 19 of 20: the
figures of verifier_signoff_5 and verifier_signoff_6. The bench's RTL runs took 42.6 s together, over the 40 s that
sign-off asks; sign-off has no check on it and every run passed. Sign-off's antenna check passes and notes, as before,
"not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of head_group".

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
antenna, strict reading     24 markers, none over 220; listed over 200: 201.67 and 200.85 (partition),     pass
                            200.10 (east strip)
flat timing, slow           setup +0.210, hold +0.141, recovery +3.092, removal +0.618 ns                  pass
flat timing, fast           setup +2.619, hold +0.044, recovery +6.178, removal +0.219 ns                  pass
flat timing, slow, kit lib  setup +0.056, hold +0.103, recovery +3.018, removal +0.600 ns                  pass
flat timing, fast, kit lib  setup +2.537, hold +0.015, recovery +6.129, removal +0.209 ns                  pass
clock tree                  core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk skew 0.119, rd_clk 0.087 to    pass
                            0.088, hclk 0.011 ns
=========================== ============================================================================== ======

The strict antenna reading (antenna_verifier_7) printed::

    antenna: over the kit's ratio of 200, within the strict reading's 220: head_group: ratio 201.67 from Metal4 up (Metal4 alone 197.46), 2 gate areas at (589.84, 467.76), (590.73, 466.16)
    antenna: over the kit's ratio of 200, within the strict reading's 220: head_group: ratio 200.85 from Metal4 up (Metal4 alone 196.74), 2 gate areas at (889.36, 490.44), (890.25, 488.84)
    antenna: over the kit's ratio of 200, within the strict reading's 220: verifier: ratio 200.10 from Metal4 up (Metal4 alone 192.12), 2 gate areas at (2537.38, 2503.28), (2537.38, 2505.08)
    antenna: PASS: 3 gates over the kit's ratio of 200 in the strict reading of build/verifier/results/ihp-sg13g2/verifier/eco3/6_final.gds, none over 220 (listed above), and no other marker

and the clock-tree check (clock_6)::

    clock        flops  min (ns)  max (ns) skew (ns)       limits
    core_clk     27492     2.856     3.546     0.690    5.1 / 0.8
    wr_clk        2404     1.649     1.768     0.119    4.6 / 0.5
    rd_clk0        657     1.028     1.115     0.088    2.7 / 0.5
    rd_clk1        657     1.025     1.112     0.087    2.7 / 0.5
    rd_clk2        657     1.025     1.113     0.087    2.7 / 0.5
    rd_clk3        657     1.028     1.116     0.088    2.7 / 0.5
    hclk            55     0.516     0.527     0.011      - / 0.5

Rebuilt, not copied
-------------------

The old folder's files could not be compared byte for byte, since they were lost with the machine. The rebuild gave
the same counts at every step that the records of make_signoff_3 give (the partition ECO's 8 clock buffers, 345 free
cells and 687 nets; the top rounds' 102 and 195, 35 and 65), the same sign-off figures at both levels to the last
digit (cell areas 985,262.75 and 279,804.07 um2, wire capacitance, slacks, power, drop), the same three antenna
gates at the same places and the same flat-timing and clock-tree tables. Each GDS holds its write time in the
headers of its library and of every structure, so a GDS's sha1 changes at every merge; in rebuild_hg_1 every
database and netlist had the same sha1 as the old folder's and only the GDS differed.

Hand-off views (views_5)
------------------------

After the run, ``make -j4 views`` on the same folder (build/views empty) took 3 min 23 s with exit status 0. It is the
first views run with the abstract's antenna values::

    views-lef: pins with ANTENNAGATEAREA 665, ANTENNADIFFAREA 154, ANTENNAPARTIALMETALAREA 817, ANTENNAPARTIALCUTAREA 817, gate or diffusion area by layer 129
    views-lef: verifier, 2827.68 by 4278.96 um, 850 pins
    views-gds: PASS build/views/verifier.gds
    views-sdc-readback: PASS: largest difference 0.000 ps, allowed 1.000 ps
    views-inputs: PASS: 8 inputs of build/signoff/verifier/report.json and 8 copies, 0 failed
    views-inputs: PASS: 2 inputs of build/signoff/head_group/report.json and 4 copies, 0 failed
    views-manifest: 24 files, 392036257 bytes, in build/views/MANIFEST

The layout pictures runs/head_group_routed.png and runs/verifier_routed.png were drawn from release 1.0's GDS and
were not drawn again.

What failed or went unchecked
-----------------------------

* Nothing failed. The three gates over 200 stay in signoff/pending as antenna_strict ('tool:'): sign-off's own
  antenna check, tried again here, still notes the partition's inputs as not checked.
* The top's bench took 42.6 s over the 40 s that sign-off asks of its RTL runs together; every run passed.
* The release runs were not run again.
* The STA-1648 weakness recorded in make_signoff_2 is unchanged.
