# Quarterhorse-RWV

Quarterhorse-RWV is the read-while-write verifier of a tape drive's channel ASIC. A trailing read element reads each
written track back moments after writing, and the verifier grades every pair of two interleaved RS(240,234) codewords
from that readback. It computes both codewords' syndromes, decodes them, compares the readback with the written copy to
catch a miscorrection, and tells the rewrite scheduler which pairs must be written again, returning their written copy.
It serves 32 tracks in four head groups and runs at 120 MHz in IHP SG13G2. The partition `head_group` is hardened once
and placed four times in the top `verifier`, which adds the verdict and replay arbiters, a count log and an AHB-Lite
register port.

![verifier, routed](runs/verifier_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The partition passed a whole sign-off run after its ECO
(SIGNOFF PASS, run hg_signoff_4). The top's whole run (verifier_signoff_1) ended SIGNOFF FAIL: two SRAM inputs over
their slew limit, a DRC run stopped for lack of memory, and LVS and levels checked before the partition's run had
ended (both pass in run verifier_lvs). Every open item is listed in `signoff/pending` with its figure. RTL freeze is
declared below.

## Targets and results

P (Chien positions per cycle) is 4. "Run" names a record in runs/ (runs.csv lists every run) or the sign-off run that
gave the figure.

| Target | Specification | Result | Run |
|---|---|---|---|
| Grade interval | 10 + 240/P = 70 core cycles | 70 in every group | signoff bench and goals, hg_signoff_4 |
| Verdict latency | 20 + 240/P = 80 core cycles | 78 | same |
| Bench on RTL | every run passes | 11 of 11 at both levels | hg_signoff_4, verifier_signoff_1 |
| Stop-restart simulation | passes on RTL and both netlists | passes on RTL, synthesized and final netlists (gatesim, four starts each) | hg_signoff_4, verifier_signoff_1 |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 29 and 15, top 29 and 17 | hg_signoff_4, verifier_signoff_1 |
| Coverage | 90% of lines and branches | top 99.69% of lines and 97.24% of branches, partition 99.59% and 97.40%, in CI | verifier_signoff_1, hg_signoff_4 |
| Setup and hold, every corner and mode | 0 ns | partition met (setup +0.039 ns slow, hold +0.035 ns fast); top met at its own level (setup +0.132 ns, hold +0.049 ns); flat across both levels, setup -0.081 ns at the slow corner on 28 endpoints inside the partitions | hg_signoff_4, verifier_signoff_1, flat_3 |
| Recovery and removal | met on every reset at both corners | met on all 35 reset sources: recovery +2.549 ns (slow) and +5.978 ns (fast), removal +0.439 ns (slow) and +0.128 ns (fast) | flat_3 |
| core_clk insertion and skew | 5.1 ns, 0.8 ns | 2.809 to 3.311 ns, skew 0.502 ns, across both levels' 27,492 registers | clock_3 |
| wr_clk, rd_clk, hclk skew | 0.5 ns | 0.131, 0.113 and 0.012 ns | clock_3 |
| Partition utilization | 54% over the placeable area | 59.05% routed; 54% would need a die of 2,037.7 x 1,245.5 um | utilization, hg_eco_3 |
| Channels between partitions | at most 25 um | 20 um, no cells | channel check |
| Static IR drop | 2% partition, 1% top | partition 0.0875%; top 0.12% (VDD) and 0.13% (VSS), ideal supplies on the TopMetal2 pins | hg_signoff_4, verifier_signoff_1 |
| DRC and LVS | clean | partition clean, with the kit's extra rules; top LVS clean (verifier_lvs); top DRC without a verdict yet, since its front-end deck was stopped by the kernel at 16 GB in verifier_signoff_1 and a DRC-only rerun (verifier_drc) had not ended when this pass closed | hg_signoff_4, verifier_lvs, verifier_signoff_1 |
| Power | | 39.29 mW per partition on the workload; 25.72 mW at the top (its own logic and SRAMs, the partitions as their Liberty views give them) | hg_signoff_4, verifier_signoff_1 |
| Partition size | about 17,000 instances | 37,672 logic cells, 40,593 with buffers and ties | hg_signoff_4 |
| Partition outline | about 1,950 x 880 um | 1,972.8 x 1,205.82 um, from the netlist | hg_route_3 |
| Top outline | about 2,480 x 3,660 um | 2,498.4 x 4,898.88 um | verifier_route_h |

## RTL freeze

The RTL is frozen at commit 5845e50 ("Register the stream flushes"), the RTL of both routed levels. From there on an
RTL change needs a reason from a report, a review or a failing test, and is entered in runs/runs.csv. The outline of
each level is fixed at the same point as a goal on die area in its sign-off configuration, and CI runs coverage with
the bench and mutants. Coverage leaves these places unreached in one run of the bench, with no exclusion, since inputs
can reach each of them: the test-mode branches of the reset synchronizers (the bench runs in functional mode), a clock
interval over 31 core cycles (clock_monitor.sv:69), a readback completing while the holding register is busy
(slot_manager.sv:199) and a second byte arriving while the track queue is full (track_unit.sv:154).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the
partition's flow through global placement with the flow's own checks (no unconstrained endpoint, no unmatched
constraint, legal macros, connected supplies), the floorplan and scan check, and `signoff run --early` on both levels.

`make signoff` builds both levels from a clean checkout and judges them (several hours on 6 to 8 threads). The
partition is synthesized, placed, given its clock tree and routed, extracted by sign-off (`--only parasitics`) and
repaired by the scripted ECO (`flow/common/eco.tcl`, flow variant `eco`), and its views are written one corner per
session. The top is built on those views, then takes two ECO rounds (variants `eco` and `eco2`), since the nets that a
round adds are timed without wires. `make signoff` then runs `signoff run` on both levels and the project's own checks
(`make checks`). Other targets: `make bench`, `make model` (the Murphi models, outside CI, needs the Debian package
rumur), `make cases`, `make eco-head_group`, `make eco-verifier`, `make checks`, `make views`, `make
image-verifier-routed`.

Tools the project needs: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys, the IHP SG13G2 PDK at `$PDK_ROOT`, Verilator,
Icarus Verilog, KLayout, OpenSTA and Python 3.

Where `signoff` does not measure a target, a script of the project's own does, and each fails when it cannot run:
`scripts/xprop_check.py` (no control output unknown after reset, Icarus, on the RTL and the synthesized netlists),
`scripts/scan_shift.py` (a shift through every chain of the final netlists), `scripts/flat_timing.tcl` (both levels
flat in sta, with recovery and removal by reset source), `scripts/clock_tree_check.py` (insertion and skew across the
levels), `scripts/utilization.py` (routed standard-cell utilization and the die that 54% would need),
`scripts/channel_check.py`, and `scripts/check_floorplan.py` (floorplan and scan targets, in CI).

A first run of `make signoff` from an empty build folder in a clean clone built the partition through its ECO and
views and the top to its first GDS. It was started again after the top's second ECO round landed, was stopped before
the sign-off runs, and so has not yet shown the whole target from a clean checkout. The figures above come from the same targets run in the development checkout.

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
| formal/ | Murphi models of the slot, verdict and replay protocol |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS configurations and Tcl hooks by level |
| scripts/ | floorplan sizing, own sign-off checks, cell counts, CI |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| runs/ | run table (runs.csv), run records and layout pictures |
