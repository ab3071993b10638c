Project checks on release 1.1's top (checks_eco1_2)
===================================================

``make checks-layout-eco1 CHECK_JOBS=3 NUM_CORES=4`` (23:57 to 00:34 on 2026-12-22/23) and
``make checks-signed-eco1 CHECK_JOBS=4`` (00:19 to 00:37) ran release 1.0's two check lists on the ECO's top, flow
variant ``func_eco1`` with sign-off's run verifier_eco1 (eco1_signoff_1), and release 1.0's partition from
make_signoff_7, in build/checks_eco1. Both ended with exit status 0, every check passing. The layout checks ran on the
scripts of c21a634 and the checks on sign-off's outputs on those of ffff7bc, whose flat timing reads the annotation
report as scripts/parasitic_annotation.tcl does.

============================ ========================================================================================
Check                        Release 1.1's top
============================ ========================================================================================
xprop                        pass on the patched RTL and on the ECO's synthesized netlist: 9,818 output samples, 16
                             verdicts, 2 replays, 10 register reads with the LOG reads of eco/xprop_tb.patch
scan shift                   pass through every chain: 2204, 55 and 6322, 657, 601 in each group, as release 1.0's;
                             the two registers that the ECO adds are the only plain flops and are named as kept off the
                             chains (``TOP_UNSCANNED``)
channels, floorplan          pass on the ECO's final database (20 um channels)
utilization                  54.04% (the partition, unchanged)
strict antenna reading       pass: the same three gates over 200 and none over 220 (201.67, 200.85, 200.10), no other
                             marker (antenna_eco1_1)
flat timing, platform        slow setup +0.277, hold +0.137, recovery +3.092, removal +0.618 ns; fast setup +2.621,
                             hold +0.043, recovery +6.178, removal +0.219 ns (flat_eco1_1)
flat timing, kit 0.1.4       slow setup +0.138, hold +0.098; fast setup +2.537, hold +0.015 ns
clock tree                   core_clk 2.856 to 3.546 ns, skew 0.690 ns over 27,494 flops (release 1.0's 27,492 and the
                             ECO's two); wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.008 ns of skew (clock_eco1_1)
scan enable                  32,579 scan-enable pins and 248 clock-gate enables timed at both corners; slow 0.934 to
                             12.362 ns from the pin, setup +6.547 ns; fast hold +0.598 ns; as release 1.0's
                             (scan_enable_eco1_1)
============================ ========================================================================================

Against make_signoff_7 on release 1.0, flat setup at slow rose from +0.210 to +0.277 ns with the platform's Liberty
and from +0.056 to +0.138 ns with the kit's, because the address decode's worst path ends on a net whose scan input
moved behind a new buffer (runs/eco1.rst). Hold at slow went from +0.141 to +0.137 ns, and fast hold is unchanged.
Every loaded driver carried sign-off's parasitics in every run.

Refactored scripts
------------------

After these runs, flat timing, scan-enable timing and the ECO's path report took their corner libraries from one file
(scripts/timing_libraries.tcl) and the scan-enable check its annotation reading from scripts/parasitic_annotation.tcl.
Run again on release 1.0's top of make_signoff_7, in build/checks_refactor, flat timing at slow gave flat_8's figures
(setup +0.210, hold +0.141, recovery +3.092, removal +0.618 ns), and the path report gave eco1_paths_1's figures for
both tops.

Each flat-timing log of these runs carries 1,568 warnings "net 'NULL' not found": the annotation reading asked for
the net of every unannotated driver, and the clock trees' dummy loads (clkload cells) have no net on their outputs.
Such a driver has no load and was not counted, so no verdict changed. The reading now skips a driver without a net
before it asks for the net's pins, and gives no such warning (0 loaded drivers without parasitics on eco1_signoff_1's
top, 13,445 on its SPEF cut after 3,000 nets).
