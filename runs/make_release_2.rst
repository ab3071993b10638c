Release 1.1 rebuilt from an empty build folder (make_release_2, signed_inputs_negative_1)
=======================================================================================

``make release NUM_CORES=8`` ran from a fresh clone of 2e30006 with build/ a link to an empty folder, on a machine
that had replaced the one of make_release_1 and had none of its build folders. 2e30006 is release 1.1 (cc93a88)
with the run records of make_release_1 and one change to three of the project's checks (below); no flow step, RTL,
bench, constraint or sign-off configuration differs from release 1.1's. The target built both levels of release
1.0 from synthesis to GDS, the top's three ECO rounds, the ECO of release 1.1 and every sign-off run, then the release
bars and the ECO's hand-off views. It ran from 05:37:06 to 07:37:31 UTC on 2026-12-23 (2 h 00 min on 15 cores, each
tool on 8 threads and two at a time where the target runs side by side) and ended with exit status 0. The log is
outside the repository and was read during and after the run.

================================ ============= =============================================================
Step (output written)            UTC           Result
================================ ============= =============================================================
partition, synthesis to GDS      05:37 - 06:00 flow variant ``base``
partition ECO and its views      06:00 - 06:10 flow variant ``eco``, one timing view per corner in a session of
                                               its own
top, synthesis to GDS            06:10 - 06:32 flow variant ``base``
top ECO rounds                   06:32 - 06:45 ``eco``, ``eco2``, ``eco3`` (release 1.0's final top)
partition sign-off               06:10 - 06:48 hg_signoff_12: SIGNOFF PASS head_group, 30 passed
release 1.1's ECO                06:45 - 06:49 patched top synthesized again (13,295 cells), flow variant
                                               ``func_eco1``
layout checks, both tops         06:45 - 07:05 xprop, scan shift, channels, floorplan, utilization, strict
                                               antenna reading: pass on release 1.0's and release 1.1's top
top sign-offs, side by side      06:48 - 07:18 verifier_signoff_10: SIGNOFF PASS verifier, 31 passed;
                                               eco1_signoff_4: SIGNOFF PASS verifier_eco1, 32 passed
checks on sign-off's outputs     07:18 - 07:26 flat timing (eight runs), clock tree and scan enable on both
                                               tops: pass, each reading sign-off's netlists and SPEF
release bars, side by side       07:26 - 07:37 release_hg_4: SIGNOFF PASS head_group, 30 passed;
                                               release_verifier_eco1_3: SIGNOFF PASS verifier_eco1, 32 passed
hand-off views of the ECO's top  07:37         views_eco1_4: 24 files, every views check passes
================================ ============= =============================================================

The times are those of each step's last output file; steps that make runs side by side overlap.

Figures
-------

Every figure below equals make_release_1's (runs/make_release_1.rst) to the digits given there. Sign-off's are read
from each run's report.json; at both release bars the record check found every figure equal to runs/signoff.csv
within its tolerance.

=============================== =====================================================================================
Figure                          make_release_2
=============================== =====================================================================================
partition (hg_signoff_12)       setup +0.180 ns (slow), hold +0.040 ns (fast), 42.97 mW; mutants 29 of 30, control 18
                                of 20; coverage 99.59% lines, 97.40% branches
release 1.0 top                 setup +0.210 ns (slow), hold +0.044 ns (fast), 196.38 mW, 12,996 synthesized cells;
(verifier_signoff_10)           mutants 29 of 30, control 19 of 20
release 1.1 top                 setup +0.277 ns (slow), hold +0.043 ns (fast), 196.40 mW, 13,295 synthesized cells;
(eco1_signoff_4)                68 cells added, 0 removed, resized or moved, 209 nets rerouted; every frozen item 0
                                changes; mutants 30 of 30, control 19 of 20
flat timing, release 1.0's top  platform Liberty: slow setup +0.210, hold +0.141, recovery +3.092, removal +0.618 ns;
(flat_10)                       fast setup +2.619, hold +0.044, recovery +6.178, removal +0.219 ns. Kit 0.1.4: slow
                                setup +0.056, hold +0.103; fast setup +2.537, hold +0.015 ns
flat timing, release 1.1's top  platform Liberty: slow setup +0.277, hold +0.137; fast setup +2.621, hold +0.043 ns,
(flat_eco1_3)                   recovery and removal as release 1.0's. Kit 0.1.4: slow setup +0.138, hold +0.098;
                                fast setup +2.537, hold +0.015 ns
clock tree (clock_9,            core_clk 2.856 to 3.546 ns, skew 0.690 ns (27,492 flops in 1.0, 27,494 in 1.1);
clock_eco1_3)                   wr_clk 0.119, rd_clk 0.087 to 0.088 ns; hclk 0.011 ns (1.0) and 0.008 ns (1.1)
scan enable (scan_enable_4,     32,579 scan-enable pins and 248 clock-gate enables on each top; slow setup +6.547 ns,
scan_enable_eco1_3)             fast hold +0.598 ns; 43,500 tree pins, worst slew 1.511 ns (slow) and 0.543 ns (fast)
strict antenna reading          three gates over 200, none over 220: 201.67, 200.85, 200.10 on both tops
(antenna_verifier_10,
antenna_eco1_3)
paths that the patch touches    address decode into read data +0.210 ns (1.0) and +0.277 ns (1.1); count log leg
(eco1_paths_3)                  +6.142 and +5.967 ns (``make eco1-paths`` after the run, 39 s)
hand-off views (views_eco1_4)   24 files, 392,399,410 bytes; GDS check, SDC read-back 0.000 ps and inputs pass
=============================== =====================================================================================

Sign-off's RTL simulation took 9.5 s (partition), 10.4 s (release 1.0's top) and 12.5 s (release 1.1's top), all
under the 40 s that sign-off allows; it is wall time and shorter on this machine. Sign-off's antenna check was tried
again at all three levels: it passes, and at both tops it again notes the partition's inputs as not checked, for want
of ANTENNAGATEAREA in its LEF, so the pending row antenna_strict stands as it was.

runs/views_eco1_manifest.txt is a copy of the views' MANIFEST from this run (sizes and SHA-256 of the 24 files), for a
later rebuild to compare with; the SPEF files' hashes move with their ``*DATE`` line and the GDS's with its record
dates, the others' should not. The final databases' SHA-256, for the same purpose:

=========================================================== ============= ==========================================
Database                                                    bytes         SHA-256 (first 16 digits)
=========================================================== ============= ==========================================
head_group, variant eco, 6_final.odb                        123,053,074   0a3e095d5a88bd04
head_group, variant eco, 6_final.def                        74,848,732    cb2741d08654ab05
verifier, variant eco3 (release 1.0), 6_final.odb           113,808,046   8cb8a814b143139e
verifier, variant eco3 (release 1.0), 6_final.def           51,536,513    b212b669c2ce4d93
verifier, variant func_eco1 (release 1.1), 6_final.odb      113,902,104   567e5da99e0398cc
verifier, variant func_eco1 (release 1.1), 6_final.def      51,597,711    efeae488f73e1567
=========================================================== ============= ==========================================

make_release_1's databases are gone with its machine and were never hashed, so these could not be compared with them;
the figures above are the comparison.

Checks on sign-off's outputs read only sign-off's files (signed_inputs_negative_1)
----------------------------------------------------------------------------------

Up to release 1.1, flat timing, scan-enable timing and the clock-tree check of release 1.0's top took the flow's
netlist or SPEF where sign-off's export or extraction was missing, without failing; only the ECO's top, named by
another sign-off run, failed then. From 2e30006 each of the three reads a final database's netlist from sign-off's
export (build/signoff/RUN/layout/final.v) and its parasitics from sign-off's extraction
(build/signoff/RUN/parasitics/CORNER.spef) for every level, and fails, naming the file, where one is missing. A dry
run of flat timing (DRY_RUN=1) still reads the placed databases without parasitics. In make_release_2 every one of
their runs read sign-off's files (each log names them) and passed with the figures above.

scripts/signed_inputs_negative.sh takes one input away at a time on a finished build folder and expects each check
to fail with the missing file named: the top's export or extraction through scratch sign-off folders of links, the
partition's by renaming sign-off's file for the length of the case (put back and compared by SHA-256 afterwards).
On make_release_2's build folder after the run, 10 of 10 cases failed as they must, in 2 s::

    PASS  top_export_flat: failed with: flat-timing: FAIL: build/signoff/neg_no_export/layout/final.v does not exist
    PASS  top_export_scan_enable: failed with: scan-enable: FAIL: build/signoff/neg_no_export/layout/final.v does not exist
    PASS  top_spef_flat: failed with: flat-timing: missing verifier SPEF at slow (build/signoff/neg_no_spef/parasitics/slow_1p08V_125C.spef)
    PASS  top_spef_scan_enable: failed with: scan-enable: missing verifier SPEF at slow (build/signoff/neg_no_spef/parasitics/slow_1p08V_125C.spef)
    PASS  top_spef_clock_tree: failed with: clock-tree: FAIL: verifier has no slow parasitics in /work/r3/build/signoff/neg_no_spef/parasitics (sign-off run neg_no_spef)
    PASS  partition_export_flat: failed with: flat-timing: FAIL: build/signoff/head_group/layout/final.v does not exist
    PASS  partition_export_scan_enable: failed with: scan-enable: FAIL: build/signoff/head_group/layout/final.v does not exist
    PASS  partition_spef_flat: failed with: flat-timing: missing head_group SPEF at slow (build/signoff/head_group/parasitics/slow_1p08V_125C.spef)
    PASS  partition_spef_scan_enable: failed with: scan-enable: missing head_group SPEF at slow (build/signoff/head_group/parasitics/slow_1p08V_125C.spef)
    PASS  partition_spef_clock_tree: failed with: clock-tree: FAIL: head_group has no slow parasitics in /work/r3/build/signoff/head_group/parasitics (sign-off run head_group)
    signed-inputs-negative: 10 of 10 cases failed as they must

The same script was then run with release 1.1's versions of the three checks (scripts/checks.mk, flat_timing.tcl,
scan_enable_timing.tcl and clock_tree_check.py from cc93a88) in the same build folder, 07:50 to 08:15, to see it fail
on the weakness it is written for. It ended with exit status 1 and 3 of 10 cases as they must be: the top's cases
through another sign-off run failed as before, but the checks of the default sign-off runs timed the flow's files.
Four cases passed the check without a word on the flow's SPEF (top_spef_scan_enable, partition_spef_flat,
partition_spef_scan_enable, partition_spef_clock_tree), and three failed for another reason, because the flow's
netlist, which leaves the antenna diodes out, does not match sign-off's SPEF (top_export_scan_enable,
partition_export_flat, partition_export_scan_enable)::

    FAIL  top_spef_scan_enable: the check passed (log build/checks_neg/top_spef_scan_enable.log)
    FAIL  partition_export_flat: failed without the expected message /flat-timing: FAIL: build/signoff/head_group/layout/final.v does not exist/
    FAIL  partition_spef_clock_tree: the check passed (log build/checks_neg/partition_spef_clock_tree.log)
    signed-inputs-negative: 3 of 10 cases failed as they must

With the committed scripts put back, a second run gave 10 of 10 again (signed_inputs_negative_2), and the
partition's sign-off files were unchanged by SHA-256 after each run. In make_release_1 and make_release_2 sign-off's
files existed and were the ones read (each log names them), so no released figure came from the flow's files.

What this run does not show
---------------------------

* Release 1.1 stays commit cc93a88 with make_release_1. This run is from a later commit whose only change outside
  the records is the three checks above, so it shows that the committed files rebuild release 1.0 and 1.1 from
  nothing on another machine with the same figures, not that cc93a88 itself did so here.
* The weaknesses listed in runs/eco1.rst stand: the bench proves the read/write boundary of a LOG read at the pointer
  only between two adjacent request cycles, and sign-off's antenna check cannot see behind the partition's abstract
  (antenna_strict in signoff/pending).
