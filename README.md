# Quarterhorse-RWV

Quarterhorse-RWV is the read-while-write verifier of a tape drive's channel ASIC. A trailing read element reads each
written track back moments after writing, and the verifier grades every pair of two interleaved RS(240,234) codewords
from that readback. It computes both codewords' syndromes, decodes them, compares the readback with the written copy to
catch a miscorrection, and tells the rewrite scheduler which pairs must be written again, returning their written copy.
It serves 32 tracks in four head groups and runs at 120 MHz in IHP SG13G2. The partition `head_group` is hardened once
and placed four times in the top `verifier`, which adds the verdict and replay arbiters, a count log and an AHB-Lite
register port.

![verifier, routed](runs/verifier_routed_small.png)

The routed top of the new outline, drawn from its GDS with the four partitions and the SRAMs merged in (built in
make_signoff_3 and signed off in make_signoff_4, after the top's three ECO rounds; runs/verifier_routed.png is the
full-size picture). Group 0 is at the north, the east strip with the two turned log SRAMs on the right.

**Status: release 1.4 released**: commit 71d3345, run make_release_8 (runs/make_release_8.rst), section "Release
1.4" below. `make release NUM_CORES=8` from a clean checkout of that commit into an empty build folder gave SIGNOFF
PASS at both levels at the sign-off bars (hg_meco1_signoff_7, verifier_eco2_signoff_5) and at the release bars
(release_hg_meco1_8, release_verifier_eco2_4), and every project script passed. Release 1.4 mends three faults found
in release 1.3: a register read waiting at the core reset could end OKAY with 0, `hresetn` alone could change the
register word that the core was still sampling, and flat timing did not time the west inputs' hold from the pin. The
top is changed by a functional ECO on release 1.3's routed top (212 cells added, 150 removed, none resized or moved);
the partition is release 1.3's. The targets table below gives release 1.4's figures. RTL freeze is declared below.

## Targets and results

