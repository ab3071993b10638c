make signoff from a clean checkout of a827eaa (make_signoff_5)
===============================================================

``make signoff NUM_CORES=8`` ran from a fresh clone of a827eaa, with build/ a link to the build folder of
make_signoff_3 and make_signoff_4. ``scripts/source_stamps.py restore`` found 145 files equal to the folder's record,
13 changed and 1 new, and no stage of the flow was redone, so both levels went to sign-off with the databases of
release 1.0. The sign-off runs and every project check ran anew, in the order that a827eaa gives ``make signoff``:
the partition's sign-off beside the top's flow and layout checks, then the top's sign-off, then the checks that read
sign-off's outputs. It ran from 05:19:53 to 08:44:49 UTC (3 h 25 min) and ended by itself with exit status 0.

Result: SIGNOFF PASS at both levels, and every project check passes, the strict antenna reading among them. That
reading now fails above a cumulative ratio of 220, the bar that sign-off's notes on the kit let stand for it, and
lists each gate over the kit's 200: it lists the same three gates as release 1.0.

The run's log and sign-off's reports lay in that build folder, on a machine that was replaced before they were copied
into the repository. The figures below were read from them while the run went on; the per-group lines of sign-off's
summary were not copied, so only the times noted then are given.

Timeline
--------

================================ ============= =========================================================
Step                             UTC           Result
================================ ============= =========================================================
partition sign-off               05:20 - 07:57 hg_signoff_8: SIGNOFF PASS head_group, 30 passed
top flow                         05:20         nothing to do (final, eco, eco2, eco3 up to date)
layout checks                    05:20 - 06:10 xprop, scan shift at both levels, channels, floorplan,
                                               utilization and the strict antenna reading, four at a
                                               time (antenna_verifier_6 on 8 threads): all pass
top sign-off                     07:57 - 08:28 verifier_signoff_6: SIGNOFF PASS verifier, 31 passed
checks on sign-off results       08:28 - 08:44 flat_6 (four runs) and clock_5: all pass
================================ ============= =========================================================

The layout checks, which read only the top's GDS and netlists, ran beside the partition's sign-off, so the strict
antenna reading no longer holds up the flat timing as in make_signoff_4.

Partition (hg_signoff_8)
------------------------

SIGNOFF PASS head_group, 30 passed. The figures equal hg_signoff_7's: setup +0.180 ns (slow), hold +0.040 ns (fast),
42.97 mW, IR drop 0.091%, 37,672 logic cells, mutants 96.7% (29 of 30) and 90% (18 of 20), die 2,400.00 by
1,050.84 um. The drc group, with the kit's extra rules, took 9,455 s.

Top (verifier_signoff_6)
------------------------

SIGNOFF PASS verifier, 31 passed. Setup +0.210 ns (slow), hold +0.044 ns (fast), 196.38 mW, IR drop 0.137%, die
12.10 mm2 at a width over height of 0.661, mutants 96.7% (29 of 30) and 95% (19 of 20), as verifier_signoff_5. The drc
group took 1,855 s and the mutants group 1,283 s. Sign-off's antenna check passes and notes, as before, that it did
not check the partition's inputs, for want of ANTENNAGATEAREA in the partition's abstract.

Project checks
--------------

=========================== ============================================================================== ======
Check                       Result                                                                         Status
=========================== ============================================================================== ======
xprop, RTL and netlists     no unknown value at an output                                                  pass
scan-shift, partition       every chain                                                                    pass
scan-shift, top             all 14 chains, through the four partitions                                     pass
channels                    20.00 um between each pair of partitions                                       pass
floorplan check, top        FLOORPLAN CHECK PASSED                                                         pass
utilization, partition      54.04% of the placeable area (band 53% to 55%)                                 pass
antenna, strict reading     24 markers, none over 220; gates over 200 listed: 201.67 and 200.85            pass
                            (partition), 200.10 (east strip)
flat timing, slow           setup +0.210, hold +0.141, recovery +3.092, removal +0.618 ns                  pass
flat timing, fast           setup +2.619, hold +0.044, recovery +6.178, removal +0.219 ns                  pass
flat timing, slow, kit lib  setup +0.056, hold +0.103, recovery +3.018, removal +0.600 ns                  pass
flat timing, fast, kit lib  setup +2.537, hold +0.015, recovery +6.129, removal +0.209 ns                  pass
clock tree                  core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk skew 0.119, rd_clk 0.087 to    pass
                            0.088, hclk 0.011 ns
=========================== ============================================================================== ======

Flat timing and the clock tree give flat_5's and clock_4's figures to the last digit, as they must on the same
databases.

The three listed gates are the scan inputs of two flops inside the partition (201.67 and 200.85) and an input of an
o21ai_1 in the east strip (200.10), each with most of its ratio on Metal4. OpenROAD's check_antennas reads the same
nets at 199.22, 198.40 and 199.52 against 200, since it leaves out the Metal1 of the cell's own pin that the deck
counts (2.45, 2.45 and 0.58), so the flow's repair added no diode (antenna_nets_1). The kit's deck as installed finds
no marker on this GDS (antenna_kit_1).

Rebuilding the partition from an empty folder (rebuild_hg_1)
------------------------------------------------------------

Beside this run, a second clone of a827eaa with an empty build folder ran ``make final-head_group`` and then
``make eco-head_group NUM_CORES=8``, 06:32 to 08:36 UTC (2 h 4 min), exit status 0. Its synthesized netlist, every
database from floorplan to the ECO's 6_final.odb, the ECO's netlist, abstract and slow timing view had the same sha1
as the shared folder's. Only the ECO's GDS differed in its sha1. It was not compared further before the machine was
replaced, so whether only the header's time stamp differs is not known. The top was not rebuilt from an empty folder.

What failed or went unchecked
-----------------------------

* Nothing failed. The three gates above 200 in the strict reading stay listed in signoff/pending as antenna_strict,
  with a reason that starts with 'tool:'.
* The release runs and the hand-off views were not run again: the databases are release 1.0's.
* hg_signoff_8 gave no note on the 40 s that sign-off asks of all its RTL runs together; whether the top's bench
  stayed within it was not noted.
* The STA-1648 weakness recorded in make_signoff_2 is unchanged.
