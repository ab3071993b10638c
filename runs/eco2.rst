Release 1.4: the top's second functional ECO (eco2)
====================================================

The build
---------

Release 1.3's layout was built again from synthesis in build/ on this machine with the release chain's steps
(`make final-head_group eco-head_group meco1-synth`, then `meco1-head_group` beside `signoff-top-flow`, the
partition's sign-off and views, and `meco1-verifier`), NUM_CORES=8, from 20:54 to 00:09 UTC. Its databases equal
release 1.3's by SHA-256: the partition's eco 6_final.odb 0cc35f8eb86fec84, the changed partition's meco1 6_final.odb
fb70418e0e14fb1d and the top's eco3 6_final.odb d09394e2409464bb (runs/make_release_6.rst). The partition's sign-off
(hg_meco1_signoff_5) gave SIGNOFF PASS head_group_meco1, 32 passed, with release 1.3's figures: setup +0.131 ns, hold
+0.035 ns, 43.55 mW, 0 cells added, removed, resized or moved, 13 nets rerouted.

The edits
---------

The patched top was synthesized again (`make eco2-synth`), and eco/eco2/cones.py took from that netlist the input
cones of the 66 registers of the AHB slave (D and RESET_B) and of the register file's 32 read-data registers (RESET_B):
171 gates, with registers, ports and tie cells as the cones' inputs. eco/eco2/handshake_edits.tcl builds them into
release 1.3's top in a round of flow/common/eco.tcl with no repairs (`make eco2`, variant func_eco2), timed on
sign-off's parasitics of release 1.3's top (extraction_verifier_eco3).

A trial of the edits on release 1.2's first top round showed three faults of the first script, each mended before the
round: every listed RESET_B pin was cut and joined again, which emptied the hresetn tree; a new net of 70 loads was
split into ten buffers, one level only; and the hclk tree had no room, with eight leaves of 7 sinks and a first level
of 8 buffers. The first round on release 1.3's top (eco2_round_1) then joined seven new RESET_B pins to the hresetn
port's own net, which took 34 antenna diodes and left the port with 42 loads (the flow's fanout report):

    hresetn                                   8     42    -34 (VIOLATED)

The second round (eco2_round_2) keeps each port's one load and joins cone inputs to the nearest net of the signal with
room under the fanout limit of 8:

    ECO: 37 listed pins already on their signal, 150 cells of the old cones removed
    ECO: hclk branch from net7287 (1 loads) through two sg13g2_buf_16
    ECO: 212 cells added (11 registers, 171 gates, 13 tie cells, 14 buffers, 3 clock buffers), 150 removed
    ECO: 387 nets lose their wires
    [INFO GRT-0015] Inserted 16 diodes.
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO DRT-0199]   Number of violations = 0.

The eleven new registers (the access address and the request flag) hang on a branch of their own from the hclk root,
two sg13g2_buf_16 deep as the rest of that tree. The flow's fanout report lists the same six nets as release 1.3's
eco3 round and no other. runs/verifier_eco2_region.png shows the added cells in red: most lie beside the AHB slave in
the east strip, and the few to the north (an and3 and a nor3 at y = 3,897 um and 3,720 um) decode hsel, htrans and
hready between the AHB inputs' port buffers on the north edge (y = 4,278 um) and the slave.

Sign-off
--------

``signoff run signoff/verifier_eco2.toml --record`` (verifier_eco2_signoff_3, 00:36 to 01:03 UTC) gave SIGNOFF PASS
verifier_eco2, 32 passed, with rebuilt and record not applicable; its figures are the rows of runs/signoff.csv. The
first run (verifier_eco2_signoff_1) failed frozen on clock_tree alone, since the hclk branch's three buffers were not
in the table's except list, and the second (verifier_eco2_signoff_2) was ended by the kernel's out-of-memory killer
while six other runs shared the machine; every check that it finished had passed.

    PASS  equiv        6 of 6 items passed, 28 s
    PASS  frozen       6 of 6 items passed, 307 s
    SIGNOFF PASS verifier_eco2: 32 passed; not applicable: rebuilt, record

=========================================== ================================ ======================================
Figure                                      Release 1.3                      Release 1.4 (func_eco2)
=========================================== ================================ ======================================
Top 6_final.odb SHA-256 (first 16)          d09394e2409464bb                 f7ebaae0668a551c
Cells added, removed, resized, moved                                         212, 150, 0, 0 (goals 260, 150, 0, 0)
Nets rerouted                                                                583 (goal 600)
Top setup (slow), hold (fast)               +0.334, +0.055 ns                +0.321, +0.066 ns
Power of the whole verifier                 200.75 mW                        200.80 mW
Static IR drop at the top                   0.187%                           0.187%
Synthesized cells of the top                13,295                           12,920
Coverage, lines and branches                99.69%, 97.30%                   99.69%, 97.33%
Mutants, all and control                    30 of 30, 19 of 20               30 of 30, 19 of 20
Planted faults                              8                                13 of 13 caught
=========================================== ================================ ======================================

Release 1.3's column is verifier_meco1_signoff_2's; release 1.4's is verifier_eco2_signoff_3's. The antenna diodes
that the round's routing added (18) are not among sign-off's added cells.

Release bars and checks
-----------------------

``signoff run signoff/verifier_eco2.toml --release`` (release_verifier_eco2_1) gave SIGNOFF PASS verifier_eco2, 33
passed, its record check comparing 22 figures with verifier_eco2_signoff_3's rows. Every project check passes on the
new top (checks_layout_eco2_1, scan_eco2_1, flat_eco2_1, clock_eco2_1, scan_enable_eco2_1, views_crosscheck_eco2_1),
and the top's hand-off views were written and checked (views_eco2_1). Flat timing first failed on the 52 reset pins
that the round ties inactive, which have nothing to time; it now counts them apart (flat_eco2_0, flat_eco2_1):

    flat-timing: west inputs, hold from the pin: worst 1.073 ns at u_group0/u_read_fifo/g_entry[4].stored[68]$_DFF_PN0_/D
    hold              0.049        0.000          0
    flat-timing: 32852 of 32852 register reset pins have a recovery check, and 52 more are tied inactive

Release 1.3's partition was not run against the release bars again in this build: that run (release_hg_meco1_6) was
ended by the kernel's out-of-memory killer while seven runs shared the machine. It passed them in the release chain's
run from a clean checkout (release_hg_meco1_7, SIGNOFF PASS head_group_meco1, 32 passed; runs/make_release_7.rst),
and again in release 1.4's release run (release_hg_meco1_8; runs/make_release_8.rst).
