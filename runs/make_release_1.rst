Release 1.1 from a clean checkout (make_release_1, eco1_rebuild_1)
==================================================================

Release 1.1 is commit cc93a88. ``make release NUM_CORES=8`` ran from a fresh clone of that commit with build/ a link
to a copy of make_signoff_7's build folder, as the previous runs of release 1.1 had left it (eco1_flow_2,
eco1_signoff_1, release_verifier_eco1_1, release_hg_2, views_eco1_1). The target runs ``make signoff`` (release 1.0's
two levels, the ECO and its sign-off, and the project's checks on both tops), then ``signoff run --release`` for
head_group and verifier_eco1 side by side, then ``make -j4 views-eco1``. It ran from 02:11:51 to 04:16:24 UTC on
2026-12-23 (2 h 04 min) and ended with exit status 0: SIGNOFF PASS at every level and at both release bars, every
project check passing on release 1.0's and release 1.1's tops, and every figure equal to the earlier runs of each.
The log is outside the repository and was read during and after the run.

The build folder was kept by content (scripts/source_stamps.py): 181 of the checkout's 182 tracked files had the
content recorded in the cache, and the one that differed, runs/runs.csv, is read by no stage. So make redid no layout
stage: both levels' flows and ECO rounds and the ECO's variant ``func_eco1`` were up to date. It synthesized the
patched top again, since the patched copy under build/eco1 was newer than its netlist (the netlist came out equal to
the one signed off in eco1_signoff_1 but for the source paths in its attributes). Every sign-off run and every project
check ran in full. A second run below (eco1_rebuild_1) rebuilt the ECO's stage itself from the same commit.

================================ ============= ==================================================================
Step                             UTC           Result
================================ ============= ==================================================================
patched top, synthesis           02:11 - 02:12 13,295 cells, as in eco1_signoff_1
layout checks, both tops         02:12 - 02:37 xprop, scan shift at both levels, channels, floorplan, utilization,
                                               strict antenna reading: pass on release 1.0's and 1.1's top
partition sign-off               02:12 - 03:14 hg_signoff_11: SIGNOFF PASS head_group, 30 passed
top sign-offs, side by side      03:14 - 03:33 verifier_signoff_9: SIGNOFF PASS verifier, 31 passed;
                                               eco1_signoff_2: SIGNOFF PASS verifier_eco1, 32 passed
checks on sign-off's outputs     03:33 - 03:51 flat timing (eight runs), clock tree, scan enable on both tops: pass
release bars, side by side       03:51 - 04:14 release_hg_3: SIGNOFF PASS head_group, 30 passed;
                                               release_verifier_eco1_2: SIGNOFF PASS verifier_eco1, 32 passed
hand-off views of the ECO's top  04:14 - 04:16 views_eco1_2: 24 files, every views check passes
================================ ============= ==================================================================

Figures
-------

Each figure below is equal to that of the run in the last column, which ran on the same databases in the previous
session. Sign-off's figures are read from each run's report.json.

=============================== ======================================================= ===========================
Figure                          make_release_1                                          equal to
=============================== ======================================================= ===========================
partition (hg_signoff_11)       setup +0.180 ns (slow), hold +0.040 ns (fast), 42.97 mW hg_signoff_10
release 1.0 top                 setup +0.210 ns (slow), hold +0.044 ns (fast), 196.38   verifier_signoff_8
(verifier_signoff_9)            mW, 12,996 synthesized cells
release 1.1 top                 setup +0.277 ns (slow), hold +0.043 ns (fast), 196.40   eco1_signoff_1
(eco1_signoff_2)                mW, 13,295 synthesized cells; 68 cells added, 0
                                removed, resized or moved, 209 nets rerouted
mutants, all and control        partition 29 of 30 and 18 of 20; release 1.0's top 29   hg_signoff_10,
                                and 19; release 1.1's top 30 and 19                     verifier_signoff_8,
                                                                                        eco1_signoff_1
flat timing, release 1.0's top  platform Liberty: slow setup +0.210, hold +0.141,       flat_8
(flat_9)                        recovery +3.092, removal +0.618 ns; fast setup +2.619,
                                hold +0.044, recovery +6.178, removal +0.219 ns. Kit
                                0.1.4: slow setup +0.056, hold +0.103; fast setup
                                +2.537, hold +0.015 ns
flat timing, release 1.1's top  platform Liberty: slow setup +0.277, hold +0.137,       flat_eco1_1
(flat_eco1_2)                   recovery +3.092, removal +0.618 ns; fast setup +2.621,
                                hold +0.043, recovery +6.178, removal +0.219 ns. Kit
                                0.1.4: slow setup +0.138, hold +0.098; fast setup
                                +2.537, hold +0.015 ns
clock tree (clock_8,            core_clk 2.856 to 3.546 ns, skew 0.690 ns (27,492 flops clock_7, clock_eco1_1
clock_eco1_2)                   in 1.0, 27,494 in 1.1); wr_clk 0.119, rd_clk 0.087 to
                                0.088 ns; hclk 0.011 ns (1.0) and 0.008 ns (1.1)
scan enable (scan_enable_3,     32,579 scan-enable pins and 248 clock-gate enables on   scan_enable_2
scan_enable_eco1_2)             each top; slow setup +6.547 ns, fast hold +0.598 ns;
                                43,500 tree pins, worst slew 1.511 ns (slow) and 0.543
                                ns (fast), none over a limit
strict antenna reading          three gates over 200, none over 220: 201.67, 200.85,    antenna_verifier_8,
(antenna_verifier_9,            200.10 on both tops                                     antenna_eco1_1
antenna_eco1_2)
utilization                     54.04%                                                  make_signoff_7
hand-off views (views_eco1_2)   24 files, 392,399,410 bytes; SDC read-back 0.000 ps     views_eco1_1
paths that the patch touches    address decode into read data +0.210 ns (1.0) and       eco1_paths_1
(eco1_paths_2)                  +0.277 ns (1.1); count log leg +6.142 and +5.967 ns
=============================== ======================================================= ===========================

``make eco1-paths`` (eco1_paths_2) ran after the release target, on its sign-off runs verifier and verifier_eco1,
in 54 s.

The hand-off views are 12 bytes longer than views_eco1_1's: sign-off extracted the top's and the partition's SPEF
again, and each file's ``*DATE`` line names a longer day ("Wednesday"). No other byte of the 24 files differs. Make
wrote the netlists, the SPEF, the top's Liberty views and the SDC again from this run's sign-off. The GDS, the LEF and
the partition's Liberty copies, with the GDS check's report, were up to date from views_eco1_1, since their inputs
had not changed, and the views' input check compared every copy with this run's sign-off inputs (pass). The views
were then all written afresh in eco1_rebuild_1 below.

Sign-off's RTL simulation took 24.4 s (partition), 16.2 s (release 1.0's top) and 18.3 s (release 1.1's top), all
under the 40 s that sign-off allows; it is wall time and moves with the load on the machine. Sign-off's antenna check
again notes the partition's inputs as not checked, for want of ANTENNAGATEAREA in its LEF, so the pending row
antenna_strict stands as it was.

The ECO's stage rebuilt (eco1_rebuild_1)
----------------------------------------

To show that the ECO's database comes from the committed files and not only from the cache, a second fresh clone of
cc93a88 ran on a copy of make_release_1's build folder from which the ECO's results were removed (build/eco1, the
variant ``func_eco1`` and sign-off's run verifier_eco1). ``make eco1 NUM_CORES=8`` then applied the patches,
synthesized the patched top and ran the ECO's round on release 1.0's final top, 04:19 to 04:27 (8 min), and
``signoff run signoff/verifier_eco1.toml`` followed, to 04:45 (eco1_signoff_3). With the views removed as well,
``make -j4 views-eco1`` wrote all 24 files afresh, 04:51 to 04:53 (views_eco1_3).

* The ECO's 6_final.odb and 6_final.def are byte for byte those of make_release_1. Its 6_final.gds differs only in
  the dates of its 273 library and structure records (compared by a one-off script outside the repository, which
  blanks those dates before hashing).
* The patched top's netlist equals make_release_1's but for the source paths in its attributes.
* eco1_signoff_3: SIGNOFF PASS verifier_eco1, 32 passed. Every figure in its report.json equals eco1_signoff_2's but
  the RTL simulation's wall time (26.3 s against 18.3 s).
* views_eco1_3: every views check passes (GDS check, SDC read-back 0.000 ps, inputs); 24 files, 392,399,410 bytes,
  equal to views_eco1_2's but for the GDS's record dates and the SPEF's ``*DATE`` lines.

Layout picture
--------------

runs/verifier_eco1_region.png was drawn again from make_release_1's ECO database (``make image-eco1-region``, 68 added
cells in red over a window of 261.5 by 411.6 um from (2471.3, 2500.7) um). The picture committed before was drawn from
another of the ECO's databases: its window and the added cells' places differ from those of the released database,
which is the one eco1_flow_2 made (the released DEF equals that of make_signoff_7's build folder byte for byte).

What this run does not show
---------------------------

* Release 1.0's two levels were not built again here: their databases came from make_signoff_7, which rebuilt them from
  an empty build folder with every figure equal to release 1.0's. Both their sign-offs and every project check ran
  again on them.
* The weaknesses listed in runs/eco1.rst stand: the bench proves the read/write boundary of a LOG read at the pointer
  only between two adjacent request cycles, and sign-off's antenna check cannot see behind the partition's abstract
  (antenna_strict in signoff/pending).
