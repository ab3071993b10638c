Hand-off views of the signed-off top (views_1)
==============================================

``make -j4 views`` ran on a copy of make_signoff_1's build (the top's variant eco3, the partition's eco, and the
sign-off runs verifier_signoff_2 and hg_signoff_5 in build/signoff/verifier and build/signoff/head_group). Every file
of the copy was given one modification time first, and ``make -n views`` then listed no step of the flow. The run
took 101 s (09:51:20 to 09:53:01 UTC), four jobs of one thread each, and ended with exit status 0. An earlier run of
the target, made while the scripts were written, gave the same files apart from the layout of the read-back report.

What was built
--------------

=================================================== ======== ===============================================
Files in build/views                                Size     Source
=================================================== ======== ===============================================
verifier.gds                                        135.1 MB the top's 6_final.gds, as sign-off read it
verifier.lef                                        138 kB   write_abstract_lef on the top's 6_final.odb
verifier_slow.lib, _typ.lib, _fast.lib              545 kB   write_timing_model, one corner a session
verifier.v                                          2.2 MB   sign-off's export of the top
head_group.v                                        10.2 MB  sign-off's export of the partition
verifier_CORNER.spef (3)                            31.3 MB  sign-off's extraction of the top
head_group_CORNER.spef (3)                          58.6 MB  sign-off's extraction of the partition
head_group_slow.lib, _typ.lib, _fast.lib            221 kB   the partition's views, as the top was signed off
verifier_func_CORNER.sdc, verifier_shift_CORNER.sdc 302 kB   write_sdc from the sign-off constraints
reports/gds_check.txt, reports/sdc_readback.txt     2 kB     the two checks
MANIFEST                                            3 kB     size and SHA-256 of the other 23 files
=================================================== ======== ===============================================

The manifest lists 24 files of 421,387,873 bytes in all. Before writing it, the target found every copy equal to its
origin, and the databases, partition views and constraints equal to what the sign-off runs read::

    views-inputs: PASS: 8 inputs of build/signoff/verifier/report.json and 8 copies, 0 failed
    views-inputs: PASS: 2 inputs of build/signoff/head_group/report.json and 4 copies, 0 failed

SDC read back
-------------

Each hand-off SDC was written by write_sdc from a session that read the top's database, sign-off's SPEF of the
corner and the sign-off constraints, and that session's worst slacks are the reference. Each SDC was then read in
sta with the hand-off netlist, SPEF and partition views only, with no sign-off helper loaded
(reports/sdc_readback.txt)::

                           setup (ns)                      hold (ns)
    mode  corner             sign-off   hand-off       ps    sign-off   hand-off       ps
    func  slow_1p08V_125C    0.312737   0.312737    0.000    0.172846   0.172846    0.000
    func  typ_1p20V_25C      1.805320   1.805320    0.000    0.101441   0.101441    0.000
    func  fast_1p32V_m40C    2.577338   2.577338    0.000    0.048354   0.048354    0.000
    shift slow_1p08V_125C    0.312705   0.312705    0.000    0.172825   0.172825    0.000
    shift typ_1p20V_25C      3.653812   3.653812    0.000    0.101393   0.101393    0.000
    shift fast_1p32V_m40C    5.495725   5.495725    0.000    0.048374   0.048374    0.000
    views-sdc-readback: PASS: largest difference 0.000 ps, allowed 1.000 ps

The reference sessions also reproduce verifier_signoff_2's own figures (its report.json) to the last digit, except
functional setup at typical, which sign-off gives as 1.805319 ns.

The constraints name the register nearest the mean clock arrival as each port delay's ``-reference_pin``, and that
register differs by corner: hclk's is u_ahb_slave.address[7] at slow and u_ahb_slave.hrdata[28] at typical and fast,
and core_clk's is u_register_file.cfg_threshold[27], cfg_threshold[25] and counter_q[294]. So we write one SDC per
mode and corner. In a one-off read-back, the slow corner's functional SDC at the other corners was close but not
exact:

=================== ================= ================= ============
SDC read            at corner         worst setup (ns)  against own
=================== ================= ================= ============
func slow           typ_1p20V_25C     1.805479          +0.159 ps
func slow           fast_1p32V_m40C   2.578102          +0.764 ps
func fast           slow_1p08V_125C   0.312737          0.000 ps
=================== ================= ================= ============

Hold was unchanged in all three.

Timing views
------------

The first session of scripts/views_liberty.tcl gave clock tree path arcs that ended at the partitions' clock pins.
write_timing_model takes the latency of each clock without the partitions' own insertion, so rd_clk and wr_clk, which
clock no register of the top itself, got little more than their top-level wire, and core_clk's late value (1.10 ns)
fell below its early one (2.99 ns). The script now rewrites those arcs with the latency that ``report_clock_latency
-include_internal_latency`` gives down to every register. Rising edge at slow_1p08V_125C:

