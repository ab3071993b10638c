Scan enable timing of both levels (scan_enable_1)
=================================================

Both sign-off modes hold ``scan_en`` by case analysis, and the flow bounds its tree only by the 40 ns shift period, so
no run had timed it. ``scripts/scan_enable_timing.tcl`` now does, in ``make check-scan-enable-slow`` and
``check-scan-enable-fast`` (part of ``make checks-signed``). It reads both levels flat as flat timing does, with the
partition's netlist and SPEF for each of the four copies, and the top's shift SDC with scan_en released. scan_en gets
a virtual clock at the shift period and an input delay of the core_clk mean arrival plus 20 ns (half the period, as
for scan_in) for max and of that mean arrival alone for min. The virtual clock keeps the SDC's core_clk and hclk
handshake bounds off these paths, so each capture clock sees an ordinary single-cycle path.

The check ran on the netlists and parasitics that the two sign-off runs of a ``make signoff`` of 00489a8 exported,
the partition's and the top's on eco3. Both runs ended with SIGNOFF PASS, the top's while the check ran, and neither
changed its export after writing it. ``SCAN_ENABLE_PARTITION_SIGNOFF`` and ``SCAN_ENABLE_TOP_SIGNOFF`` named those two
folders. Each corner took 8 min in one sta session, both side by side.

Results
-------

========================== ============================ ============================
Figure                     slow                         fast
========================== ============================ ============================
scan flops, netlists       32,579 (2,259 + 4 x 7,580)   32,579
scan-enable pins timed     32,579 and 248 clock gates   32,579 and 248 clock gates
core_clk mean arrival      3.327 ns                     1.483 ns
pin to scan-enable pins    0.934 to 12.362 ns           0.327 to 4.550 ns
setup slack                +6.547 ns (rd_clk0)          +14.715 ns (rd_clk0)
hold slack                 +1.406 ns (core_clk)         +0.598 ns (core_clk)
drivers with loads, no RC  0                            0
verdict                    PASS                         PASS
========================== ============================ ============================

From the slow log::

    Scan enable of verifier at slow
    scan-enable pins          found  netlist    timed
    scan flops                32579    32579    32579
    clock gates                 248      248      248
    other endpoints               -        -        0
    latest arrival      12.362 ns after scan_en at u_group0/u_replay_reader/u_output.spare_data[37]$_DFFE_PN0P_/SCE
    earliest arrival     0.934 ns after scan_en at u_group3/u_write_fifo/g_entry[0].stored[4]$_DFF_PN0_/SCE
    setup slack          6.547 ns at u_group0/u_read_fifo/g_entry[2].stored[69]$_DFF_PN0_/SCE (rd_clk0)
    hold slack           1.406 ns at u_replay_arbiter.g_capture[3].u_capture.spare_data[63]$_DFFE_PN0P_/SCE (core_clk)
    scan-enable: the scan_en tree has 5332 drivers, 0 without full parasitics
    scan-enable: PASS at slow

The worst setup is at an rd_clk0 flop because the budget counts from the core_clk mean arrival (3.327 ns at slow),
while rd_clk reaches its flops about 1.1 ns after its pin. The longest branches pass six buffers in the top and 17 in
the partition, most of them sg13g2_buf_1, and about 8.8 ns of the 12.4 ns lies inside the partition. The partition
alone, with its own shift SDC (``SCAN_ENABLE_LEVEL=head_group``), passes with 0.360 to 8.617 ns and +10.376 ns of
setup at slow, and +0.444 ns of hold at fast. The same check on the top's eco2 export gave figures within 5 ps of
these.

Seen to fail
------------

Each bad input below was given to the make targets, and each ended with exit status 2 from make and a FAIL line.

=============================================== =======================================================
Input                                           Result
=============================================== =======================================================
partition netlist with the SCE of               1 pin not reached from scan_en, 2 SPEF warnings
dropped_pending[0] tied to 1'b0, partition
alone, slow
top netlist (eco2) with the SCE of              1 pin not reached from scan_en, 2 SPEF warnings
u_ahb_slave.address[0] tied to 1'b0, slow
partition shift SDC with an 8 ns period, slow   setup -5.624 ns
top shift SDC with an 8 ns period (eco2), fast  setup -1.286 ns
partition sign-off folder without parasitics    the partition's SPEF at fast missing
partition SPEF cut before its 25,000th net,     25,784 drivers with loads lack parasitics, 1,150 of
slow                                            them on the scan_en tree
=============================================== =======================================================

The verdict lines, in the same order::

    scan-enable: FAIL at slow: the SPEF does not match the netlist (2 warnings); 1 scan-enable pins are not timed from scan_en
    scan-enable: FAIL at slow: the SPEF does not match the netlist (2 warnings); 1 scan-enable pins are not timed from scan_en
    scan-enable: FAIL at slow: negative setup slack
    scan-enable: FAIL at fast: negative setup slack
    scan-enable: FAIL: 1 inputs are missing
    scan-enable: FAIL at slow: 25784 drivers with loads lack parasitics; 1150 drivers of the scan_en tree lack parasitics

The tied pin is named in the log, for example::

    scan-enable: u_ahb_slave.address[0]$_DFFE_PN0P_/SCE has no setup and hold check from scan_en (not reached from scan_en)

In a dry run on the partition's placed netlist, a flop whose clock pin was tied was reported as ``unconstrained``
instead. An SDC that leaves out core_clk ended with ``FAIL: sta ended with exit status 1 and no verdict``, which the
make target writes when sta stops without a verdict.

What went unchecked
-------------------

* The typical corner and the kit's later standard-cell Liberty (``LIBERTY_SOURCE=kit``) were not run.
* Slew and capacitance on the scan_en tree were not checked in this run (the slow report showed up to 1.154 ns on
  ``u_group0/place18516/X``). The check has judged them since scan_enable_2, below.
* The flow's own 6_final.v leaves the antenna diodes out, so a run without sign-off's export fails on partly
  annotated drivers (34 in the partition's base variant).
* Every shift clock is taken to be one tester clock in phase at the block's pins. A tester that skews the clocks
  against one another takes that skew from the setup and hold slacks above.

Slew and capacitance on the tree (scan_enable_2)
------------------------------------------------

Sign-off's electrical check sees the scan_en tree only with scan_en held constant, so the check now also takes every
pin of the tree (the drivers on the paths from scan_en and every input on their nets, 43,500 pins) and fails on any of
them over a slew or capacitance limit of the Liberty or the SDC. Run on release 1.0's top and on release 1.1's (make
scan-enable on make_signoff_7's and eco1_signoff_1's exports, 01:23 to 01:33 on 2026-12-23), each passed at both corners
with the figures above and no pin over a limit::

    scan-enable: the scan_en tree has 43500 pins, the worst slew 1.511 ns at u_group0/u_write_fifo/u_read_gate.u_cell/SCE, 0 over a slew or capacitance limit

The worst slew is 1.511 ns at slow and 0.543 ns at fast, against the cells' 2.507 ns. With an SDC that adds
``set_max_transition 0.3`` to the design the same run fails::

    scan-enable: FAIL at slow: 27540 pins of the scan_en tree over a slew or capacitance limit

