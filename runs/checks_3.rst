Project checks on both routed levels
====================================

The project's own checks were run on the signed-off partition (ECO variant, run hg_signoff_4) and the top after its
second ECO round (variant eco2, run verifier_signoff_1), each with the parasitics that sign-off extracted in those
runs. Each target is part of ``make checks``.

=============================== ========== ==========================================================================
Check (target)                  Verdict    Figures
=============================== ========== ==========================================================================
four-state, RTL (xprop)         pass       no control output unknown after reset
four-state, netlists (xprop)    pass       both levels' synthesized netlists
scan shift (scan-shift)         pass       partition chains 6,322, 657 and 601 flops; all 14 top chains (2,204 and
                                           55 at the top, the partitions' behind them) on the eco2 netlist, 26 min
flat timing, slow (flat_3)      fail       setup -0.081 ns on 28 endpoints; hold +0.133, recovery +2.549, removal
                                           +0.439 ns
flat timing, fast (flat_3)      pass       setup +2.593, hold +0.016, recovery +5.978, removal +0.128 ns
clock tree (clock_3)            pass       core_clk 2.809 to 3.311 ns (skew 0.502), wr_clk 0.131, rd_clk 0.113,
                                           hclk 0.012 ns of skew
utilization (utilization)       fail       partition 59.05% against 54% (band 50 to 58%)
channels (channels)             pass       20 um between the partitions, no cells
=============================== ========== ==========================================================================

Flat timing
-----------

``make flat-timing`` reads both levels' netlists as sign-off exported them with its SPEF, the partition's four times
by ``-path``. An earlier attempt read the flow's ``6_final.v``, which leaves the antenna diodes out, so that 1,408
drivers had no parasitics; the script now takes sign-off's netlists and fails when a driver with loads has none. The
1,408 drivers that remain unannotated have no load at all (the trees' dummy loads and the 31 unread AHB inputs). The
new test was seen to fail once on a bad input: with the top's fast SPEF cut after its first 199 nets (TOP_SPEF), it
counted 18,545 unannotated or partly annotated drivers with loads and ended ``flat-timing: FAIL at fast``.

The slow-corner misses are the same seven paths in each copy, from ``u_slot_manager/state[40]`` to
``u_decoder_queue/older[25]`` and its neighbours, at -0.081 ns. The partition alone passes them (setup +0.039 ns), so
the clock that the top delivers into the partition costs about 0.12 ns there. Recovery and removal by reset source:

=================================== ============ ====== ================ ================
Source (driver)                     clocks       pins   recovery (ns)    removal (ns)
=================================== ============ ====== ================ ================
top register stage (_10992_)        core_clk     1,118  2.792            1.315
top arbiter stage (_10994_)         core_clk     1,081  3.531            1.013
partition track stage (_3907_)      core_clk     2,784  2.996            0.966
partition decode stage (_3909_)     core_clk     1,785  3.303            1.752
partition east stage (_3911_)       core_clk     1,471  2.549            2.333
partition west stage (_3905_)       all three      282  3.748            1.072
readback FIFO write reset           rd_clkN        655  42.978           2.140
written FIFO write reset            wr_clk         599  44.811           0.752
hresetn                             hclk            55  9.418            0.439
=================================== ============ ====== ================ ================

Figures at the slow corner, partition rows from u_group0 (the other copies are within 3 ps). rd_rst_n0 to 3 and
wr_rst_n reach no asynchronous pin, since the partitions sample them with the data.

Utilization
-----------

The partition fills 987 to 995 thousand um2 of standard cells in 1,685,057 um2 of placeable area, 59.05% after the
ECO. The outline at 54% would be 2,037.7 um by 1,245.5 um (2.538 mm2). The top's own cells fill 12.2% of its strips,
since its outline is set by the four partitions and the log SRAMs; the script's figure for the top at 54% (2,307.8 um
by 4,525.2 um) cannot hold the partition column, which alone is 4,883 um high.
