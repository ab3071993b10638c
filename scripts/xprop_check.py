#!/usr/bin/env python3
"""Four-state reset check of the verifier in Icarus, on the RTL or on synthesized netlists."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PARTITION_NETLIST = ROOT / "build/head_group/results/ihp-sg13g2/head_group/base/1_2_yosys.v"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
MESSAGE_KINDS = {"ERROR", "VERDICT", "REPLAY", "READ", "SUMMARY"}
SUMMARY = re.compile(r"XPROP SUMMARY errors (\d+) checks (\d+) verdicts (\d+) replay_words (\d+) replays (\d+) reads (\d+)$")

# the bench's traffic: two groups of eight pairs, two of them replayed, and ten register reads, five of them of
# count log entries
EXPECTED_VERDICTS = 16
EXPECTED_REPLAYS = 2
EXPECTED_READS = 10


def fail(message):
    print(f"xprop: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    except OSError as error:
        fail(f"{command[0]} could not start: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (log {log})")


def elaborate_rtl(design_file, work, timeout):
    # Icarus 13 cannot parse the RTL's unpacked-array assignments and arrays of enums, so yosys-slang elaborates it
    # first. Only proc runs, which keeps the RTL's X semantics apart from turning if-else into muxes (pessimistic).
    try:
        design = json.loads(design_file.read_text())
        files = [ROOT / name for name in design["files"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"the design file {design_file} could not be read: {error}")
    for path in files:
        if not path.exists():
            fail(f"{path}, listed in {design_file}, does not exist")
    files = [str(path) for path in files]
    output = work / "verifier_rtl.v"
    script = work / "elaborate.ys"
    lines = [f"read_liberty -lib {KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    for sram in SRAMS:
        lines.append(f"read_liberty -lib {KIT}/sg13g2_sram/lib/{sram}_typ_1p20V_25C.lib")
    lines += [
        "read_slang --top verifier " + " ".join(files),
        "hierarchy -check -top verifier",
        "proc",
        "bwmuxmap",
        f"write_verilog -noattr {output}",
    ]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(script)], work / "elaborate.out", timeout)
    if not output.exists():
        fail("yosys wrote no elaborated RTL")
    return [output]


def netlist_files(names):
    files = []
    for name in names:
        path = Path(name)
        if not path.is_absolute():
            path = ROOT / path
        if not path.exists():
            fail(f"netlist {path} does not exist")
        files.append(path)
    defined = set()
    for path in files:
        defined.update(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(#;]", path.read_text(), flags=re.M))
    if "verifier" not in defined:
        fail("no netlist given defines module verifier")
    # the top's netlist keeps the partition as a black box
    if "head_group" not in defined:
        if not PARTITION_NETLIST.exists():
            fail(f"the top's netlist needs the partition's netlist {PARTITION_NETLIST}, which does not exist")
        files.append(PARTITION_NETLIST)
    return files


def cell_models(work):
    # Zero-delay flops behind a clock buffer or gate see their neighbours' new Q in the same time step, so each
    # flop and latch output gets 50 ps here. The kit's file stays untouched.
    source = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    text = source.read_text()
    patched, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", text)
    if count == 0:
        fail(f"found no flop outputs to delay in {source}")
    models = work / "sg13g2_stdcell_qdelay.v"
    models.write_text(patched)
    files = [models, KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
             KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [KIT / f"sg13g2_sram/verilog/{sram}.v" for sram in SRAMS]
    for path in files:
        if not path.exists():
            fail(f"cell model {path} does not exist")
    return files


def judge(log, expected_reads):
    text = log.read_text(errors="replace")
    summary = None
    errors = []
    for line in text.splitlines():
        if not line.startswith("XPROP"):
            continue
        kind = line.split()[1] if len(line.split()) > 1 else ""
        if kind not in MESSAGE_KINDS:
            fail(f"unparsed bench line: {line}")
        if kind == "ERROR":
            errors.append(line)
        elif kind == "SUMMARY":
            if summary is not None:
                fail("the bench printed two summaries")
            summary = SUMMARY.match(line)
            if summary is None:
                fail(f"unparsed summary: {line}")
    if summary is None:
        fail(f"the bench ended without a summary (log {log})")
    error_count, checks, verdicts, _, replays, reads = (int(value) for value in summary.groups())
    for line in errors:
        print(line)
    print(f"xprop: {checks} output samples, {verdicts} verdicts, {replays} replays, {reads} register reads")
    if error_count or errors:
        fail(f"{max(error_count, len(errors))} unknown values on outputs (log {log})")
    if verdicts < EXPECTED_VERDICTS or replays < EXPECTED_REPLAYS or reads < expected_reads:
        fail(f"too little traffic to check the data outputs: {verdicts} verdicts, {replays} replays, {reads} reads")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="*", default=[], help="synthesized netlists, else the RTL")
    parser.add_argument("--design", default="design.json", help="design file whose RTL is checked")
    parser.add_argument("--bench", default="tb", help="folder that holds xprop_tb.sv")
    parser.add_argument("--reads", type=int, default=EXPECTED_READS, help="register reads that the bench must make")
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    for tool in ["iverilog", "vvp"] + ([] if args.netlist else ["yosys"]):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    level = "netlist" if args.netlist else "rtl"
    work = ROOT / args.work / level
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    bench = ROOT / args.bench / "xprop_tb.sv"
    if not bench.exists():
        fail(f"{bench} does not exist")
    design = netlist_files(args.netlist) if args.netlist else elaborate_rtl(ROOT / args.design, work, args.timeout)
    image = work / "xprop.vvp"
    sources = [str(path) for path in design + cell_models(work) + [bench]]
    run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(image)] + sources, work / "compile.log", args.timeout)
    run(["vvp", "-n", str(image)], work / "simulation.log", args.timeout)
    judge(work / "simulation.log", args.reads)
    source = "netlist" if args.netlist else f"rtl of {args.design}"
    print(f"xprop: PASS ({source}: " + ", ".join(os.path.relpath(path, ROOT) for path in design)
          + f"; bench {os.path.relpath(bench, ROOT)})")


if __name__ == "__main__":
    main()
