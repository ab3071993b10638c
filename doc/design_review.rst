Design review of Quarterhorse-RWV
=================================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets and reported only faults they could show with
a failing case. The plan was then fixed, and the specification (Specification of Quarterhorse-RWV) carries every fix.
Cases R1 to R12 come from that review and S1 to S6 from a second review of the amended plan. Cases T1 to T5 come from a
review of the floorplan of the new outline (partition 2,400.00 um by 1,050.84 um, top 2,827.68 um by 4,278.96 um), read
against the requirements and the specification, with the partition placed and its clock tree built. It was made while
the partition's first run on that outline was at its clock tree, so T5 changed that run. Cases E1 to E5 come from a
review of the plan for release 1.1, the ECO that makes a LOG read of an unwritten entry return 0, read against the
built design's register port, count log and sign-off configuration. E5 was found afterwards by reading release 1.0's
flat timing against the fix of E1. The review of release 1.2, which lays both levels out again with spare cells and
antenna margin, has a table of its own below, whose S1 to S4 are not those of the plan's second review, and so has the
review of release 1.3's metal-only change, whose T1 to T4 are not those of the floorplan review. U1 to U3 are faults
found in release 1.3 and mended in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - R1
     - Eight tracks written in step end their pairs in the same cycle. At 40 decoder cycles a pair (P = 8) the verdicts
       leave 49, 89 and so on up to 329 cycles after the last byte, so seven of eight miss the 50-cycle latency.
     - high
     - The formatter staggers the tracks of a group by 60 bytes (360 core cycles at 20 MHz). Latency is specified for a
       pair that meets no other pair, and the grade interval with the decoder kept busy.
     - workload, with sign-off goals on both figures
   * - R2
     - A missed or misread readback header leaves its slot written for good, and four misses lock the track. A misread
       tag that matches a younger slot grades a pair against the wrong written copy.
     - high
     - Slots are kept in allocation order. A matching header marks every older written slot lost and replays it, a
       header that matches no written slot is dropped and counted, and an rd_start mid-pair ends that pair as lost.
     - headers, slot_messages
   * - R3
     - rd_clk stops for 200 us while writing goes on. New pairs fill all four slots, their headers pass while the clock
       is stopped, and nothing frees them.
     - high
     - A pair whose readback has not started when the third later pair of its track starts writing is aged out, lost
       and replayed.
     - stop_all, slot_messages
   * - R4
     - Grading and replays keep a slot busy after its readback, so at a read distance of 2.8 pair times four slots hold
       fewer than four pairs and a pair is lost without replay.
     - medium
     - The supported distance is stated. Readback starts after its written copy is complete and within 2.5 pair times
       of its start, which leaves half a pair time for grading and replay.
     - distance
   * - R5
     - A group reset clears one side of a Gray FIFO. The pointer jumps by several bits, the core side reads stale
       entries, and a second header can take a second slot.
     - high
     - Group resets never touch a FIFO pointer, and only the core reset, which reaches both sides, initializes them.
       S4 refines how the group reset reaches the core.
     - resets
   * - R6
     - A stop is detected while pairs of the group sit in the holding registers or the decoder. The flush marks them lost
       and the decoder then sends their real verdicts too, and a freed slot can be replayed under an old tag.
     - high
     - Every pair without a verdict is marked lost exactly once. Pairs in the decoder path keep their place and leave
       with the lost flag, and a slot is freed only after its verdict and replay.
     - stop_rd, stop_wr, stop_all, slot_pipeline
   * - R7
     - hresetn, rd_rst_n and wr_rst_n are released through two flops. The fabric writes in the first hclk cycle after
       the release, the slave is still in reset, and the write completes OKAY without effect.
     - high
     - hresetn is released synchronously by the fabric and used directly, with recovery and removal timed from the pin
       within the AHB input budget. rd_rst_n and wr_rst_n are sampled with their stream's data (S4), so the first
       transfer after their release is taken.
     - resets, sign-off timing (recovery and removal)
   * - R8
     - An AHB access waiting for the core's acknowledge when the core reset asserts never completes, and a toggle
       handshake can hang for good after the reset.
     - medium
     - A waiting access gets ERROR when the core reset asserts. The handshake is four-phase, and its core side ignores
       a request that is already high when the core reset ends.
     - ahb, resets
   * - R9
     - The top's grid (Metal1, TopMetal1, TopMetal2) never crosses the log SRAMs' Metal4 supply pins, which run in
       TopMetal1's direction, so both log SRAMs are unpowered.
     - high
     - Metal5 straps across the log SRAMs, joined to the TopMetal1 straps.
     - the flow's grid check
   * - R10
     - A 512x64 read takes 6.48 ns (6.80 ns with derate) of the 8.33 ns period, and carrying its data out 1.8 mm to the
       replay reader through a mux leaves about -0.2 ns.
     - medium
     - Each SRAM wrapper registers the data output beside the macro.
     - sign-off timing (SRAM read paths at the slow corner)
   * - R11
     - The top times the west inputs from the clock at the pin, while their capture flops sit 2.4 ns (rd_clk) and
       4.2 ns (wr_clk) down the trees. With a zero minimum input delay, hold fails by about 2.1 ns and 3.9 ns.
     - medium
     - The partition constraints give the west inputs a minimum input delay of minus the whole insertion, so the
       partition flow builds the hold delay in its west column.
     - sign-off timing (hold at the top), the flat timing script
   * - R12
     - A Chien width that does not divide 240 (P = 7, 9, 11, 13 or 14) needs one more search cycle, and the grade
       interval misses 10 + 240/P.
     - medium
     - P is limited to 4, 5, 6, 8, 10, 12, 15 or 16.
     - workload (grade interval goal)
   * - S1
     - A readback that breaks off mid-pair with its clock running and no further rd_start holds its slot in reading for
       good. The first ageing rule covers only pairs whose readback has not started, so one pair in four is later lost
       without replay.
     - high
     - A second ageing rule is added. When the pair being written on the track reaches byte 360, a slot three pairs
       older that is still reading is lost with replay, and that readback stream drops bytes until its next rd_start.
       Byte 360 leaves about 120 bytes after a readback at the longest supported distance and about 120 bytes before
       the fourth later pair needs the slot.
     - stall
   * - S2
     - East outputs with a 50% output delay and 4.9 ns of core_clk insertion were claimed to be unmeetable.
     - none
     - Not a fault for these budgets. They count from the mean clock arrival at the port registers, because the chip
       balances its tree to the block's registers, so insertion does not eat into them. The output register's
       clock-to-output and the output buffer must fit in 8.333 - 4.167 - 0.25 ns.
     - sign-off timing of the east outputs (setup, and port registers within the skew bound), once the top has its
       tree
   * - S3
     - A short rd_clk stop of four missing edges at 20 MHz (24 core cycles) stays under the fixed 32-cycle limit, so a
       damaged readback can be graded good.
     - high
     - The clock monitor's limit adapts to 1.5 times the longest of the last four measured intervals, at most 32. One
       missing edge is then caught at every rate from 8 to 20 MHz.
     - stop_rd (one to five missing edges at 20 and 8 MHz)
   * - S4
     - A group reset that asserts asynchronously near a clock edge and acts as a pointer enable can leave a multi-bit
       jump in a Gray write pointer.
     - high
     - Fixed another way than suggested. The FIFOs write on every edge with no enable, and the group reset is sampled
       into each entry with the data, so it drives no asynchronous pin and no pointer logic. The core side discards
       flagged entries, and a metastable sample is one bit that settles before the entry is read. A reset held while
       its clock is stopped needs no path of its own, since the clock monitor flushes the stream and the first entry
       after the restart is flagged.
     - resets, sign-off crossings check (no asynchronous path from rd_rst_n or wr_rst_n into pointer logic)
   * - S5
     - With every pair of every group failing and masked byte writes, each SRAM has 62.5% of its cycles for replay, a
       pair takes 96 cycles and 32 pairs need 3,072 of the 2,886 cycles of a pair time.
     - medium
     - Write gathering puts eight bytes of a track into one 64-bit word write, so writes and compare reads each take 2 of
       48 cycles per SRAM. Replay gets about 92%, a pair takes about 66 cycles and 32 pairs about 2,100 cycles. The
       top still grants one group per pair.
     - distance (all four groups failing)
   * - S6
     - Whether a pair still being written is replayed when only rd_clk stops, or rd_rst_n asserts, was left open.
     - low
     - Settled. Such a stop resynchronizes only the readback stream. The pair being written is marked lost, its copy
       completes, and its lost verdict and replay follow when the copy is complete.
     - stop_rd (stop while a pair is being written), Python reference model
   * - T1
     - Nothing checked the top's floorplan. The floorplan check, run on a placed top with turned log SRAMs, failed on
       its own reading: it knew no pin edge for R90 or R270, so it looked for the halos on the wrong edges, and its
       lower bound on placed utilization (0.275) does not hold at the top, whose strips are sized for their lanes.
     - medium
     - The check knows the turned edges and that the top's SRAMs face west, keeps the lower bound for the partition
       only, and runs at the top in the layout checks (check-floorplan-verifier).
     - check-floorplan-verifier passes on the new top's placement and fails on a copy with one group's west pin moved
       2 um (floorplan_top_1)
   * - T2
     - The integration notes and the README still gave the first outline and west-clock insertions of 2.4 and 4.2 ns.
     - medium
     - Both are rewritten for the new outline with the measured figures.
     - the integration notes against the views of the closing run
   * - T3
     - The clock table allows 2.4 ns (rd_clk) and 4.2 ns (wr_clk) of insertion, while west-input hold needs at most 1.4
       and 2.2 ns from the top's pin. The wr_clk pins now span 3.2 mm, not 3.6, and both top trunks got shorter, not
       longer.
     - low
     - The specification states 1.4 and 2.2 ns as the binding bounds and corrects both sentences.
     - flat timing at both corners (hold on every west input)
   * - T4
     - The power table gave Metal5 straps over the log SRAMs, where the grid has TopMetal1 straps every 15 um. The
       partition's area table quoted the utilization check's blocked area, not the sizing script's.
     - low
     - Text corrected.
     - the next build's floorplan and power-grid logs
   * - T5
     - Placed after the clock tree and hold repair, 66 of the 188 partition input diodes landed over 20 um from their
       pin and 48 written-stream diodes 30 to 96 um away, in rows filled by the FIFO and its hold buffers.
     - low
     - The diodes go in before the first legalization (the detailed placement's PRE hook), while those rows are free.
     - diode distances on the new global-route database, and make antenna on the top
   * - E1
     - The only existing registers whose next state changes are the register file's 32 read-data flops, whose fan-in
       cones hold the whole read multiplexer. Copying those cones from a new netlist and sweeping the old ones removes
       hundreds of placed release 1.0 cells, so the frozen placement check fails, and keeping them leaves hundreds of
       dead cells.
     - high
     - The patch adds only new cells (two registers, the compare, the clearing gates after the bank select, and
       buffers) and removes or moves no cell of release 1.0.
     - eco1_signoff_1: frozen check with 68 cells added and none removed, resized or moved, and equivalence with
       the resynthesized patched RTL
   * - E2
     - The read goes to the SRAM in cycle T and the register file takes its data at T+2. With one added register the
       compare is made late on the live pointer: with the pointer at 6, LOG6 goes to the SRAM at T, verdict 6 is logged
       at T+1, and at T+2 the entry counts as written, so the old word is returned.
     - high
     - Two added registers, the wrap register and the compare result, loaded in the cycle the read goes to the SRAM and
       held until its data is taken. The frozen clock-tree exception names both.
     - the ahb run of the ECO's bench (eco/verifier_tb.patch): reads that reach the SRAM one cycle before the log
       write of their entry must read 0, and after a second core reset entry 511 so; passes in eco1_signoff_1 on the
       RTL and both netlists, fails on release 1.0's RTL and netlists (eco1_on_1_0_1)
   * - E3
     - A copy of the top's sign-off configuration reads design.json, which lists release 1.0's RTL and bench, so the rtl
       check compares the ECO's netlist with 1.0's RTL and fails, and the new bench case is never run by sign-off,
       coverage or mutants.
     - high
     - The ECO's configuration (verifier_eco1) names its own design file, which lists the patched RTL and bench under
       build/eco1.
     - eco1_signoff_1: rtl, bench, gate-level runs, coverage and mutants on the patched design
   * - E4
     - A compare taken in the request cycle returns 0 for an entry written just before its read: verdict 6 is logged at
       T and the LOG6 request also comes at T, so the write goes first and the read at T+1 must return verdict 6, but
       the compare made at T says not written. The same happens at the wrap with entry 511.
     - medium
     - The compare uses the pointer and wrap register of the cycle in which the read goes to the SRAM, after any write
       it waited for. The register table gives 0 for an unwritten entry, and "Where requests meet" has a row for a read
       that meets a log write.
     - the same sweeps: reads whose request meets the log write of their entry in the same cycle must return the
       new verdict, and in the first wrap entry 511 so (eco1_signoff_1, eco1_on_1_0_1)
   * - E5
     - In release 1.0 at slow the top's worst setup path runs from the AHB slave's address through the register decode
       into the read-data flops (+0.210 ns, the next at +0.389 ns). A clearing gate at those flops' inputs lies on that
       path and takes about 0.1 to 0.2 ns of it.
     - medium
     - The word is cleared on the count log's leg of the read multiplexer, after the bank select. The leg starts at
       the SRAM wrapper's read-data registers, so it has most of the period to spare.
     - eco1_paths_1: no gate on the address decode, whose worst setup slack at slow is +0.277 ns against
       +0.210 ns; the leg into the read-data flops +5.967 ns against +6.142 ns. flat_eco1_1 at both corners

Release 1.2: spare cells and antenna margin
-------------------------------------------

This review read the plan for release 1.2 against release 1.1's layout, its antenna reports and the flow's repair
steps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - S1
     - A metal-only change wires a spare flop's D pin (0.11 um2 of gate) 250 um from its driver. At a ratio of 200 the
       pin allows about 110 um of 0.2 um wire on one layer, so the new net breaks the antenna rule, and a metal-only
       change cannot add the diode that would cure it.
     - high
     - Every spare cluster holds two sg13g2_antennanp, dont_touch and unconnected, for a metal-only change to join.
     - spare_trial_1 and spare_trial_signoff_1 (runs/spare_trial.rst): a spare flop and a spare mux wired 269 um from
       their drivers, one spare diode joined, the frozen check of base layers and placement passes and no gate is
       over 200
   * - S2
     - Three gates over 200 lie on nets inside one level, so antenna values in the partition's abstract do not reach
       them. The flow's repairs after detailed routing run only while OpenROAD finds a gate over 200, so gates read at
       198.4 to 199.5 are never touched, while the kit's deck adds up to about 3.9 of ratio for the cell's own Metal1.
       We also found that repair_antennas -ratio_margin tightens only the partial ratios, which the kit leaves at 0 on
       the metals, so the margin of 10% after global route never acted on the cumulative ratio that binds.
     - high
     - The last antenna step of every routing stage and ECO round lowers the metals' cumulative ratio by 5% for itself
       alone, repairs, routes again and puts the kit's ratio back (flow/common/antenna_final.tcl). The abstract of the
       partition that the top reads carries its pins' antenna values.
     - antenna_report_5 and antenna_report_6 (OpenROAD's worst gates 189.27 and 189.07, none over 196),
       antenna_head_group_3 and antenna_verifier_11 (the strict reading of both GDS finds no gate over 200)
   * - S3
     - A spare flop with RESET_B tied high that a later change uses must join the core reset by metal only, which can
       break the fanout limit of a reset leaf or the one-cycle release of the core reset. Left unreset, it would be
       unknown after reset.
     - medium
     - Every spare flop takes the nearest leaf of its own clock's reset tree when it is created, before the resizer
       builds that tree, with D tied low.
     - flat_11 in make_release_3 (recovery and removal at both corners with all 312 spare flops among the endpoints, counted by reset
       source)
   * - S4
     - Every spare flop on core_clk leaves nothing for a fix in the partition's west column, whose logic runs on rd_clk
       and wr_clk. A register there would need a moved clock net, which changes the frozen tree and adds a crossing.
     - medium
     - The first grid column's four clusters take wr_clk (the lower two) and rd_clk (the upper two), with the reset of
       the stream logic beside them.
     - clock_10 in make_release_3 (the spare sinks of each clock against the insertion and skew targets), scan_spares_2 (the 72 and 24
       spare flops named off the chains)

Release 1.3: the metal-only change
----------------------------------

This review read the plan for release 1.3 against the RTL, the specification, the flow, the sign-off configurations and
the record of the spare trial. meco1_route_1 and meco1_compare_1 ran on a first build of release 1.3 that was lost
with its machine; every other run below is of make_release_5's build (runs/make_release_5.rst, runs/meco1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - T1
     - Routed incrementally, the change would move far more than its own nets: the spare trial freed five nets and
       sign-off counted 175 rerouted, since the detailed router also moves neighbours and clock trunks whatever their
       wire type. Untouched nets would then move under margins of +0.035 ns (partition hold) and +0.017 ns (flat
       setup with the kit's later Liberty).
     - high
     - Only the changed nets are routed, in a scratch session from the DEF with every other net held as special
       wiring, and their wiring is spliced into release 1.2's database (flow/head_group/meco1.py). A held net that the
       router cannot clear is released and routed beside them, within the goal of 40.
     - meco1_route_1 and meco1_route_2 (14 nets routed, 0 violations), hg_meco1_signoff_3 (frozen and the goals),
       meco1_compare_2 (every other net's wiring and all 2,555 clock nets as in release 1.2; the trial's database
       fails the same comparison on 183 nets, 152 of them clock nets, meco1_compare_negative_1)
   * - T2
     - Without a design file of its own, the top's sign-off would run the old rule and its levels check would find a
       partition run on other RTL; with release 1.2's netlist as files.synth, equivalence would fail on the skid
       buffer's and held register's next state.
     - medium
     - Both configurations name their own design files with the patched verdict former, bench and model, the top's
       head_group macro names the changed partition's LEF, GDS, views and sign-off report, and files.synth of the
       partition is a synthesis of the patched RTL.
     - hg_meco1_signoff_3 (equiv), verifier_meco1_signoff_2 (bench, mutants, levels), bench13_2 (the new case fails
       at the top on release 1.2's RTL)
   * - T3
     - Two nand2, a nor2 and an inverter cannot build the five-input function, and a nor of the two nand outputs
       rewrites only when both counts are 3.
     - low
     - The cluster's a21oi takes count0[1], count0[0] and the old rewrite, one nand2 gives not(count1 == 3) and the
       other nand2 joins both into the new rewrite. The inverters stay free.
     - hg_meco1_signoff_3 (equivalence of the changed netlist with the patched RTL), bench13_1 (count0 alone and count1
       alone at 3)
   * - T4
     - The counts stay set until the next grade, 70 cycles later. A term past the entry select would give a refused
       pair or a pair whose copy a wr_clk stop cut a replay bit after a count-3 grade, so a slot would replay a cut copy
       or a link would send nothing.
     - medium
     - The new rewrite takes every load of the old rewrite net, which lies ahead of the entry select on the graded
       entry's path into the held register and the skid buffer. The held and lost legs keep their function.
     - bench13_1 and bench13_3 (a refused pair and wr_clk-cut pairs right after count-3 grades at thresholds 4 to 7),
       faults13_1 (the term carried into the lost leg is caught), hg_meco1_signoff_3 (equivalence, and the bench on
       the changed netlist in gatesim)


Release 1.4: faults found in release 1.3
----------------------------------------

These faults were found in release 1.3 by reading its RTL and scripts and by a sweep of the core reset over waiting
register reads. Release 1.4 mends them, U1 and U2 by one change of the top, laid out as an ECO on release 1.3's top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - U1
     - A read of THRESHOLD5 (written 7) waiting when core_rst_n falls 31.5 to 76.5 ns after its address phase can
       end OKAY with 0 (9 of 48 reads on release 1.3's RTL, eco2_on_1_3_1). The core reset clears the register file's read data while an acknowledge raised just before it is
       already in the slave's synchronizer, and the slave's view of the core's reset comes through a synchronizer of
       the same depth.
     - high
     - The register file's read data has no reset, so an acknowledge on its way answers for the value read. Such a
       read ends OKAY with that value, and the interface specification states when (Access timing).
     - eco2_bench_1 (resets run: 48 reads, 10 ERROR, 13 OKAY with 7, none with another value); the same bench fails
       on release 1.3's RTL with OKAY and 0 (eco2_on_1_3_1); planted fault eco2_read_data_core_reset
   * - U2
     - hresetn alone clears the slave's held address, direction and write data while the core may still sample them
       after its synchronized request: CONTROL can be written 0, a threshold write can land in another threshold, a
       LOG read can hang the port.
     - high
     - hresetn resets the slave's AHB side only. The request, its word and both synchronizers into hclk are not reset
       by it, the request falls only on its acknowledge or while the core is not ready, and the next request and its
       word come only after the previous acknowledge has fallen.
     - eco2_bench_1 (resets run: 64 writes cut by hresetn land whole or not at all; ahb run: 72 LOG reads behind a log
       write cut by hresetn, no hang); the register file's word check fails the simulation when the word changes
       while the synchronized request is high (eco2_fault_address_1); planted faults eco2_write_data_hresetn,
       eco2_address_hresetn, eco2_launched_hresetn, eco2_request_hresetn
   * - U3
     - Flat timing took the west inputs' zero minimum delay from the capture flop nearest the mean arrival, about
       1.1 ns (rd_clk) and 1.7 ns (wr_clk) after the edge at the pin, and counted that as hold margin. Nothing failed
       on a west insertion beyond the 1.4 ns and 2.2 ns that the partitions' hold delays cover.
     - medium
     - Flat timing adds a minimum delay of 0 from the clock at the top's pin on every west input and reports their
       worst hold from there. The clock-tree check holds the built west insertion to 1.4 ns and 2.2 ns.
     - west-hold-negative (both checks seen failing), the flat timing and clock-tree runs of release 1.4
