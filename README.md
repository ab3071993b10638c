# Quarterhorse-RWV

Quarterhorse-RWV is the read-while-write verifier of a tape drive's channel ASIC. A trailing read element reads each
written track back moments after writing, and the verifier grades every pair of two interleaved RS(240,234) codewords
from that readback. It computes both codewords' syndromes, decodes them, compares the readback with the written copy to
catch a miscorrection, and tells the rewrite scheduler which pairs must be written again, returning their written copy.
It serves 32 tracks in four head groups and runs at 120 MHz in IHP SG13G2. The partition `head_group` is hardened once
and placed four times in the top `verifier`, which adds the verdict and replay arbiters, a count log and an AHB-Lite
register port.

![verifier, routed](runs/verifier_routed.png)

**Status: not signed off.** Both levels are routed to GDS, and `make signoff` ran end to end from a clean clone
(runs/make_signoff_1.rst). In it the partition passed its whole sign-off run (SIGNOFF PASS, run hg_signoff_5) and the
top's whole run passed every check of the design and failed only `record`, whose figures were then renewed
(verifier_signoff_2, runs/make_signoff_1.rst). The project's own checks that miss are a stricter antenna reading of both GDS
files (four gates over the ratio of 200) and the partition's routed utilization (59.05% against 54%). Every open
item is listed in `signoff/pending` with its figure. RTL freeze is declared below.

## Targets and results

P (Chien positions per cycle) is 4. "Run" names a record in runs/ (runs.csv lists every run) or the sign-off run that
gave the figure.