========== ============================= =============================
Clock      write_timing_model (ns)       views_1 (ns)
           early / late                  early / late
========== ============================= =============================
core_clk   2.985 / 1.102                 2.836 / 3.620
rd_clk0    0.103 / 0.103                 1.158 / 1.268
wr_clk     0.926 / 0.959                 1.911 / 2.143
hclk       0.463 / 0.473                 0.440 / 0.497
========== ============================= =============================

The views come from the flow's constraints (scan_en free), without set_driving_cell, so the chip's drivers are not
counted twice. Each view was read back in the functional read-back of its corner, as one cell with the netlist's 848
ports. verdict_valid's clock-to-output at the smallest load is 3.755 ns at slow, 2.356 ns at typical and 1.585 ns at
fast, so the fast view does not carry the slow corner's values. write_timing_model lists VDD and VSS as plain inputs
without arcs, as it did in the partition's views.

GDS check
---------

The top's 6_final.gds already holds the partitions and SRAMs. From reports/gds_check.txt::

    views-gds: 273 cells under verifier
    views-gds: 8 cells are empty in their own source layout as well: RM_IHPSG13_1P_BITKIT_16x2_CORNER, ...
    views-gds: head_group: 202 cells equal to .../eco/6_final.gds, 109 of them with 6558 repeated shapes or ...
    views-gds: RM_IHPSG13_1P_256x32_c2_bm_bist: 135 cells equal to .../RM_IHPSG13_1P_256x32_c2_bm_bist.gds, 50 of ...
    views-gds: head_group placed 4 times
    views-gds: RM_IHPSG13_1P_256x32_c2_bm_bist placed 2 times
    views-gds: RM_IHPSG13_1P_512x64_c2_bm_bist placed 16 times
    views-gds: PASS build/views/verifier.gds

The eight empty cells are empty in the kit's own SRAM GDS too, and the platform lists them in GDS_ALLOW_EMPTY. The
repeats come from the flow's merge, which adds cells of one name from each GDS into one cell. The standard cells that
the partition uses hold every shape twice, once from the partition's GDS and once from the platform's, and the leaf
cells that both SRAMs share hold those of both. In 18 shared cells the two SRAMs place differently named via cells
at the same spots, so those were compared flattened, layer by layer. The partition merged the platform's copy of its
SRAM, which lacks the kit's prBoundary box (189/4), so that copy is the reference for the 512x64 SRAM.

Failures seen
-------------

``make views-gds-self-test`` emptied the partition in one copy and left the log SRAM undefined in another::

    views-gds: FAIL: head_group is defined without content
    views-gds: FAIL: RM_IHPSG13_1P_512x64_c2_bm_bist is placed 0 times, expected 16
    views-gds: FAIL: RM_IHPSG13_1P_256x32_c2_bm_bist is referenced but not defined
    views-gds: self-test PASS

``make views-sdc-self-test`` read the slow functional SDC without its reference pins, and with one pin misnamed::

    views-readback: func slow_1p08V_125C setup -2.385145 hold -2.793041 ns
    views-sdc-readback: FAIL: largest difference 2965.887 ps, allowed 1.000 ps
    views-readback: FAIL: Error 130: misnamed.sdc line 37, pin  not found.
    views-sdc-self-test: PASS, both bad copies were caught

``make views VIEWS_TOP_SIGNOFF=build/signoff/verifier_eco2`` (sign-off's run on the eco2 top) stopped before the
manifest::

    views-inputs: FAIL: build/signoff/verifier_eco2/report.json lists no input build/verifier/results/ihp-sg13g2/verifier/eco3/6_final.odb
    views-inputs: FAIL: build/views/verifier.v differs from build/signoff/verifier_eco2/layout/final.v
    views-inputs: FAIL: 8 inputs of build/signoff/verifier_eco2/report.json and 8 copies, 7 failed

``make build/views/verifier.lef -W scripts/views_lef.tcl VIEWS_TIMEOUT=2`` stopped on the time-out (``Error 124``)
and left the previous LEF in place. The next ``make views`` removed the partial file and wrote the same manifest.

Not checked
-----------

* The top itself has no SIGNOFF PASS yet. verifier_signoff_2 failed only ``record`` (make_signoff_1).
* The read-back compares the worst setup and hold slack of each mode and corner, not every endpoint.
* The Liberty views' arcs were not compared with the timing of the top's netlist, and there is no timing view for
  shift mode.
* Cells of the GDS with the same shape count on every layer, the same number of instances and the same extent as in
  their own GDS are taken as equal without comparing shapes. No DRC or LVS ran on the merged GDS, where the top's
  sign-off read the partitions and SRAMs as black boxes.
* The partition's own SDC is not handed off, and its views keep the driving cells with which they were signed off.
* ``make views`` ran on this copy only, not from a clean checkout after ``make signoff``.
