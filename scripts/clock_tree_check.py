#!/usr/bin/env python3
"""Insertion delay and skew of every clock, flat across the top and its four partitions, at the slow corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_config import results_dir  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARIES = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]
GROUPS = ["u_group0", "u_group1", "u_group2", "u_group3"]

# (period in ns, insertion limit, skew limit) of each clock at the top's ports
CLOCKS = {
    "core_clk": (8.333, 5.1, 0.8),
    "wr_clk": (50.0, 4.6, 0.5),
    "rd_clk0": (50.0, 2.7, 0.5),
    "rd_clk1": (50.0, 2.7, 0.5),
    "rd_clk2": (50.0, 2.7, 0.5),
    "rd_clk3": (50.0, 2.7, 0.5),
    "hclk": (20.0, None, 0.5),
}
PARTITION_CLOCKS = {"core_clk": "core_clk", "wr_clk": "wr_clk", "rd_clk0": "rd_clk"}


def fail(message):
    print(f"clock-tree: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    except OSError as error:
        fail(f"{command[0]} could not start: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (log {log})")


def database(level, given):
    if given:
        path = Path(given)
        if not path.exists():
            fail(f"{path} does not exist")
        return path
    results = Path(results_dir(ROOT, level))
    for name in ["6_final.odb", "4_cts.odb"]:
        if (results / name).exists():
            return results / name
    fail(f"{level} has no database after the clock tree (6_final.odb or 4_cts.odb) under {results}")


def extracted_spef(level, odb, signoff):
    """Sign-off's extraction of a final database; None before routing, where placement gives an estimate."""
    signed = ROOT / f"build/signoff/{signoff}/parasitics"
    candidates = [signed / "slow_1p08V_125C.spef", signed / "slow.spef"]
    # Another sign-off run than the level's own (the ECO's top) belongs to a final database only.
    if signoff != level and odb.stem != "6_final":
        fail(f"the parasitics of sign-off run {signoff} belong to a final database, not to {odb}")
    if odb.stem != "6_final":
        return None
    # A final database must have sign-off's parasitics, because the flow's would pass in their place.
    for path in candidates:
        if path.exists():
            return path
    fail(f"{level} has no slow parasitics in {signed} (sign-off run {signoff})")


def export(level, odb, work, timeout, signoff):
    """The level's netlist, and its parasitics: extracted when routed, else estimated from placement."""
    netlist = work / f"{level}.v"
    spef = extracted_spef(level, odb, signoff)
    lines = [f"read_liberty {library}" for library in LIBRARIES]
    lines.append(f"read_db {odb}")
    lines.append(f"write_verilog {netlist}")
    if spef is None:
        spef = work / f"{level}_estimated.spef"
        lines.append(f"source {FLOW_HOME}/platforms/ihp-sg13g2/setRC.tcl")
        lines.append(f"estimate_parasitics -placement -spef_file {spef}")
    script = work / f"export_{level}.tcl"
    script.write_text("\n".join(lines) + "\n")
    run(["openroad", "-no_init", "-exit", str(script)], work / f"export_{level}.log", timeout)
    for path in (netlist, spef):
        if not path.exists():
            fail(f"openroad wrote no {path.name} from {odb}")
    return netlist, spef