| Target | Specification | Result | Run |
|---|---|---|---|
| Grade interval | 10 + 240/P = 70 core cycles | 70 in every group | signoff bench and goals, hg_signoff_5, verifier_signoff_2 |
| Verdict latency | 20 + 240/P = 80 core cycles | 78 | same |
| Bench on RTL | every run passes | 11 of 11 at both levels | hg_signoff_5, verifier_signoff_2 |
| Stop-restart simulation | passes on RTL and both netlists | 35 stop cases pass on RTL, service resumes on the restart edge (0 of 64 cycles), doc/stop_restart.rst; the netlists passed the bench before these cases (gatesim, four starts each) and have not been run with them | verifier_bench_3; hg_signoff_5, verifier_signoff_2 |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 29 and 18, top 29 and 18; survivors in doc/mutants.rst | mutants_hg_3, mutants_top_3 (`--only mutants`) |
| Coverage | 90% of lines and branches | top 99.68% of lines and 97.24% of branches, partition 99.59% and 97.40%, in CI | verifier_signoff_2, hg_signoff_5 |
| Setup and hold, every corner and mode | 0 ns | partition met (setup +0.039 ns slow, hold +0.035 ns fast); top met at its own level (setup +0.313 ns, hold +0.048 ns); flat across both levels (both final netlists and sign-off's SPEF, each partition copy by -path) setup +0.077 ns slow and hold +0.048 ns fast | hg_signoff_5, verifier_signoff_2, flat-timing in make_signoff_1 |
| Recovery and removal | met on every reset at both corners | met on all 35 reset sources: recovery +2.628 ns (slow) and +6.029 ns (fast), removal +0.466 ns (slow) and +0.153 ns (fast) | flat-timing in make_signoff_1 |
| core_clk insertion and skew | 5.1 ns, 0.8 ns | 2.811 to 3.314 ns, skew 0.503 ns, across both levels' 27,492 registers | clock-tree in make_signoff_1 |
| wr_clk, rd_clk, hclk skew | 0.5 ns | wr_clk 0.134 ns (1.802 to 1.936 ns), rd_clk 0.113 ns in each group, hclk 0.010 ns | clock-tree in make_signoff_1 |
| Partition utilization | 54% over the placeable area | 59.05% routed; 54% would need a die of 2,037.7 x 1,245.5 um | utilization in make_signoff_1 |
| Channels between partitions | at most 25 um | 20 um, no cells | channels in make_signoff_1 |
| Static IR drop | 2% partition, 1% top | partition 0.0875%; top 0.141%, ideal supplies on the TopMetal2 pins | hg_signoff_5, verifier_signoff_2 |
| DRC and LVS | clean | both levels clean, the partition with the kit's extra rules; the top reads the partitions and SRAMs as black boxes | hg_signoff_5, verifier_signoff_2 |
| Antennas | the kit's ratios | sign-off's check on the routed databases passes at both levels; the project's stricter reading of the GDS finds four gates over the ratio of 200 (231.8 inside the partition's SRAM, 219.4 and 211.1 inside a log SRAM, 200.3 in the top's strip) | hg_signoff_5, verifier_signoff_2, antenna_hg_1, antenna_verifier_2 |
| Power | | 39.29 mW per partition on the workload; 182.88 mW for the whole verifier, the four partitions included | hg_signoff_5, verifier_signoff_2 |
| Partition size | about 17,000 instances | 37,672 logic cells, 40,593 with buffers and ties | hg_signoff_5 |
| Partition outline | about 1,950 x 880 um | 1,972.8 x 1,205.82 um, from the netlist | hg_signoff_5 |
| Top outline | about 2,480 x 3,660 um | 2,498.4 x 4,898.88 um | verifier_signoff_2 |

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

`make signoff NUM_CORES=8` builds both levels from a clean checkout and judges them (4 h 46 min on 15 cores in make_signoff_1,
NUM_CORES being each tool's threads). The partition is synthesized, placed, given its clock tree and routed, extracted
by sign-off (`--only parasitics`) and repaired by the scripted ECO (`flow/common/eco.tcl`, flow variant `eco`), and its
views are written one corner per session. Its whole sign-off run then goes beside the top's flow. The top is built on
the partition's views and takes three ECO rounds (variants `eco`, `eco2` and `eco3`): the first two repair, since the
nets that a round adds are timed without wires, and the third only buffers SRAM inputs whose slew on sign-off's wires
is over 0.45 ns (`flow/verifier/eco_sram_inputs.tcl`). The top's whole sign-off run follows the partition's, since it
reads that report, beside the project's checks that read only flow results; the checks that read sign-off's netlists
and parasitics come last (`make checks` runs them all). Other targets: `make bench`, `make model` (the Murphi models,
outside CI, needs the Debian package rumur), `make cases`, `make eco-head_group`, `make eco-verifier`, `make checks`,
`make views`, `make image-verifier-routed`.

Tools the project needs: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys, the IHP SG13G2 PDK at `$PDK_ROOT`, Verilator,
Icarus Verilog, KLayout, OpenSTA and Python 3.

Where `signoff` does not measure a target, a script of the project's own does, and each fails when it cannot run:
`scripts/xprop_check.py` (no control output unknown after reset, Icarus, on the RTL and the synthesized netlists),
`scripts/scan_shift.py` (a shift through every chain of the final netlists), `scripts/flat_timing.tcl` (both levels
flat in sta, with recovery and removal by reset source), `scripts/clock_tree_check.py` (insertion and skew across the
levels), `scripts/utilization.py` (routed standard-cell utilization and the die that 54% would need),
`scripts/channel_check.py`, `scripts/antenna_check.py` (antennas in the top's GDS by a stricter reading of the kit's
deck, since sign-off's antenna check reads the routed database and the partition's abstract carries no antenna
values; its self-test is in CI) and `scripts/check_floorplan.py` (floorplan and scan targets, in CI).

Flat timing reads the libraries that the flow and sign-off read, the flow platform's standard-cell Liberty among
them. The kit itself ships a later revision of that Liberty (0.1.4 against 0.1.3), about 2.4% slower on the
partition's worst path; neither level has been closed or signed off with it (`kit_liberty_revision` in
`signoff/pending`, and `make flat-timing LIBERTY_SOURCE=kit` times with it).

`make signoff NUM_CORES=8` ran end to end on a clean clone with an empty build folder in 4 h 46 min
(runs/make_signoff_1.rst): both levels from synthesis to GDS, the partition's ECO and views, the top's three ECO
rounds, both whole sign-off runs and every project check. The figures above come from that run. Its top run failed
only `record`, since runs/signoff.csv still held the first top run's setup slack and a power figure without the
partitions; those figures were then renewed by `signoff run --only power,slack --record` on the same build, and a
whole run of the top against them has not been made since. The target exits with a failure while any project check
misses (antennas and utilization now).

`make -j4 views` collects the hand-off views of the signed-off top in build/views, from both levels' final results
and sign-off outputs, without running the flow (101 s in views_1). It checks the merged GDS and reads each hand-off SDC
back in sta against the sign-off constraints' worst slacks. The integration notes (Hand-off views) list the files, and
the run record views_1 gives the results.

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
| scripts/ | floorplan sizing, own sign-off checks, cell counts, hand-off views, CI |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification (plan.rst), interface, design review, integration notes, stop-restart results |
| runs/ | run table (runs.csv), run records and layout pictures |
