Release 1.1, the LOG read ECO on release 1.0's top (eco1_flow_1, eco1_flow_2, eco1_signoff_1)
=============================================================================================

The ECO was run by make on the build folder of make_signoff_7, from a clone of the ECO's commits with build/ a link
to that folder and ``make source-stamps`` first, so that no stage of release 1.0 was redone (a dry run listed only the
ECO's steps). ``make eco1`` applies the patches in eco/ to a copy under build/eco1, synthesizes the patched top again
(build/eco1/synth, 13,295 cells against release 1.0's 12,996), extracts release 1.0's final top by sign-off
(build/signoff/verifier_eco3) and runs flow/common/eco.tcl on it as flow variant ``func_eco1``, with
eco/log_read_edits.tcl as its only edit and no repairs.

First run (eco1_flow_1)
-----------------------

The first patch tapped every signal on the net of its buffer tree with the fewest loads. It added 60 cells (the plan's
59 and a buffer that took a scan input over from the full net of entry bit 0) and routed 114 nets again, clean, in
8 minutes. Sign-off on it without the decks (eco1_probe_1) passed 27 checks, with equivalence and the frozen check
among them, but the top's worst setup path lost 53 ps::

    setup/func/slow_1p08V_125C  0.1574 ns, u_ahb_slave.address[5]$_DFFE_PN0P_/Q to u_register_file.read_data[1]$_DFFE_PN0P_/D

That path starts on an entry bit. The compare's new input and its wire to the compare, 200 um away, took the net from
0.031 to 0.045 pF and the register's clock-to-output from 0.457 to 0.519 ns. So the plan's rule that the address
decode gains nothing was kept only in gates, not in load.

Second run (eco1_flow_2)
------------------------

Each entry bit is now read behind a new sg13g2_buf_1 that takes over the scan input (SCD) that the address register
drives, and sits beside that input. The address nets keep their pin count and nearly their wires, and only the shift
path gains a buffer. The run took 7 minutes (23:49:35 to 23:56:48)::

    ECO source slow: setup 0.2101 ns (TNS 0.000), hold 0.1412 ns (TNS 0.000)
    ECO source fast: setup 2.6244 ns (TNS 0.000), hold 0.0444 ns (TNS 0.000)
    ECO: 0 loaded drivers without parasitics
    ECO: new registers on clock leaf clknet_leaf_170_core_clk_regs (5 sinks) and reset net net6371
    ECO: 68 cells added for the LOG read of unwritten entries
    ECO: 16653 cells locked, 74 free
    ECO: 122 nets lose their wires
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The 68 cells are two sg13g2_dfrbpq_1, one inv_1, one a21o_1, one nand2b_1, eight xor2_1, nine mux2_1, one nor2b_1,
32 or2_1, four buf_4 and nine buf_1, as the specification's section on release 1.1 plans them; the 122 nets are the
plan's. Global routing added three antenna diodes on rerouted nets. The stage read sign-off's SPEF of release 1.0's
top with no STA-1648 or STA-1650 warning and found every loaded net annotated. The STA-1648 warnings of earlier
records come from the partition's ECO, whose clock-buffer names carry a '/' and escaped brackets, and the top has no
such names.

Sign-off (eco1_signoff_1)
-------------------------

``signoff run signoff/verifier_eco1.toml --record``, 23:57 to 00:19, wrote the ECO's rows of runs/signoff.csv::

    PASS  frozen       7 of 7 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  rtl          6 of 6 items passed, 103 s
    PASS  bench        21 of 21 items passed, 278 s
    PASS  gatesim      24 of 24 items passed, 311 s
    PASS  mutants      2 of 2 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1289 s
    PASS  lvs          11 of 11 items passed, 1031 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS verifier_eco1: 31 passed; not applicable: rebuilt, faults, record

================================ ====================== ======================
Figure                           release 1.0            release 1.1
                                 (verifier_signoff_8)   (eco1_signoff_1)
================================ ====================== ======================
setup, slow                      +0.210 ns              +0.277 ns
hold, fast                       +0.044 ns              +0.043 ns
power                            196.38 mW              196.40 mW
synthesized cells                12,996                 13,295
cells added, removed, moved                             68, 0, 0 (0 resized)
nets rerouted                                           209 (goal at most 250)
coverage, lines and branches     99.68%, 97.24%         99.69%, 97.30%
mutants, all and control         29 of 30, 19 of 20     30 of 30, 19 of 20
RTL simulation                   19.1 s                 24.8 s
================================ ====================== ======================

The frozen check found no change to ports, pins, pin order, outline, placement or clock tree, but for the two
registers that ``[frozen] except`` names. Equivalence proved all 2,261 registers and 150 outputs of the ECO's top
equal to the resynthesized patched RTL (scan_en held at 0). Sign-off's antenna check still notes the partitions'
inputs as not checked for want of ANTENNAGATEAREA in their LEF, as in release 1.0.

Paths that the patch touches (eco1_paths_1)
-------------------------------------------

``eco/log_read_paths.tcl`` on each top's sign-off netlist and parasitics at slow (sign-off's setup, the partitions by
their Liberty views):

================================ ================= =================
Paths                            release 1.0       release 1.1
================================ ================= =================
address decode into read data    +0.210 ns         +0.277 ns
count log leg into read data     +6.142 ns         +5.967 ns
log SRAM into its wrapper        +1.718 ns         +1.716 ns
wrap register                                      +4.919 ns
held compare                                       +4.475 ns
held compare into read data                        +5.764 ns
================================ ================= =================

The address decode gained no gate. Its worst path in release 1.0, address[5] to read_data[1], went from +0.210 to
+0.289 ns, because that register's scan input moved behind a new buffer whose input loads the net less (0.031 to
0.029 pF). The path from address[3] to read_data[4] went from +0.389 to +0.277 ns and is now the worst: the net of
address[3] was routed again when its scan input moved, and took one of the three antenna diodes (0.091 to 0.101 pF).
The count log's leg, which starts at the SRAM wrapper's read-data registers, lost 0.175 ns of its 6.1 ns to the
clearing gate.