def measure_script(work, netlists, spefs, top, clocks):
    lines = [f"read_liberty {library}" for library in LIBRARIES]
    for netlist in netlists:
        lines.append(f"read_verilog {netlist}")
    lines.append(f"link_design {top}")
    lines.append(f"read_spef {spefs[0]}")
    for group in (GROUPS if top == "verifier" else []):
        lines.append(f"read_spef -path {group} {spefs[1]}")
    for name, port in clocks.items():
        lines.append(f"create_clock -name {name} -period {CLOCKS[name][0]} [get_ports {port}]")
    lines += [
        "set_case_analysis 0 [get_ports test_mode]",
        "set_case_analysis 0 [get_ports scan_en]",
        "set_propagated_clock [all_clocks]",
        "foreach clock [all_clocks] {",
        "  set name [get_name $clock]",
        "  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {",
        "    set cell [[[$pin instance] cell] name]",
        "    set rise [get_property $pin arrival_max_rise]",
        "    puts \"ARRIVAL $name [get_full_name $pin] $cell $rise\"",
        "  }",
        "}",
        "puts \"ARRIVAL END\"",
    ]
    script = work / "measure.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-odb", help="the top's database, else its 6_final.odb or 4_cts.odb")
    parser.add_argument("--partition-odb", help="the partition's database, else its 6_final.odb or 4_cts.odb")
    parser.add_argument("--partition-only", action="store_true",
                        help="measure the partition's own tree alone, which is a test and not the check")
    parser.add_argument("--top-signoff", default="verifier",
                        help="sign-off run of the top under build/signoff, whose parasitics must then exist")
    parser.add_argument("--work", default="build/checks/clock_tree")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    for tool in ["openroad", "sta"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in LIBRARIES:
        if not path.exists():
            fail(f"{path} does not exist")
    work = ROOT / args.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    partition_odb = database("head_group", args.partition_odb)
    partition_netlist, partition_spef = export("head_group", partition_odb, work, args.timeout, "head_group")
    if args.partition_only:
        clocks = PARTITION_CLOCKS
        top = "head_group"
        script = measure_script(work, [partition_netlist], [partition_spef], "head_group", clocks)
        sources = f"{partition_odb} alone, with {partition_spef}"
    else:
        top_odb = database("verifier", args.top_odb)
        top_netlist, top_spef = export("verifier", top_odb, work, args.timeout, args.top_signoff)
        clocks = {name: name for name in CLOCKS}
        top = "verifier"
        script = measure_script(work, [partition_netlist, top_netlist], [top_spef, partition_spef], "verifier",
                                clocks)
        sources = f"{top_odb} with {top_spef}, and four copies of {partition_odb} with {partition_spef}"
    log = work / "measure.log"
    run(["sta", "-no_init", "-exit", str(script)], log, args.timeout)

    # arrivals by clock, flops and macros apart, and by level
    flops = {name: [] for name in clocks}
    macros = {name: [] for name in clocks}
    regions = {}
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        if line == "ARRIVAL END":
            ended = True
            continue
        if not line.startswith("ARRIVAL "):
            continue
        match = re.fullmatch(r"ARRIVAL (\S+) (\S+) (\S+) (-?[0-9.eE+-]+)", line)
        if match is None or match.group(1) not in clocks:
            fail(f"unparsed line in {log}: {line}")
        clock, pin, cell, arrival = match.group(1), match.group(2), match.group(3), float(match.group(4))
        if cell.startswith("sg13g2_"):
            flops[clock].append((arrival, pin))
            region = pin.split("/")[0] if pin.split("/")[0] in GROUPS else top
            regions.setdefault((clock, region), []).append(arrival)
        else:
            macros[clock].append((arrival, pin))
    if not ended:
        fail(f"sta stopped before the last arrival (log {log})")

    print(f"clock-tree: {sources}")
    print(f"{'clock':10} {'flops':>7} {'min (ns)':>9} {'max (ns)':>9} {'skew (ns)':>9} {'limits':>12}")
    failures = []
    for name in clocks:
        limits = CLOCKS[name]
        if not flops[name]:
            failures.append(f"{name} reaches no flop")
            continue
        low = min(flops[name])
        high = max(flops[name])
        skew = high[0] - low[0]
        limit_text = f"{limits[1] if limits[1] else '-'} / {limits[2]}"
        print(f"{name:10} {len(flops[name]):7d} {low[0]:9.3f} {high[0]:9.3f} {skew:9.3f} {limit_text:>12}")
        if limits[1] is not None and high[0] > limits[1]:
            failures.append(f"{name} insertion {high[0]:.3f} ns at {high[1]} is above {limits[1]} ns")
        if skew > limits[2]:
            failures.append(f"{name} skew {skew:.3f} ns ({low[1]} to {high[1]}) is above {limits[2]} ns")
    print("")
    print(f"{'clock':10} {'level':10} {'flops':>7} {'min (ns)':>9} {'max (ns)':>9}")
    for (name, region), arrivals in sorted(regions.items()):
        print(f"{name:10} {region:10} {len(arrivals):7d} {min(arrivals):9.3f} {max(arrivals):9.3f}")
    for name, pins in macros.items():
        if pins:
            print(f"clock-tree: {name} also reaches {len(pins)} macro clock pins, "
                  f"{min(pins)[0]:.3f} to {max(pins)[0]:.3f} ns (not judged)")
    for failure in failures:
        print(f"clock-tree: {failure}")
    if args.partition_only:
        print("clock-tree: PARTITION ONLY: the partition's own tree without the top's, which is not the check")
    if failures:
        fail(f"{len(failures)} clocks miss their limits")
    print("clock-tree: PASS")


if __name__ == "__main__":
    main()
