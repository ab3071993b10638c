#!/usr/bin/env python3
"""Insertion delay and skew of every clock, flat across the top and its four partitions, at the slow corner."""

import argparse
import json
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

# West inputs launch on the clock as it is at our pin, and the partitions build their hold delay for an insertion from
# the pin of at most 1.4 ns (rd_clk) and 2.2 ns (wr_clk), so the built insertion is held to these bounds too.
# WEST_HOLD_BOUND_SCALE scales them, only to see the check fail.
WEST_HOLD_SCALE = float(os.environ.get("WEST_HOLD_BOUND_SCALE", "1.0"))
WEST_HOLD_BOUNDS = {name: WEST_HOLD_SCALE * (2.2 if name == "wr_clk" else 1.4) for name in CLOCKS
                    if name.startswith(("rd_clk", "wr_clk"))}
PARTITION_CLOCKS = {"core_clk": "core_clk", "wr_clk": "wr_clk", "rd_clk0": "rd_clk"}
SPARE_SINK = re.compile(r"(^|/)spare_r\d+c\d+_dff\d+/CLK$")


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
    # Another sign-off run than the level's own belongs to a final database only.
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


def plan_path(level, given):
    return Path(given) if given else ROOT / f"build/{level}/results/ihp-sg13g2/{level}/base/spares_plan.json"


def planned_spares(partition_plan, top_plan, top):
    """The clock pin of every planned spare flop, with the name of the clock it must hang on."""
    expected = {}
    for level, path in (("head_group", partition_plan), ("verifier", top_plan if top == "verifier" else None)):
        if path is None or not path.exists():
            if path is not None:
                print(f"clock-tree: no plan of spares for {level} ({path})")
            continue
        try:
            flops = [cell for cluster in json.loads(path.read_text())["clusters"] for cell in cluster["cells"]
                     if cell["kind"] == "dff"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"the plan of spares {path} cannot be read: {error!r}")
        if not flops:
            fail(f"the plan of spares {path} lists no spare flop")
        if level == "verifier":
            copies = [("", {"core_clk": "core_clk"})]
        elif top == "verifier":
            copies = [(f"{group}/", {"core_clk": "core_clk", "wr_clk": "wr_clk", "rd_clk": f"rd_clk{index}"})
                      for index, group in enumerate(GROUPS)]
        else:
            copies = [("", {"core_clk": "core_clk", "wr_clk": "wr_clk", "rd_clk": "rd_clk0"})]
        for prefix, names in copies:
            for cell in flops:
                if cell["clock"] not in names:
                    fail(f"{cell['name']} in {path} is planned on {cell['clock']}, which no clock here is")
                expected[f"{prefix}{cell['name']}/CLK"] = names[cell["clock"]]
        print(f"clock-tree: {level} plans {len(flops)} spare flops in {path}")
    return expected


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
    parser.add_argument("--partition-signoff", default="head_group",
                        help="sign-off run of the partition under build/signoff, whose parasitics must then exist")
    parser.add_argument("--partition-plan", help="the partition's spares_plan.json, else its placement's")
    parser.add_argument("--top-plan", help="the top's spares_plan.json, else its placement's")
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
    partition_netlist, partition_spef = export("head_group", partition_odb, work, args.timeout, args.partition_signoff)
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
    expected = planned_spares(plan_path("head_group", args.partition_plan), plan_path("verifier", args.top_plan), top)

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
        if name in WEST_HOLD_BOUNDS and high[0] > WEST_HOLD_BOUNDS[name]:
            failures.append(f"{name} insertion {high[0]:.3f} ns at {high[1]} is above the west-input hold bound "
                            f"of {WEST_HOLD_BOUNDS[name]:.3f} ns")
        if skew > limits[2]:
            failures.append(f"{name} skew {skew:.3f} ns ({low[1]} to {high[1]}) is above {limits[2]} ns")
    for name, bound in WEST_HOLD_BOUNDS.items():
        if name in clocks and flops[name]:
            print(f"clock-tree: {name} west-input hold bound {bound:.3f} ns, insertion up to "
                  f"{max(flops[name])[0]:.3f} ns")
    print("")
    print(f"{'clock':10} {'level':10} {'flops':>7} {'min (ns)':>9} {'max (ns)':>9}")
    for (name, region), arrivals in sorted(regions.items()):
        print(f"{name:10} {region:10} {len(arrivals):7d} {min(arrivals):9.3f} {max(arrivals):9.3f}")

    # spare flops, ordinary sinks of their trees and held to the same limits, shown apart
    print("")
    print(f"{'clock':10} {'spares':>7} {'planned':>8} {'min (ns)':>9} {'max (ns)':>9} {'all flops (ns)':>16}")
    found = {}
    for name in clocks:
        spares = [(arrival, pin) for arrival, pin in flops[name] if SPARE_SINK.search(pin)]
        for arrival, pin in spares:
            found[pin] = name
        planned = sum(1 for clock in expected.values() if clock == name)
        if not spares:
            print(f"{name:10} {0:7d} {planned:8d} {'-':>9} {'-':>9}")
            continue
        span = f"{min(flops[name])[0]:.3f} to {max(flops[name])[0]:.3f}"
        print(f"{name:10} {len(spares):7d} {planned:8d} {min(spares)[0]:9.3f} {max(spares)[0]:9.3f} {span:>16}")
    missing = [(pin, clock) for pin, clock in sorted(expected.items()) if found.get(pin) != clock]
    unplanned = sorted(pin for pin in found if pin not in expected)
    for pin, clock in missing[:10]:
        where = f"a sink of {found[pin]}" if pin in found else "a sink of no clock"
        print(f"clock-tree: planned spare flop {pin} is {where}, not of {clock}")
    for pin in unplanned[:10]:
        print(f"clock-tree: spare flop {pin} is in no plan")
    if missing:
        failures.append(f"{len(missing)} of {len(expected)} planned spare flops are not sinks of their clocks")
    if unplanned:
        failures.append(f"{len(unplanned)} spare flops among the sinks are in no plan")
    if not expected and not found:
        print("clock-tree: no spare flops among the sinks and no plan of spares")
    else:
        print(f"clock-tree: {len(found)} spare flops among the sinks, {len(expected) - len(missing)} of "
              f"{len(expected)} planned on their clocks")
    for name, pins in macros.items():
        if pins:
            print(f"clock-tree: {name} also reaches {len(pins)} macro clock pins, "
                  f"{min(pins)[0]:.3f} to {max(pins)[0]:.3f} ns (not judged)")
    for failure in failures:
        print(f"clock-tree: {failure}")
    if args.partition_only:
        print("clock-tree: PARTITION ONLY: the partition's own tree without the top's, which is not the check")
    if failures:
        fail(f"{len(failures)} clocks miss their limits or spare flops their trees")
    print("clock-tree: PASS")


if __name__ == "__main__":
    main()
