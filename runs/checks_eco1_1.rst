Project checks for the ECO's top (checks_eco1_1)
================================================

Release 1.1's top is checked by the same lists as release 1.0's, with ``make checks-layout-eco1`` and
``make checks-signed-eco1`` (eco/eco1.mk). Both run the targets of scripts/checks.mk in build/checks_eco1 with the
ECO's inputs: the patched RTL and bench under build/eco1, the ECO's synthesized netlist, the flow variant
``func_eco1`` and sign-off's run build/signoff/verifier_eco1 (``TOP_SIGNOFF``). The ECO's top had not been built, so
this run shows the xprop bench of the ECO, the targets on release 1.0's top with ``TOP_SIGNOFF=verifier
VERIFIER_VARIANT=eco3``, and the ECO's targets failing for want of their inputs. Release 1.0's databases and sign-off
runs came from ``make signoff NUM_CORES=8`` on a clean checkout of 00489a8 on this machine (the top's sign-off
passed), and the ECO's netlist from ``make eco1-synth``.

Count log reads in xprop
------------------------

eco/xprop_tb.patch makes the ECO's bench read LOG entries 0, 1 and 511 before the first verdict, and entries 15 and 16
after the 16 verdicts, with the same check as every other read: the read data must be known. The ECO's targets ask
for 10 register reads (``XPROP_READS``), so a bench without the patch fails with too little traffic. On release
1.0's RTL (``scripts/xprop_check.py --design design.json --bench build/eco1/tb --reads 10``) the four unwritten
entries read back the SRAM model's unknown contents::

    XPROP ERROR 1610.0 ns hrdata at 0x800 = 00000000xxxxxxxx
    XPROP ERROR 1770.0 ns hrdata at 0x804 = 00000000xxxxxxxx
    XPROP ERROR 1950.0 ns hrdata at 0xffc = 00000000xxxxxxxx
    XPROP ERROR 57890.0 ns hrdata at 0x840 = 00000000xxxxxxxx
    xprop: FAIL: 4 unknown values on outputs

=================================== =========== ===================================================================
Design and bench                    Verdict     Figures
=================================== =========== ===================================================================
1.0 RTL, 1.0 bench                  pass        9,673 output samples, 16 verdicts, 2 replays, 5 register reads
1.0 netlist, 1.0 bench              pass        the same
1.0 RTL, ECO bench                  fail        4 unknown reads (above), 9,818 samples, 10 reads
1.0 netlist, ECO bench              fail        the same 4 reads
ECO RTL, ECO bench                  pass        9,818 samples, 16 verdicts, 2 replays, 10 reads
ECO netlist, ECO bench              pass        the same
ECO RTL, 1.0 bench, 10 reads asked  fail        too little traffic, 5 reads
=================================== =========== ===================================================================

On the patched RTL, entries 0, 1, 511 and 16 read 0 and entry 15 reads 0x00400718.

Release 1.0 through the new targets
-----------------------------------

With ``TOP_SIGNOFF=verifier VERIFIER_VARIANT=eco3 CHECKS_WORK=build/checks_repro`` every figure equals
make_signoff_6's. The top's scan shift took 19.5 min, and ``make checks-signed`` (three at a time) 15.6 min.

=========================== ==========================================================================================
Check (target)              Result, pass in every row
=========================== ==========================================================================================
xprop, RTL and netlist      9,673 samples, 16 verdicts, 2 replays, 5 reads
scan-shift, top             chains of 2,204 and 55 flops, then the partitions' 6,322, 657 and 601 in each group
flat timing, slow           setup +0.210, hold +0.141, recovery +3.092, removal +0.618 ns
flat timing, fast           setup +2.619, hold +0.044, recovery +6.178, removal +0.219 ns
flat timing, slow, kit lib  setup +0.056, hold +0.103, recovery +3.018, removal +0.600 ns
flat timing, fast, kit lib  setup +2.537, hold +0.015, recovery +6.129, removal +0.209 ns
clock tree                  core_clk 2.856 to 3.546 ns (skew 0.690), wr_clk 0.119, rd_clk 0.087 to 0.088, hclk 0.011
                            ns of skew
channels                    20.00 um between each pair, on 3_place.odb and on eco3's 6_final.odb
floorplan check, top        FLOORPLAN CHECK PASSED on 3_place.odb (0.155) and on eco3's 6_final.odb (0.176)
=========================== ==========================================================================================

The ECO has no placed stage, so its channel and floorplan checks read its 6_final.odb. The floorplan check used to
count the route stage's fill cells and read eco3's final database at 0.984 against 0.54, so it now leaves CORE SPACER
cells out. A placed database has none, and 3_place.odb reads 0.155 as before.

The ECO's targets without the ECO's top
---------------------------------------

Run with release 1.0's eco3 and build/signoff/verifier in place, each check of the ECO failed on its own missing
input and none read release 1.0's::

    scan-shift: FAIL: verifier has neither 6_final.v, 6_final.odb nor 3_place.odb under .../verifier/func_eco1
    channels: .../func_eco1/6_final.odb does not exist
    floorplan: FAIL: the database '.../func_eco1/6_final.odb' does not exist
    antenna: FAIL: the GDS .../func_eco1/6_final.gds does not exist
    flat-timing: FAIL: build/signoff/verifier_eco1/layout/final.v does not exist
    clock-tree: FAIL: verifier has no database after the clock tree (6_final.odb or 4_cts.odb) under .../func_eco1

The partition's checks in the same lists passed (scan shift 6,322, 657 and 601 flops, utilization 54.04%), as did
xprop on the ECO's RTL and netlist. With the top's database of eco3 and ``TOP_SIGNOFF=verifier_eco1``, the clock-tree
check failed on ``no slow parasitics in build/signoff/verifier_eco1/parasitics``, where it would otherwise have
taken the flow's SPEF. With a sign-off run that held a netlist and no SPEF, flat timing ended ``missing verifier SPEF
at slow`` although eco3's 6_final.spef was there.

What failed or went unchecked
-----------------------------

* The strict antenna reading was not run again on release 1.0's GDS, and the floorplan target of release 1.0
  (``check-floorplan-verifier``, which runs the flow's placement step) was not run through make. Its script was run
  on the same placed database instead.
* The ECO adds its two registers as sg13g2_dfrbpq_1 (eco/log_read_edits.tcl), which are on no scan chain. The scan
  shift check rejects any sequential cell that is not a scan flop, so check-scan-verifier will fail on the ECO's top
  until the registers are scan flops on chain 0 or the check takes them as an exception.