The bench on release 1.0 (eco1_on_1_0_1)
----------------------------------------

``make eco1-bench-on-1.0`` ran the ECO's bench with release 1.0's RTL and with release 1.0's synthesized and final
netlists in sign-off's gate-level runs. It fails in the ahb run only, which holds the LOG reads, as it must::

    expect-failures: gatesim:synth/test=ahb: fails from seed1, seed2, seed3, ones: BENCH FAIL
    expect-failures: gatesim:final/test=ahb: fails from seed1, seed2, seed3, ones: BENCH FAIL
    expect-failures: PASS, exactly bench:run/test=ahb, gatesim failed

On the RTL the run reports 928 mismatches, the first of them::

    MISMATCH 139311.300 ns: LOG0 reads 0018009a right after the core reset (LOG_POINTER 0, wrap count 0), expected
    00000000, not written since the core reset

Release bars (release_verifier_eco1_1, release_hg_2)
----------------------------------------------------

Both levels were then run against the release bars on the same build folder, side by side, 00:39 to 01:07:
``signoff run signoff/verifier_eco1.toml --release`` gave SIGNOFF PASS verifier_eco1 with 32 checks passing (its
record check compared 22 figures with runs/signoff.csv), and ``signoff run signoff/head_group.toml --release``
SIGNOFF PASS head_group with 30.

Hand-off views (views_eco1_1)
-----------------------------

``make -j4 views-eco1`` wrote the hand-off views of the ECO's top into build/views_eco1 in 6 minutes: 24 files,
392,399,398 bytes. The GDS check passed (each partition and SRAM holds its own GDS's geometry), and every hand-off
SDC read back in sta gave sign-off's worst slacks exactly::

    func  slow_1p08V_125C    0.277412   0.277412    0.000    0.136706   0.136706    0.000
    views-sdc-readback: PASS: largest difference 0.000 ps, allowed 1.000 ps

Open
----

* The bench sees the core's cycles only through the ports. Its sweeps prove that the outcome of a read of the entry
  at the pointer changes once, between two requests less than a core period apart, but not which two core cycles
  those are. A design that judged the pointer one cycle late would pass it. This is now closed by reads of LOG_POINTER
  placed against the same log writes, which put the change at a request in the cycle of the write (bench_1), and
  designs that take the read one cycle late or early fail them (faults_2).
* The runs above were started one by one on the build folder of make_signoff_7, from commits of the ECO's work. The
  whole ``make release`` (``make signoff``, the release bars and the views) later ran from a clean checkout of the
  release commit, and the ECO's stage was rebuilt from a second one with the same database byte for byte
  (make_release_1 and eco1_rebuild_1, runs/make_release_1.rst), and at 2e30006 the whole target rebuilt both releases
  from an empty build folder on a replacement machine with the same figures (make_release_2, runs/make_release_2.rst).