P (Chien positions per cycle) is 4. "Run" names a record in runs/ (runs.csv lists every run) or the sign-off run that
gave the figure. Every figure is release 1.4's, from the runs of make_release_8 (runs/make_release_8.rst), unless a row
says otherwise; the stage-by-stage build of release 1.4 gave the same figures (runs/eco2.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Grade interval | 10 + 240/P = 70 core cycles | 70 in every group | hg_meco1_signoff_7, verifier_eco2_signoff_5 |
| Verdict latency | 20 + 240/P = 80 core cycles | 78 | same |
| Bench on RTL | every run passes | every run passes at both levels on the patched RTL, the full-correction case inside the errors run: 12 at the top; release 1.3's new case fails on release 1.2's RTL at both levels, and release 1.4's new cases fail on release 1.3's RTL | hg_meco1_signoff_7, verifier_eco2_signoff_5, bench13_2, bench13_3, eco2_on_1_3_1 |
| Stop-restart simulation | passes on RTL and both netlists; service within 64 cycles of the restart | the stop cases pass on RTL and in the gate-level runs on the changed netlists at both levels; service resumes on the restart edge (0 of 64 cycles); doc/stop_restart.rst | hg_meco1_signoff_7, verifier_eco2_signoff_5 |
| Resets | each reset alone, in traffic, with an access on the first cycle after it; no transfer taken in reset | checked in the resets, ahb and stop runs (doc/stop_restart.rst), with the core reset against 48 waiting reads and `hresetn` against 64 writes and 72 LOG reads | verifier_eco2_signoff_5, eco2_bench_1 |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 29 and 18, top 30 and 19; doc/mutants.rst | hg_meco1_signoff_7, verifier_eco2_signoff_5 |
| Coverage | 90% of lines and branches | top 99.69% of lines and 97.33% of branches, partition 99.59% and 97.40% | verifier_eco2_signoff_5, hg_meco1_signoff_7 |
| Setup and hold, partition | 0 ns at every corner and mode | setup +0.131 ns (slow), hold +0.035 ns (fast); flat with the kit's later Liberty (0.1.4) setup +0.017 ns (slow) and hold +0.020 ns (fast) | hg_meco1_signoff_7, flat_eco2_3 |
| Setup and hold, top and flat | 0 ns | top setup +0.321 ns (slow), hold +0.066 ns (fast), timed with the partition's single set of views; flat across both levels setup +0.174 ns and hold +0.211 ns at slow, setup +2.645 ns and hold +0.049 ns at fast; the west inputs' hold from the clock at the pin +2.633 ns (slow) and +1.073 ns (fast) | verifier_eco2_signoff_5, flat_eco2_3 |
| Recovery and removal | met on every reset at both corners | met on all 48 reset sources, their 32,852 reset pins and the 312 spare flops, recovery +2.080 ns (slow) and +5.864 ns (fast), removal +0.621 ns (slow) and +0.219 ns (fast); 52 reset pins that the top's round ties inactive are counted apart | flat_eco2_3 |
| core_clk insertion and skew | 5.1 ns, 0.8 ns | 2.905 to 3.550 ns, skew 0.645 ns, across both levels' 27,774 registers | clock_eco2_3 |
| wr_clk, rd_clk, hclk skew | 0.5 ns | wr_clk 0.120 ns (1.645 to 1.766 ns); rd_clk 0.063 ns in each group (1.047 to 1.114 ns); hclk 0.073 ns (0.400 to 0.474 ns); the west insertion within the hold bounds of 2.2 ns (wr_clk) and 1.4 ns (rd_clk) | clock_eco2_3 |
| Partition clock-pin slew | 150 ps at typical | every pin under 150 ps (`clocks` 22 of 22) | hg_meco1_signoff_7 |
| Partition utilization | 54% over the placeable area (53% to 55%) | 54.62% with the spare cells | checks_layout_eco2_3 |
| Partition outline | at most 2.59 mm2 | 2,400.00 x 1,050.84 um, 2.522 mm2 | hg_meco1_signoff_7 |
| Top outline | at most 12.8 mm2, width over height 0.6 to 0.75 | 2,827.68 x 4,278.96 um, 12.10 mm2, 0.661 | verifier_eco2_signoff_5 |
| Hold buffers | | partition 3,134 (5.14% of cell area), release 1.2's cells, which releases 1.3 and 1.4 keep; by cause in runs/runs.csv | hold_buffers_5 |
| Channels between partitions | at most 25 um | 20 um, no cells | checks_layout_eco2_3 |
| Static IR drop | 2% partition, 1% top | partition 0.085%, top 0.187%, ideal supplies on the TopMetal2 pins | hg_meco1_signoff_7, verifier_eco2_signoff_5 |
| DRC and LVS | clean | both levels clean, the partition with the kit's extra rules, the top with the partitions and SRAMs as black boxes | hg_meco1_signoff_7, verifier_eco2_signoff_5 |
| Antennas | the kit's ratios | sign-off's check passes at both levels; OpenROAD's report has no gate over 196 (worst 189.27 in the partition, 189.07 at the top; the partition's changed nets' worst 109.23 with a spare diode); the strict reading of both GDS finds no gate over 200 | hg_meco1_signoff_7, verifier_eco2_signoff_5, checks_layout_eco2_3, meco1_route_2 |
| Power | | 43.55 mW per partition and 200.80 mW for the whole verifier on the workload | hg_meco1_signoff_7, verifier_eco2_signoff_5 |
| Partition size | about 17,000 instances, planned 37,600 logic cells | 37,675 logic cells, 40,625 with buffers and ties (the patched RTL's synthesis) | hg_meco1_signoff_7 |
| Top size | about 14,000 instances, planned 13,000 | 12,920 synthesized cells (the patched RTL's synthesis) | verifier_eco2_signoff_5 |

## Releases

| Release | Commit | Run | Rebuild |
|---|---|---|---|
| 1.0 | e5181b6 | make_signoff_4, rebuilt in make_signoff_7 | `git checkout e5181b6`, then `make signoff NUM_CORES=8`, `signoff run --release` at both levels and `make -j4 views` |
| 1.1 | cc93a88 | make_release_1, rebuilt in make_release_2 (at 2e30006) | `git checkout cc93a88`, then `make release NUM_CORES=8` |
| 1.2 | 0549290 | make_release_3 | `git checkout 0549290`, then `make release NUM_CORES=8` |
| 1.3 | 3a0d050 | make_release_6 (runs/make_release_6.rst); records from make_release_5's build (runs/make_release_5.rst, runs/meco1.rst) | `git checkout 3a0d050`, then `make release NUM_CORES=8` |
| 1.4 | 71d3345 | make_release_8 (runs/make_release_8.rst); records from the stage-by-stage build (runs/eco2.rst) | `git checkout 71d3345`, then `make release NUM_CORES=8` |

Each release is built from its own commit into an empty build folder. At the head, `make release` builds release 1.4
on release 1.3's layout. What release 1.3 ran on its top alone, which release 1.4 does not need, stays in the tree
outside `make release` and CI and runs at 3a0d050: signoff/verifier_meco1.toml, `make release-1.3` (kept as that
commit ran it), `meco1-top-unchanged`, `meco1-compare`, `meco1-paths`, `checks-meco1`, `views-meco1` and
`image-meco1-region`. Release 1.2's chain is `make release` at 0549290; `make release-1.2` keeps it at the head but
has not run there since the partition's views changed (section "Release 1.3", open items). Release 1.1's ECO machinery
(eco/*.patch of that commit, signoff/verifier_eco1.toml) lives in its commit only, since its patches no longer apply
to the RTL of the head.

## Release 1.4

Release 1.4 mends three faults found in release 1.3 (the design review's U1 to U3). A reset of one side of the
register handshake no longer changes what the other side is still sampling: the core reset leaves the register file's
read data alone, and `hresetn` resets only the AHB slave's response and the access it holds, so a request that is up
keeps its word until the core acknowledges it. Flat timing now times the west inputs' hold from the clock at the top's
pin, and the clock-tree check holds the west insertion to 1.4 ns and 2.2 ns. The interface specification (Access
timing) and the integration notes (Releases) give what the chip sees: a read takes one hclk cycle more, an access that
the register file had answered when the core reset asserts ends OKAY (a read with the value read), and a write waiting
at `hresetn` lands whole or not at all. The partition is release 1.3's.

rtl/ stays release 1.2's, and release 1.3's patches stay in eco/. The patches of the AHB slave, the register file
and the bench are in eco/eco2/, applied on release 1.3's patched copy under build/eco2 (`make eco2-sources`). The
patched top is synthesized again (`make eco2-synth`), eco/eco2/cones.py lists the changed registers' input cones from
that netlist, and eco/eco2/handshake_edits.tcl builds them into release 1.3's top in a round of flow/common/eco.tcl
with no repairs (`make eco2`, variant func_eco2): it cuts each changed pin from its old cone, removes the old gates that
then drive nothing, and joins the new cones' inputs to the nearest net of the same signal with room under the fanout
limit. The eleven new registers hang on an hclk branch of their own. Its sign-off configuration is
signoff/verifier_eco2.toml, with its own design file (eco/verifier_eco2.json), a `[frozen]` table on release 1.3's
top and goals on the frozen figures. runs/eco2.rst records the round, and runs/verifier_eco2_region.png shows the
added cells in red.

![region of the top that release 1.4 changed](runs/verifier_eco2_region.png)

| Figure | Release 1.3 | Release 1.4 | Run |
|---|---|---|---|
| Bench | passes; the new cases fail on it (9 of 48 reads waiting at the core reset end OKAY with 0, a register reads 0 after hresetn cut a write) | every run passes; core reset against 48 waiting reads: 10 ERROR, 13 OKAY with the value written, none with another value; 64 writes and 72 LOG reads cut by hresetn: whole or not at all, no hang | eco2_on_1_3_1, eco2_bench_1 |
| Register word while the synchronized request is high | not checked | never changes; the register file's check fails the bench on the planted fault that clears the address | eco2_bench_1, eco2_fault_address_1 |
| Planted faults | 8 | 13 of 13 caught, five of them on the handshake | verifier_eco2_signoff_3 |
| Cells added, removed, resized, moved | | 212, 150, 0, 0 (goals 260, 150, 0, 0), and 18 antenna diodes | verifier_eco2_signoff_3, eco2_round_2 |
| Nets rerouted | | 583 (goal 600) | verifier_eco2_signoff_3 |
| Top setup (slow), hold (fast) | +0.334, +0.055 ns | +0.321, +0.066 ns | verifier_meco1_signoff_2, verifier_eco2_signoff_3 |
| Flat, platform Liberty | slow +0.174 and +0.206, fast +2.645 and +0.049 ns | slow +0.174 and +0.211, fast +2.645 and +0.049 ns | flat_meco1_1, flat_eco2_1 |
| Flat, kit Liberty 0.1.4 | slow +0.017 and +0.154, fast +2.561 and +0.020 ns | slow +0.017 and +0.179, fast +2.557 and +0.020 ns | same |
| West inputs' hold from the pin | not timed | +2.633 ns (slow), +1.073 ns (fast); kit 0.1.4 +2.580 and +1.047 ns | flat_eco2_1 |
| Recovery, removal (worst) | +2.109, +0.209 ns | +2.080, +0.219 ns; 52 reset pins tied inactive and counted apart | flat_meco1_1, flat_eco2_1 |
| West insertion against 1.4 ns and 2.2 ns | not held | rd_clk up to 1.114 ns, wr_clk up to 1.766 ns | clock_eco2_1 |
| hclk insertion and skew | 0.443 to 0.457 ns, 0.015 ns | 0.400 to 0.474 ns, 0.073 ns (the new registers' branch is lighter) | clock_meco1_1, clock_eco2_1 |
| core_clk insertion and skew | 2.906 to 3.550 ns, 0.644 ns | 2.905 to 3.550 ns, 0.645 ns | same |
| Power of the whole verifier | 200.75 mW | 200.80 mW | verifier_meco1_signoff_2, verifier_eco2_signoff_3 |
| Synthesized cells of the top | 13,295 | 12,920 | same |
| Coverage, lines and branches | 99.69%, 97.30% | 99.69%, 97.33% | same |
| Mutants, all and control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | same |
| Layout checks | all pass | xprop on RTL and netlists, channels, floorplan, utilization 54.62%, scan shift at both levels (top chains 2206 and 55, the 11 new registers off them), antenna report (189.27 and 189.07), strict reading of both GDS (no gate over 200), spare tables (720 with the 4 listed wired, 240): all pass | checks_layout_eco2_1, scan_eco2_1 |
| scan_en setup (slow), hold (fast) | +6.367, +0.668 ns | +6.366, +0.669 ns; pin to scan-enable pins 1.044 to 12.584 ns (slow), 0.358 to 4.633 ns (fast) | scan_enable13_1, scan_enable_eco2_1 |
| Views against flat insertion | 40.9, 23.7, 13.5 ps | 40.7, 23.5, 13.4 ps (limit 50 ps) | views_crosscheck_meco1_2, views_crosscheck_eco2_1 |
| Release bars | verifier_meco1 32 passed | SIGNOFF PASS verifier_eco2, 33 passed (record 22 of 22) | release_verifier_meco1_2, release_verifier_eco2_1 |
| Hand-off views of the top | 17 files | 17 files; GDS check, SDC read-back (0.000 ps) and inputs pass; the partition's are release 1.3's | views_eco2_1 |

Release 1.4's column is from the stage-by-stage build (runs/eco2.rst). `make release` from a clean checkout of
71d3345 made every database again byte for byte and gave every figure of the column again (make_release_8,
runs/make_release_8.rst).

Closed for release 1.4: the lock of verifier_eco2; the mends of U1 and U2 in the RTL and the specification, with the
bench's new cases failing on release 1.3's RTL (eco2_on_1_3_1) and passing on the patched RTL (eco2_bench_1), the
register file's check of the held word, and five planted faults of the handshake caught (verifier_eco2_signoff_3); U3,
with flat timing of the west inputs' hold from the pin and the clock-tree check's west bounds, both seen failing
(west_hold_negative_1); the round on release 1.3's top with its frozen table and goals; the new top's sign-off and
release bars (verifier_eco2_signoff_3, release_verifier_eco2_1) and every project check on it; the top's hand-off
views; the integration notes and the design review's U1 to U3; the release run from a clean checkout of the release
commit, with both levels at the sign-off and release bars (make_release_8). Open, with their reasons:

* Two variants of the handshake fault are not caught at the ports at the bench's clocks: the acknowledge synchronizer
  reset by `hresetn`, to 1 or to 0. They are not among the planted faults. The register file's word check is in the
  RTL only, so the gate-level runs do not have it.
* The bench's `hresetn` pulses are shorter than an hclk cycle, since the specification sets no minimum width; the
  existing case with a pulse over several cycles is kept. The access after such a pulse took up to 12 hclk cycles in
  the LOG sweep (eco2_bench_1); the interface specification bounds it at 24, a bound derived from two accesses, not
  measured.
* The new registers' hclk branch is lighter than the tree's other leaves, so hclk skew grows from 0.015 to 0.073 ns
  against 0.5 ns (clock_eco2_1).
* Release 1.3's open items below stand for the partition, which is release 1.3's.

## Release 1.3

Release 1.3 changes the specification's rewrite rule (the specification's verdict rule, "Rewrite"): a graded pair is
also rewritten, and its written copy replayed, when count0 or count1 is 3, whatever the track's threshold. Thresholds 0
to 3 behave as before; lost and refused verdicts, ports, registers, constraints, outlines and limits are release
1.2's. rtl/ stays release 1.2's, so that release 1.2 rebuilds from the head (`make release-1.2`). The verdict former,
bench and model change as patches in eco/ that make applies to a copy under build/meco1 (`make meco1-sources`).

The change is made by metal and via layers on release 1.2's final partition (`make meco1`, flow variant meco1,
flow/head_group/meco1.py): three spares of cluster r2c8 (an a21oi and two nand2) form the new rewrite from count0,
count1 and the old rewrite, ahead of the entry select, and the cluster's diode joins count1[1]. Only the changed nets
are routed, in a scratch session from the DEF with every other net held as special wiring, and the new wiring is
spliced into a copy of release 1.2's database. The top's database is release 1.2's, with only its GDS merged again.
eco/used_spares.csv lists the four spares; the integration notes (Release 1.3's metal-only change) describe them and
the views. runs/meco1.rst records the runs, and runs/head_group_meco1_region.png shows the changed region with the
wired spares in red.

![changed region of the partition](runs/head_group_meco1_region.png)

Its sign-off configurations are signoff/head_group_meco1.toml and signoff/verifier_meco1.toml, each with its own
design file (eco/head_group_meco1.json, eco/verifier_meco1.json). The partition's has a `[frozen]` table on release
1.2's final database and goals on the frozen figures; the top's has neither, since its database is release 1.2's
itself (signoff/pending). The partition's timing views are now written once, from the partition's sign-off
parasitics without driving cells, one corner per session, and the top's sign-off, flat timing's cross-check and the
hand-off read them (runs/views_single_1.rst).

| Figure | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| Cells added, removed, resized, moved | | 0, 0, 0, 0 in the partition (sign-off's frozen check); the top's database is release 1.2's byte for byte | hg_meco1_signoff_3, top_unchanged_1 |
| Nets rerouted | | 13 in sign-off's count (goal at most 40): 14 nets routed, one of which, u_verdict_former.held[11], came back to its old wiring; every other net's wiring and all 2,555 clock nets of the partition as in release 1.2 | hg_meco1_signoff_3, meco1_compare_2 |
| Spares used | none | 4 of the partition's 720 (spare_r2c8_a21oi0, _nand21, _nand20, _diode0), none of the top's 240; both spare tables pass | spare_table13_10, spare_table13_11 |
| Partition setup (slow), hold (fast) | +0.124, +0.035 ns | +0.131, +0.035 ns | hg_signoff_14, hg_meco1_signoff_3 |
| Top setup (slow), hold (fast) | +0.334, +0.055 ns (flow abstracts); the same with the hand-off views | +0.334, +0.055 ns, the partition timed by its release 1.3 views | verifier_signoff_13, top_views_signoff_1, verifier_meco1_signoff_2 |
| Changed endpoints, slow setup | 33 register inputs behind the 14 nets, worst +0.610 ns | worst +0.605 ns; largest loss 0.485 ns, at +5.992 ns | meco1_paths_2 |
| Changed endpoints, fast hold | the same 33, worst +0.175 ns | worst +0.175 ns; no hold fix, no spare buffer used | meco1_paths_2 |
| Flat, platform Liberty | slow +0.166 and +0.206, fast +2.645 and +0.049 ns | slow +0.174 and +0.206, fast +2.645 and +0.049 ns | flat_11, flat_meco1_1 |
| Flat, kit Liberty 0.1.4 | slow +0.017 and +0.154, fast +2.561 and +0.020 ns | slow +0.017 and +0.154, fast +2.561 and +0.020 ns | same |
| Recovery, removal (worst) | +2.109, +0.209 ns | +2.109, +0.209 ns, the 312 spare flops among the endpoints | same |
| core_clk insertion, skew | 2.906 to 3.550 ns, 0.644 ns | 2.906 to 3.550 ns, 0.644 ns (spare sinks 3.173 to 3.473 ns) | clock_10, clock_meco1_1 |
| wr_clk, rd_clk, hclk skew | 0.120, 0.063, 0.015 ns | 0.120, 0.063, 0.015 ns | same |
| scan_en setup (slow), hold (fast) | +6.367, +0.668 ns | +6.367, +0.668 ns | scan_enable_5, scan_enable_meco1_1 |
| Power, partition and whole | 43.55 mW, 200.75 mW | 43.55 mW, 200.75 mW | hg_signoff_14, verifier_signoff_13, hg_meco1_signoff_3, verifier_meco1_signoff_2 |
| Synthesized cells, partition and top | 40,593 and 13,295 | 40,625 (the patched RTL's synthesis, for equivalence) and 13,295 | same |
| OpenROAD antenna report, worst gate | 189.27 and 189.07 | 189.27 and 189.07; the changed nets' worst 109.23 with the spare diode (192.03 without it) | antenna_report_5, antenna_report_6, antenna_report_meco1_1, meco1_route_2 |
| Strict reading, gates over 200 | none on either level's GDS | none on either changed level's GDS | antenna_head_group_3, antenna_verifier_11, antenna_meco1_1 |
| Partition utilization, hold buffers | 54.62% | 54.62%; 3,134 hold buffers (5.14% of cell area), the same cells as release 1.2's | utilization_spares_2, utilization_meco1_1, hold_buffers_5 |
| Mutants, top and partition | 30 of 30 and 29 of 30 | 30 of 30 and 29 of 30 (control 19 of 20 and 18 of 20) | mutants_1, hg_mutants_1, verifier_meco1_signoff_2, hg_meco1_signoff_3 |
| Coverage, top lines and branches | 99.69%, 97.30% | 99.69%, 97.30%; partition 99.59%, 97.40% | same |
| Release bars | head_group 30, verifier 32 | head_group_meco1 32, verifier_meco1 32 | release_hg_5, release_verifier_2, release_hg_meco1_4, release_verifier_meco1_1 |

Closed for release 1.3: the lock of both metal-only configurations; the specification's new rule, the patches of the
verdict former, bench and model (the new case fails on release 1.2's RTL, bench13_2 and bench13_3, and passes on the
patched RTL, bench13_1; six planted faults of the new term are caught at both levels, faults13_1 and hg13_1); the
metal-only change on release 1.2's spares with no cell added, removed, resized or moved, its comparison with release
1.2's wiring and clock tree, its antennas met by a spare diode and routing alone, the list of used spares with the
spare table's acceptance of it (spare_table13_1 to spare_table13_11), the changed endpoints' slacks before and after;
one set of partition views read by the top's sign-off, the views' cross-check and the hand-off (views_single_1,
views_crosscheck_1, top_views_signoff_1); the release run from a clean checkout of the release commit (make_release_6); both configurations' sign-off (hg_meco1_signoff_3, verifier_meco1_signoff_2) and every project check on the changed top (checks_layout_meco1_1, xprop_meco1_2, checks_signed_meco1_1, meco1_compare_2, top_unchanged_1); the integration notes and the design review's T1 to T4. Open, with their reasons:

* Release 1.2's own chain at the head (`make release-1.2`, `make signoff`) shares the ECO extraction fixed in 02e852d
  and has not been run since the partition's views changed; release 1.2 is made from its own commit.
* verifier_meco1 carries no `[frozen]` table and no goals on the frozen figures (signoff/pending, 'tool:'): the
  top's database is release 1.2's byte for byte, and sign-off's frozen check stops with "frozen.start is the final
  layout itself", which a pending row does not turn into an open item (verifier_meco1_signoff_1,
  frozen_pending_test_1; again with signoff 1.6d in frozen_retry_1, frozen_retry_2 and frozen_retry_3). `make meco1-top-unchanged` stands in by SHA-256 of the top's database, DEF, netlist, SPEF
  and SDC (top_unchanged_1) and fails against another round's files (top_unchanged_negative_1).
* Two variants of the new term that the bench does not tell apart survive as planted faults (faults13_0, not in the
  fault list): the term on the lost verdict's rewrite bit, which is always 1 there, and on the refused entry's slot
  bit, where it differs for one cycle. No input at the ports tells the first apart.
* flow/head_group/meco1.py names nets of release 1.2's partition netlist (count0[1], net17680, net17662, net14092)
  and fails by its assertions on any other netlist, so a later layout needs the script's names again.
* The platform has no metal fill rule set, so the flow draws no metal fill at either level; only filler cells, which
  the change leaves in place. There was no fill to draw again.
* The partition's views read up to 40.9 ps below flat insertion at slow against the cross-check's 50 ps
  (views_crosscheck_1), since a Liberty view takes the slew at the pin as ideal.

## Release 1.2

Release 1.2 is commit 0549290 with the run make_release_3 (runs/make_release_3.rst). Its figures, beside release
1.1's:

| Figure | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| Partition setup (slow), hold (fast) | +0.180, +0.040 ns | +0.124, +0.035 ns | hg_signoff_12, hg_signoff_14 |
| Top setup (slow), hold (fast) | +0.277, +0.043 ns | +0.334, +0.055 ns | eco1_signoff_4, verifier_signoff_13 |
| Flat, platform Liberty | slow +0.277 and +0.137, fast +2.621 and +0.043 ns | slow +0.166 and +0.206, fast +2.645 and +0.049 ns | flat_eco1_3, flat_11 |
| Flat, kit Liberty 0.1.4 | slow +0.138 and +0.098, fast +2.537 and +0.015 ns | slow +0.017 and +0.154, fast +2.561 and +0.020 ns | same |
| Recovery, removal (worst) | +3.092, +0.219 ns | +2.109, +0.209 ns, the 312 spare flops among the endpoints | flat_10, flat_11 |
| core_clk insertion, skew | 2.856 to 3.546 ns, 0.690 ns | 2.906 to 3.550 ns, 0.644 ns (spare sinks 3.173 to 3.473 ns) | clock_eco1_3, clock_10 |
| wr_clk, rd_clk, hclk skew | 0.119, 0.088, 0.008 ns | 0.120, 0.063, 0.015 ns | same |
| scan_en setup (slow), hold (fast) | +6.547, +0.598 ns | +6.367, +0.668 ns | scan_enable_eco1_3, scan_enable_5 |
| Power, partition and whole | 42.97 mW, 196.40 mW | 43.55 mW, 200.75 mW | hg_signoff_12, eco1_signoff_4, hg_signoff_14, verifier_signoff_13 |
| Partition utilization | 54.04% | 54.62% with 720 spare cells (10,190 um2, 0.56 points) | utilization in make_signoff_6, utilization_spares_2 |
| Cell area, partition and top | 985,263 and 280,648 um2 | 995,792 and 288,927 um2 | hg_signoff_12, eco1_signoff_4, hg_signoff_14, verifier_signoff_13 |
| Synthesized cells, partition and top | 40,593 and 13,295 | 40,593 and 13,295 | same |
| Spare cells | none | partition 36 clusters (720 cells), top 12 (240 cells); 312 spare flops | spare_table_6, spare_table_7 |
| OpenROAD antenna report, worst gate | 199.22 (partition), 199.52 (top) | 189.27 and 189.07 | antenna_nets_1, antenna_report_5, antenna_report_6 |
| Strict reading, gates over 200 | three (201.67, 200.85, 200.10) | none on either level's GDS | antenna_eco1_3, antenna_head_group_3, antenna_verifier_11 |
| Sign-off's antenna check at the top | passes, partition inputs not checked | passes, every net judged | verifier_signoff_10, verifier_signoff_13 |
| Mutants, top and partition | 30 of 30 and 29 of 30 | the same | mutants_1, hg_mutants_1 |
| Coverage, top lines and branches | 99.69%, 97.30% | the same | mutants_1 |
| Release bars | head_group 30, verifier_eco1 32 | head_group 30, verifier 32 | release_hg_5, release_verifier_2 |

The spare cells, their clocks and resets, and how a metal-only change uses them are in the integration notes (Spare
cells); runs/spares_head_group.csv and runs/spares_verifier.csv list every spare, and runs/head_group_spares.png and
runs/verifier_spares.png mark them. A trial metal-only change on a scratch copy of the partition wired a spare flop
and a spare mux 269 um from their drivers with one spare diode, and passed the frozen check of base layers and
placement and the strict antenna reading (spare_trial_1, runs/spare_trial.rst).

Closed for release 1.2: the RTL of release 1.1 in rtl/, the ECO's bench folded in, the spare cells at both levels
with their table, pictures and checks, the antenna margin at every routing stage, the partition's abstract with
antenna values, antenna_strict (sign-off now judges every net across the partition's edge), the check that pins the
cycle of a LOG read to the cycle in which it goes to the SRAM (bench_1, faults_2), both levels' sign-off and release
bars, every project check and both levels' views. Open, with their reasons:

* The partition's setup slack falls from +0.180 to +0.124 ns and the flat slow setup with the kit's Liberty 0.1.4
  from +0.056 to +0.017 ns (flat_11); both pass, with less margin than release 1.1.
* The partition's timing views that the top is signed off with count the constraints' input driver in their clock
  arcs (the partition's early core_clk insertion at slow reads 2.129 ns there against 1.781 ns in the hand-off view,
  views_partition_driver_1), as in every earlier release; flat timing (flat_11) times both levels together and
  passes.
* OpenROAD's `repair_antennas -ratio_margin` tightens only the partial ratios, which the kit leaves at 0 on the metals,
  so the flow's margin of 10% after global route never acted on the cumulative ratio; the last step of each routing
  stage lowers the cumulative ratio itself (flow/common/antenna_final.tcl).
* The spare table fails a spare that a later change has wired, since it then is no longer tied low; a metal-only
  release will need a list of used spares.
* A spare moves up to 40.4 um from its cluster's corner in detailed placement and the tree's legalization, against
  the table's limit of 60 um (spare_table_6).

## Release 1.0

Release 1.0 is commit e5181b6, with the run make_signoff_4 (runs/make_signoff_4.rst): `make signoff NUM_CORES=8` from
a clean checkout of that commit, then `signoff run --release` at both levels, then `make -j4 views`.

| Step | Run | Result |
|---|---|---|
| Partition sign-off | hg_signoff_7 | SIGNOFF PASS head_group, 30 passed |
| Top sign-off | verifier_signoff_5 | SIGNOFF PASS verifier, 31 passed |
| Partition release bars | release_hg_1 | SIGNOFF PASS head_group, 30 passed |
| Top release bars | release_verifier_1 | SIGNOFF PASS verifier, 31 passed |
| Project checks | flat_5, clock_4, make_signoff_4 | all pass but the strict antenna reading (antenna_verifier_5) |
| Hand-off views | views_4 | 24 files, GDS check and SDC read-back pass (0.000 ps) |

Every figure in the table above was compared with what this run gave. The release runs were started as soon as the
partition's sign-off had passed, beside the top's sign-off, rather than after the whole of `make signoff`, and the
flat timing and clock-tree checks were started by hand on the same build. The clock-tree check (clock_4) ran with
the script of a999199, which reads the signed-off variants and sign-off's parasitics when run outside make. The release
kept one open miss: the strict antenna reading, which then failed at the kit's ratio of 200, found three gates over it.
From a827eaa that reading fails only above 220, the bar that sign-off's notes on the kit let stand for it, and on the
same GDS it passes (make_signoff_5 above); the release's databases are unchanged.

## Release 1.1

Release 1.1 is commit cc93a88, with the run make_release_1 (runs/make_release_1.rst): `make release NUM_CORES=8` from
a clean checkout of that commit, which runs `make signoff` (release 1.0's two levels, the ECO and its sign-off, and
the project's checks on both tops), then `signoff run --release` for head_group and verifier_eco1, then
`make -j4 views-eco1`. The build folder was make_signoff_7's, in which release 1.0's databases had been rebuilt from
an empty folder; make kept every layout stage whose inputs had not changed by content, and ran every sign-off and
check in full. eco1_rebuild_1 then rebuilt the ECO's stage, its sign-off and its views from a second clean checkout
of the same commit, with the same database byte for byte.

| Step | Run | Result |
|---|---|---|
| Partition sign-off | hg_signoff_11 | SIGNOFF PASS head_group, 30 passed |
| Release 1.0's top, sign-off | verifier_signoff_9 | SIGNOFF PASS verifier, 31 passed |
| Release 1.1's top, sign-off | eco1_signoff_2 | SIGNOFF PASS verifier_eco1, 32 passed |
| Partition release bars | release_hg_3 | SIGNOFF PASS head_group, 30 passed |
| Release 1.1's release bars | release_verifier_eco1_2 | SIGNOFF PASS verifier_eco1, 32 passed (record 22 of 22) |
| Project checks, both tops | flat_9, flat_eco1_2, clock_8, clock_eco1_2, scan_enable_3, scan_enable_eco1_2, antenna_verifier_9, antenna_eco1_2 | all pass: xprop, scan shift, channels, floorplan, utilization, strict antenna reading, flat timing at both corners with both Liberty revisions, clock tree, scan enable |
| Hand-off views of release 1.1's top | views_eco1_2, views_eco1_3 | 24 files, 392,399,410 bytes; GDS check, SDC read-back (0.000 ps) and inputs pass |
| ECO stage rebuilt from the commit | eco1_rebuild_1, eco1_signoff_3 | 6_final.odb and 6_final.def equal to make_release_1's byte for byte; SIGNOFF PASS verifier_eco1, 32 passed |
| Both releases rebuilt from an empty build folder, at 2e30006 | make_release_2 (runs/make_release_2.rst) | `make release NUM_CORES=8`, 2 h 00 min, exit status 0: SIGNOFF PASS head_group 30, verifier 31, verifier_eco1 32 and both release bars; every project check passes on both tops; every figure equal to make_release_1's |

Release 1.1 changes one behaviour of release 1.0: a LOG read of an entry not yet written since the core reset returns
0 instead of the SRAM's uninitialized word, which a chip-level simulation saw as an unknown on `hrdata`. The interface
specification gives the rule and how a read that meets a log write resolves, and the specification's section on
release 1.1 gives the patch and its cell budget. It is made as an ECO on release 1.0's signed-off top, so release
1.0's RTL, bench and flow are unchanged and still rebuild release 1.0 exactly (make_signoff_7). The RTL and bench
changes are patches in eco/ that make applies to a copy under build/eco1 (`make eco1-sources`). The patched top is
synthesized again for equivalence, and `eco/log_read_edits.tcl` adds the new cells to release 1.0's final top as flow
variant `func_eco1` (`make eco1`). Its sign-off configuration is signoff/verifier_eco1.toml, with the top's limits, its
own design file (eco/verifier_eco1.json), a `[frozen]` table on release 1.0's final top and goals on the frozen
figures. The partition is not touched, so its release 1.0 sign-off and views stand. The integration notes describe
the change, the two registers that stay off the scan chains and what the chip must give `scan_en`.

| Figure | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| Cells added, removed, resized, moved | | 68, 0, 0, 0 (and 3 antenna diodes) | eco1_signoff_2, eco1_flow_2 |
| Nets rerouted | | 209 (goal at most 250; 122 with changed pins) | eco1_signoff_2, eco1_flow_2 |
| Top setup, slow | +0.210 ns | +0.277 ns | verifier_signoff_9, eco1_signoff_2 |
| Top hold, fast | +0.044 ns | +0.043 ns | same |
| Address decode into read data, slow | +0.210 ns | +0.277 ns, no gate added | eco1_paths_2 |
| Count log leg into read data, slow | +6.142 ns | +5.967 ns | eco1_paths_2 |
| Flat setup and hold, platform Liberty | slow +0.210 and +0.141 ns, fast +2.619 and +0.044 ns | slow +0.277 and +0.137 ns, fast +2.621 and +0.043 ns | flat_9, flat_eco1_2 |
| Flat setup and hold, kit Liberty 0.1.4 | slow +0.056 and +0.103 ns, fast +2.537 and +0.015 ns | slow +0.138 and +0.098 ns, fast +2.537 and +0.015 ns | same |
| core_clk insertion and skew | 2.856 to 3.546 ns, 0.690 ns | the same, with the ECO's two registers | clock_8, clock_eco1_2 |
| scan_en at the scan-enable pins | slow setup +6.547 ns, fast hold +0.598 ns | the same | scan_enable_3, scan_enable_eco1_2 |
| Power | 196.38 mW | 196.40 mW | verifier_signoff_9, eco1_signoff_2 |
| Synthesized cells | 12,996 | 13,295 | same |
| Coverage, lines and branches | 99.68%, 97.24% | 99.69%, 97.30% | same |
| Mutants, all and control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 | same |
| RTL simulation of the bench (wall time) | 16.2 s | 18.3 s; 26.3 s in eco1_signoff_3 | same, eco1_signoff_3 |
| Bench with the LOG reads on release 1.0 | | fails in the ahb run on RTL and both netlists, as it must | eco1_on_1_0_1 |
| Release bars | release_verifier_1 | SIGNOFF PASS verifier_eco1, 32 passed; head_group 30 passed | release_verifier_eco1_2, release_hg_3 |
| Hand-off views | views_4 | 24 files, GDS check and SDC read-back pass (0.000 ps) | views_eco1_2 |

runs/eco1.rst records the ECO's runs, with a first try whose taps on the address nets cost the top's worst path 53 ps,
and runs/eco1_checks.rst the project's checks on the ECO's top. runs/verifier_eco1_region.png shows the region of the
east strip that the patch changed, with the added cells in red, drawn from make_release_1's database.

Closed for release 1.1: the change in the specification, the RTL and bench patches, the ECO's stage, its sign-off
with the frozen table and its goals, every project check on its top, scan-enable timing across both levels, the
release bars and the hand-off views. Open at release 1.1, both closed in release 1.2:

* antenna_strict stayed in `signoff/pending` ('tool:'): sign-off's antenna check cannot see behind the partition's
  abstract, and the project's strict reading of the GDS stands in for it (three gates over 200, none over 220, on
  both tops).
* The bench proved that a LOG read of the entry at the pointer changes its outcome once, between two adjacent request
  cycles, but not which two core cycles those are (runs/eco1.rst); release 1.2's bench pins it (bench_1, faults_2).
* Closed after the release, at 2e30006: up to release 1.1, flat timing, scan-enable timing and the clock-tree check of
  release 1.0's top took the flow's netlist or SPEF where sign-off's was missing, without failing (the scan-enable
  check passed on the flow's SPEF in a test of release 1.1's scripts). They now read sign-off's files only and fail
  where one is missing, 10 of 10 cases in scripts/signed_inputs_negative.sh (signed_inputs_negative_1). In
  make_release_1 and make_release_2 every one of their runs read sign-off's files.

## RTL freeze

The RTL is frozen at commit 5845e50 ("Register the stream flushes"), the RTL of both routed levels. Release 1.2 puts
release 1.1's count-log change into rtl/count_log.sv, the one change since (rtl_change_1_1); releases 1.3 and 1.4
change the RTL by patches in eco/ and eco/eco2/ (release 1.4's: rtl_change_1_4). From there on an
RTL change needs a reason from a report, a review or a failing test, and is entered in runs/runs.csv. The outline of
each level is fixed at the same point as a goal on die area in its sign-off configuration, and CI runs coverage with
the bench and mutants. Coverage leaves these places unreached in one run of the bench, with no exclusion, since inputs
can reach each of them: the test-mode branches of the reset synchronizers (the bench runs in functional mode), a clock
interval over 31 core cycles (clock_monitor.sv:69), a readback completing while the holding register is busy
(slot_manager.sv:199) and a second byte arriving while the track queue is full (track_unit.sv:154).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,mutants,coverage` at both levels and
on release 1.4's patched top (verifier_eco2, after `make eco2-sources`), the
partition's flow through global placement with its spare cells and the flow's own checks (no unconstrained endpoint,
no unmatched constraint, legal macros, connected supplies), the floorplan and scan check, and `signoff run --early` on
both levels.

Sign-off asks that the runs of each level's bench take under 40 s of RTL simulation together. It adds up wall times,
so the figure rises with the load on the machine: the top's twelve runs took 42.6 s in verifier_signoff_7, beside
other jobs, and 19.1 s in verifier_signoff_8. No case was dropped to keep them under it. The runs have almost no idle
time and spend nearly all of it evaluating the design at clock edges, so the bench's own work in each time step is
kept small. Every wait on a group's readback clock names that clock by a constant, because an event control on
rd_clk[g] becomes a trigger of its own in each inlined copy of a task, and every trigger is evaluated in every time
step. That took 7.0% of the instructions out of the twelve runs with their output unchanged line for line
(bench_triggers_1). The LOG reads of release 1.1 and the check that pins the cycle of a LOG read against LOG_POINTER
are in the ahb run, since sign-off allows twelve runs; the twelve took 17.8 s together in bench_1.

`make signoff NUM_CORES=8` builds both levels from a clean checkout and judges them (NUM_CORES being each tool's
threads). The partition is synthesized, placed with its spare cells (`flow/common/spares.tcl`, after global
placement), given its clock tree and routed, extracted by sign-off (`--only parasitics`) and repaired by the scripted
ECO (`flow/common/eco.tcl`, flow variant `eco`, which first buffers clock pins far from their drivers,
`flow/common/eco_clock_pins.tcl`). Every routing stage and ECO round ends with an antenna repair at the kit's
cumulative ratio less 5% and another detailed route (`flow/common/antenna_final.tcl`). The partition's timing views are
written one corner per session, and its abstract is written again with each pin's antenna values
(`scripts/views_lef.tcl`), so that the top's repair and sign-off's antenna check count the gates behind its pins. Its
whole sign-off run then goes beside the top's flow. The top is built on the partition's views with its own spare
cells and takes three ECO rounds (variants `eco`, `eco2` and `eco3`): the first two repair, since the nets that a
round adds are timed without wires, and the third only edits by sign-off's wires (`flow/verifier/eco_slew_edits.tcl`):
a buffer beside each SRAM input over 0.45 ns of slew and each SRAM output over 0.048 pF, and a stronger driver for each
net whose other inputs are over 1.9 ns. Once the top's flow has ended, the project's checks that read only flow
results run beside the partition's sign-off. The top's whole sign-off run follows the partition's, since it reads that
report, and the checks that read sign-off's netlists and parasitics come last. Within each group the checks run four
at a time (`CHECK_JOBS`), each in a work folder of its own (`make checks` runs both groups). `make release-1.2` runs `make
signoff`, then both levels against the release bars (`signoff run --release`) side by side, then the hand-off views of
both levels (`make views`). `make release` builds release 1.4 on that layout (the Makefile gives its steps), and the
release 1.4 targets alone are `make eco2-sources`, `eco2-synth`, `eco2`, `signoff-verifier_eco2`,
`release-verifier_eco2`, `checks-eco2`, `views-eco2`, `image-eco2-region`, `eco2-bench-on-1.3` and
`west-hold-negative`.

A build folder outlives its checkout. `make signoff` first gives every tracked file whose content the build folder has
already built the time it had then (`scripts/source_stamps.py`, which records content and time in
build/source_stamps.json), so a fresh checkout of the same sources redoes no stage of the flow and a changed file
redoes only the stages behind it. The flow's own finish step is run only when a level's GDS is missing or older than
its route, since that step always merges the GDS again and a new GDS would send every later stage round again.

Other targets: `make bench`, `make model` (the Murphi models, outside CI, needs the Debian package rumur), `make
cases`, `make eco-head_group`, `make eco-verifier`, `make checks`, `make views`, `make spare-table LEVEL=...`, `make
antenna-report LEVEL=...`, `make image-spares LEVEL=...`, `make image-verifier-routed` and `make spare-trial` (the
metal-only trial on a scratch copy of the partition, runs/spare_trial.rst).

Tools the project needs: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys, the IHP SG13G2 PDK at `$PDK_ROOT`, Verilator,
Icarus Verilog, KLayout, OpenSTA and Python 3.

Where `signoff` does not measure a target, a script of the project's own does, and each fails when it cannot run:
`scripts/xprop_check.py` (no control output unknown after reset, Icarus, on the RTL and the synthesized netlists),
`scripts/scan_shift.py` (a shift through every chain of the final netlists), `scripts/flat_timing.tcl` (both levels flat
in sta, with recovery and removal by reset source), `scripts/scan_enable_timing.tcl` (scan_en to the scan-enable pin of
every scan flop and clock gate of both levels flat, in shift mode with scan_en released from case analysis),
`scripts/clock_tree_check.py` (insertion and skew across the levels; these three read a final database's netlist and
parasitics from sign-off's export and extraction only, and fail where one is missing, which
`scripts/signed_inputs_negative.sh` shows on a finished build folder), `scripts/utilization.py` (routed standard-cell
utilization and the die that 54% would need), `scripts/channel_check.py`, `scripts/antenna_check.py` (antennas in
either level's GDS by a stricter reading of the kit's deck, since sign-off's antenna check reads the routed database,
where the SRAMs' own wiring behind their pins is not seen, and the kit's deck counts a driver that only a higher metal
joins; it fails on a cumulative metal ratio over 220, which sign-off's notes on
the kit let stand for this reading (signoff help closing, ihp-sg13g2), lists every gate over the kit's 200, and fails on
any other marker; its self-test, in CI, must fail a gate at 768, list one at 210 and find nothing with a diode) and
`scripts/check_floorplan.py` (floorplan and scan targets, in CI), `scripts/spare_table.py` (the table of every spare
from a level's final database, failing on a spare missing, resized, moved off its cluster, untied or on another clock
or reset) and `scripts/antenna_report.py` (OpenROAD's antenna report of a level's final database, failing on any gate
over 196 of the kit's ratio of 200).

Flat timing reads the libraries that the flow and sign-off read, the flow platform's standard-cell Liberty among
them, and `make signoff` also runs it with the kit's own later revision of that Liberty (0.1.4 against 0.1.3, about
2.4% slower on the partition's longest paths; `LIBERTY_SOURCE=kit`). The partition repairs setup 0.2 ns beyond the bar
in the flow and 0.3 ns in its ECO for it. Timed alone with the kit's revision, the new partition meets slow setup with
+0.06 ns (kit_lib_hg_1). Flat timing of both levels with that revision passes at both corners (flat_5: setup
+0.056 ns at slow, hold +0.015 ns at fast).

`make signoff NUM_CORES=8` ran end to end on a clean clone with an empty build folder in 4 h 46 min on the first
layout (runs/make_signoff_1.rst). On the new outline, make_signoff_3 built both levels from the partition's ECO and the
top's synthesized database on, and make_signoff_4 ran from a clean checkout on that build folder: with no flow stage to
redo, the partition's sign-off took 2 h 40 min, as long as its DRC with the kit's extra rules (9,614 s), which runs
beside its other checks, and the top's took 1 h 2 min after it. make_signoff_5, from a clean checkout of a827eaa on
the same folder, ran the layout checks beside the partition's sign-off and every check four at a time, and took
3 h 25 min in all. make_signoff_6 built everything again from an empty folder on a new machine in 5 h 40 min: the
partition to its views in 1 h 46 min, then its sign-off (2 h 37 min) beside the top's flow (2 h) and layout checks
(1 h, the strict antenna reading most of it), then the top's sign-off (36 min) and the checks on its outputs (18 min). The target exits with a failure while any project check misses. After a
pull into a clone that shares a build folder, run `make source-stamps` before any flow target, or the stamps of the
files that the pull changed are lost.

`make views-eco2` collects the hand-off views of the released top (release 1.4) in build/views_eco2, from its final
database and sign-off outputs, without running the flow; the partition's Liberty views, which the top's sign-off read,
are in build/views_meco1/head_group (`make views-meco1-liberty`). It checks the merged GDS and the abstract's antenna
values, and reads each hand-off SDC back in sta against the sign-off constraints' worst slacks. `make -j4 views` does
the same for release 1.2's chain, with both levels' views in build/views and build/views/head_group. The integration
notes (Hand-off views) list the files.

The top's sign-off configuration leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release
run does above 10,000 cells. Read flat, the top holds four copies of the partition and those decks would take hours.
The partition's own whole run passes them on the same GDS, so only the top's own strips go without them.

## Contents

| Folder | What it holds |
|---|---|
| rtl/ | SystemVerilog, one module per file, package `rwv_pkg` first |
| tb/ | the self-checking top-level testbench and the four-state bench |
| model/ | the Python reference model and the generator of the bench's cases |
| tests/cases/ | case records generated by `model/gen_cases.py` |
| tests/faults/ | faults planted by sign-off's faults check (deliberate test bugs) |
| formal/ | Murphi models of the slot, verdict and replay protocol |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS configurations and Tcl hooks by level |
| scripts/ | floorplan sizing, own sign-off checks, cell counts, hand-off views, CI |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification (plan.rst), interface, design review, integration notes, stop-restart results |
| runs/ | run table (runs.csv), run records and layout pictures |
