#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace each from scan_in to scan_out, then flush a pattern through in Icarus."""

import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_config import results_dir  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
GROUPS = 4

# chain clocks in chain order, as the flow's SCAN_CHAIN_CLOCKS gives them
LEVELS = {
    "head_group": {"clocks": ["core_clk", "rd_clk", "wr_clk"], "partition": None},
    "verifier": {"clocks": ["core_clk", "hclk"], "partition": "head_group"},
}
RESET_PORTS = re.compile(r"(rst_n\d*|hresetn)$")
SHIFT_PERIOD_NS = 40
TAIL_CYCLES = 256
REPORT_LIMIT = 20


class ChainError(Exception):
    pass


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def results(level):
    return Path(results_dir(ROOT, level))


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


def stitched_netlist(level, work, odb, timeout):
    """The level's final netlist, else one written from its final or placed database."""
    if odb is None:
        final = results(level) / "6_final.v"
        if final.exists():
            return final
        for name in ["6_final.odb", "3_place.odb"]:
            if (results(level) / name).exists():
                odb = results(level) / name
                break
        else:
            fail(f"{level} has neither 6_final.v, 6_final.odb nor 3_place.odb under {results(level)}")
    odb = Path(odb)
    if not odb.exists():
        fail(f"{odb} does not exist")
    netlist = work / f"{level}_{odb.stem}.v"
    script = work / f"write_{level}.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", str(script)], work / f"write_{level}.log", timeout)
    if not netlist.exists():
        fail(f"openroad wrote no netlist from {odb}")
    return netlist


class Netlist:
    """One flat module as openroad writes it: instances with named pin connections, and assigns."""

    def __init__(self, path):
        text = Path(path).read_text()
        modules = re.findall(r"^module\s+(\S+)\s*\(", text, flags=re.M)
        if len(modules) != 1:
            raise ChainError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.name = modules[0]
        self.path = Path(path)
        self.ports = {}
        for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);",
                                                    text, flags=re.M):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        body = text[text.index(";", text.index("module")) + 1:]
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", body,
                                                     flags=re.M | re.S):
            if master in ("input", "output", "inout", "wire", "module", "endmodule"):
                continue
            name = name.rstrip()
            self.masters[name] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s)|[^()]*)\)", connections):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            self.pins[name] = pins
        # an assign joins two nets like a buffer
        for index, (target, source) in enumerate(re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;",
                                                            body, flags=re.M)):
            name = f"assign {index}"
            self.masters[name] = "assign"
            self.pins[name] = {"A": source.strip(), "X": target.strip()}
        if not self.masters:
            raise ChainError(f"{path} has no instances")

    def index(self, outputs):
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if outputs(self.masters[name], pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def partition_output(pin):
    return pin.startswith(("scan_out", "verdict_data", "replay_data", "replay_id", "status_")) \
        or pin in ("verdict_valid", "replay_valid", "replay_last")


def kind(master):
    if master == "assign" or re.match(r"sg13g2_(buf|dlygate|dlyb)", master):
        return "buffer"
    if master.startswith("sg13g2_inv"):
        return "inverter"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "clock_gate"
    if master.startswith("sg13g2_sdf"):
        return "scan_flop"
    if re.match(r"sg13g2_(df|dl|sdl)", master):
        return "plain_sequential"
    return "other"


def std_output(master, pin):
    return pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT")


def follow(netlist, net, parity, partition_pin):
    """Every scan input reached from a net through buffers and inverters, with its inversion parity."""
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, parity))
        for name, pin in netlist.loads.get(net, []):
            role = kind(netlist.masters[name])
            if role == "scan_flop" and pin == "SCD":
                found.append(("flop", name, parity))
            elif role == "buffer" and pin == "A":
                pending.append((netlist.pins[name]["X"], parity))
            elif role == "inverter" and pin == "A":
                pending.append((netlist.pins[name]["Y"], parity ^ 1))
            elif partition_pin(name, pin):
                found.append(("partition", (name, pin), parity))
    return found


def clock_root(netlist, net):
    """The port that clocks a net, back through buffers, inverters and clock gates."""
    for _ in range(10000):
        if net not in netlist.drivers:
            return net if net in netlist.ports or re.fullmatch(r"\w+\[\d+\]", net) else None
        name, pin = netlist.drivers[net]
        role = kind(netlist.masters[name])
        if role in ("buffer", "inverter"):
            net = netlist.pins[name]["A"]
        elif role == "clock_gate":
            net = netlist.pins[name]["CLK"]
        else:
            return None
    return None


def trace(netlist, chain_count, partition_chains=0):
    """Chains as lists of (element, parity): a flop name, or (instance, chain) for a partition's chain."""
    def partition_pin(name, pin):
        return partition_chains > 0 and netlist.masters[name] == "head_group" and pin.startswith("scan_in[")

    chains = []
    on_chain = {}
    for chain in range(chain_count):
        members = []
        net = f"scan_in[{chain}]"
        parity = 0
        while True:
            found = follow(netlist, net, parity, partition_pin)
            if not found:
                raise ChainError(f"chain {chain} is broken after {describe(members, chain)}: net {net} reaches no "
                                 f"scan input and no scan_out")
            if len(found) > 1:
                raise ChainError(f"chain {chain} forks after {describe(members, chain)}: net {net} reaches "
                                 + ", ".join(str(item[1]) for item in found[:4]))
            role, item, parity = found[0]
            if role == "port":
                if item != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends on {item} after {len(members)} elements")
                break
            if role == "partition":
                instance, pin = item
                sub_chain = int(pin[len("scan_in["):-1])
                key = (instance, sub_chain)
                if key in on_chain:
                    raise ChainError(f"chain {chain} enters {instance} chain {sub_chain} a second time")
                on_chain[key] = chain
                members.append((key, parity))
                net = netlist.pins[instance].get(f"scan_out[{sub_chain}]")
                if net is None:
                    raise ChainError(f"{instance} scan_out[{sub_chain}] is unconnected")
                continue
            if item in on_chain:
                raise ChainError(f"chain {chain} reaches {item} again, which is already on chain {on_chain[item]}")
            on_chain[item] = chain
            members.append((item, parity))
            net = netlist.pins[item]["Q"]
        chains.append(members)
    return chains


def describe(members, chain):
    if not members:
        return f"scan_in[{chain}]"
    return f"{len(members)} elements (last {members[-1][0]})"


def check_structure(netlist, chains, clocks, level, unscanned=()):
    problems = []
    flops = [name for name, master in netlist.masters.items() if kind(master) == "scan_flop"]
    plain = [name for name, master in netlist.masters.items() if kind(master) == "plain_sequential"]
    # registers that a level keeps off its chains on purpose, each pattern matching at least one of them
    for pattern in unscanned:
        matched = [name for name in plain if fnmatch.fnmatchcase(name.lstrip("\\"), pattern)]
        if not matched:
            problems.append(f"no plain sequential cell matches the unscanned pattern {pattern}")
        else:
            print(f"scan-shift: {netlist.name}: {len(matched)} registers kept off the chains as {pattern}")
        plain = [name for name in plain if name not in matched]
    on_chain = {member for chain in chains for member, _ in chain}
    missing = [name for name in flops if name not in on_chain]
    if plain:
        problems.append(f"{len(plain)} sequential cells are not scan flops, e.g. {plain[0]} "
                        f"({netlist.masters[plain[0]]})")
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, e.g. {missing[0]}")
    for chain, members in enumerate(chains):
        expected = clocks[chain] if chain < len(clocks) else None
        for member, _ in members:
            if isinstance(member, tuple):
                continue
            root = clock_root(netlist, netlist.pins[member].get("CLK", ""))
            if root != expected:
                problems.append(f"chain {chain} should stay on {expected}, but {member} is clocked from {root}")
                break
    if level == "verifier":
        # the partitions' chains in order 2 + 3g + c, each copy on its own rd_clk
        for group in range(GROUPS):
            instance = f"u_group{group}"
            if instance not in netlist.masters:
                problems.append(f"{instance} is missing")
                continue
            for pin, port in (("core_clk", "core_clk"), ("rd_clk", f"rd_clk{group}"), ("wr_clk", "wr_clk")):
                root = clock_root(netlist, netlist.pins[instance].get(pin, ""))
                if root != port:
                    problems.append(f"{instance} {pin} comes from {root}, not {port}")
            for sub_chain in range(3):
                chain = 2 + 3 * group + sub_chain
                members = [member for member, _ in chains[chain]] if chain < len(chains) else []
                if members != [(instance, sub_chain)]:
                    problems.append(f"chain {chain} should run through {instance} chain {sub_chain} alone, "
                                    f"found {members[:3]}")
    return problems


def cell_models(work):
    # Zero-delay flops behind a clock tree see their neighbours' new Q in the same time step and lose bits, so
    # each flop and latch output gets 50 ps here. The kit's file stays untouched.
    source = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    patched, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", source.read_text())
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


def flatten(chains, partition_chains):
    """Flop paths (lists of instance names) in shift order with their parity, partitions' chains expanded."""
    flat = []
    for chain in chains:
        flops = []
        for member, parity in chain:
            if isinstance(member, tuple):
                instance, sub_chain = member
                for name, inner in partition_chains[sub_chain]:
                    flops.append(([instance, name], parity ^ inner))
            else:
                flops.append(([member], parity))
        flat.append(flops)
    return flat


def reference(path):
    # an escaped name needs a space before the next dot
    return ".".join(part + " " if part.startswith("\\") else part for part in path)


def write_bench(netlist, flat, clocks, work, seed):
    """A bench that shifts a random pattern through every chain at once and checks each flop and scan_out."""
    rng = random.Random(seed)
    chain_count = len(flat)
    cycles = max(len(flops) for flops in flat) + TAIL_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_tb;", ""]
    lines.append("  reg clk = 1'b0;")
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;")
    lines.append(f"  reg [{chain_count - 1}:0] scan_in = 0;")
    width = netlist.ports["scan_out"][1] + 1
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append("  integer cycle = 0;")
    lines.append("  integer errors = 0;")
    for chain, flops in enumerate(flat):
        pattern = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"  reg [0:{cycles - 1}] pattern{chain} = {cycles}'b{pattern};")
    lines.append("")
    connections = []
    for port, (direction, msb, _) in sorted(netlist.ports.items()):
        if direction != "input":
            if port == "scan_out":
                connections.append(f".scan_out(scan_out)")
            continue
        if port == "scan_in":
            value = f"{{{msb + 1 - chain_count}'b0, scan_in}}" if msb + 1 > chain_count else "scan_in"
        elif port in clocks or re.fullmatch(r"rd_clk\d|wr_clk|core_clk|hclk", port):
            value = "clk"
        elif RESET_PORTS.search(port) or port in ("test_mode", "scan_en"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f".{port}({value})")
    lines.append(f"  {netlist.name} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  task report(input [8*200-1:0] what);")
    lines.append("    begin")
    lines.append("      errors = errors + 1;")
    lines.append(f"      if (errors <= {REPORT_LIMIT}) $display(\"SHIFT ERROR %0s\", what);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    # The pattern changes a quarter period after each rising edge, and checks run an eighth after it.
    lines.append("  initial begin")
    for chain in range(chain_count):
        lines.append(f"    scan_in[{chain}] = pattern{chain}[0];")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append(f"    #{SHIFT_PERIOD_NS / 4};")
    lines.append("    cycle = cycle + 1;")
    lines.append(f"    if (cycle == {cycles}) begin")
    lines.append(f"      $display(\"SHIFT SUMMARY errors %0d chains {chain_count} cycles %0d\", errors, cycle);")
    lines.append("      $finish;")
    lines.append("    end")
    for chain in range(chain_count):
        lines.append(f"    scan_in[{chain}] = pattern{chain}[cycle];")
    lines.append("  end")
    lines.append("")
    for chain, flops in enumerate(flat):
        length = len(flops)
        out_parity = flops[-1][1] if flops else 0
        lines.append(f"  // chain {chain}, {length} flops")
        lines.append("  always @(posedge clk) begin")
        lines.append(f"    #{SHIFT_PERIOD_NS / 8};")
        lines.append(f"    if (cycle == {length - 1}) begin")
        for position, (path, parity) in enumerate(flops):
            expected = f"pattern{chain}[{length - 1 - position}]" + (" ^ 1'b1" if parity else "")
            label = ".".join(path).replace("\\", "")
            lines.append(f"      if (dut.{reference(path)}.Q !== ({expected})) "
                         f"report(\"chain {chain} flop {position} {label} holds the wrong bit\");")
        lines.append("    end")
        lines.append(f"    if (cycle >= {length - 1} && cycle < {length - 1 + TAIL_CYCLES}) begin")
        expected = f"pattern{chain}[cycle - {length - 1}]" + (" ^ 1'b1" if out_parity else "")
        lines.append(f"      if (scan_out[{chain}] !== ({expected})) begin")
        lines.append(f"        report(\"chain {chain} scan_out differs from the pattern\");")
        lines.append(f"        $display(\"SHIFT MISMATCH chain {chain} cycle %0d got %b\", cycle, scan_out[{chain}]);")
        lines.append("      end")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append("endmodule")
    bench = work / "scan_tb.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def judge(log, chain_count):
    text = log.read_text(errors="replace")
    summary = None
    for line in text.splitlines():
        if not line.startswith("SHIFT"):
            continue
        words = line.split()
        if len(words) < 2 or words[1] not in ("ERROR", "MISMATCH", "SUMMARY"):
            fail(f"unparsed bench line: {line}")
        if words[1] == "ERROR":
            print(line)
        if words[1] == "SUMMARY":
            summary = re.fullmatch(r"SHIFT SUMMARY errors (\d+) chains (\d+) cycles (\d+)", line)
            if summary is None:
                fail(f"unparsed summary: {line}")
    if summary is None:
        fail(f"the shift simulation ended without a summary (log {log})")
    errors = int(summary.group(1))
    if int(summary.group(2)) != chain_count:
        fail(f"the bench shifted {summary.group(2)} chains, expected {chain_count}")
    if errors:
        fail(f"{errors} wrong bits in the shift simulation (log {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="stitched netlist, else written from the level's database")
    parser.add_argument("--odb", help="database to write the netlist from, else 6_final or 3_place")
    parser.add_argument("--partition-netlist", help="the partition's netlist for the top's flat shift")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and skip the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unscanned", action="append", default=[],
                        help="pattern of registers left off the chains on purpose, each of which must match")
    parser.add_argument("--partition-unscanned", action="append", default=[],
                        help="the same for the partition's netlist in the top's flat shift")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    tools = ["openroad"] if not args.netlist else []
    tools += [] if args.trace_only else ["iverilog", "vvp"]
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    level = LEVELS[args.level]
    work = ROOT / args.work / args.level
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    netlist_path = Path(args.netlist) if args.netlist else stitched_netlist(args.level, work, args.odb, args.timeout)
    if not netlist_path.exists():
        fail(f"{netlist_path} does not exist")
    try:
        netlist = Netlist(netlist_path)
        netlist.index(lambda master, pin: std_output(master, pin)
                      or (master == "head_group" and partition_output(pin)))
        if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
            raise ChainError(f"{netlist_path} has no scan_in or scan_out port")
        chain_count = netlist.ports["scan_in"][1] + 1
        partition_chains = 3 if level["partition"] else 0
        chains = trace(netlist, chain_count, partition_chains)
    except ChainError as error:
        fail(str(error))
    problems = check_structure(netlist, chains, level["clocks"], args.level, args.unscanned)
    for chain, members in enumerate(chains):
        partitions = [f"{member[0]} chain {member[1]}" for member, _ in members if isinstance(member, tuple)]
        flops = len(members) - len(partitions)
        inverting = sum(1 for _, parity in members if parity)
        through = f", through {', '.join(partitions)}" if partitions else ""
        print(f"scan-shift: chain {chain}: {flops} flops{through}, {inverting} behind an odd number of inverters")
    if problems:
        for problem in problems:
            print(f"scan-shift: {problem}")
        fail(f"{len(problems)} structural faults in {netlist_path}")
    if args.trace_only:
        print(f"scan-shift: PASS (trace only, no simulation): {netlist_path}")
        return

    design = [netlist_path]
    if level["partition"]:
        # The top is flushed flat, through the four copies of the partition's own netlist.
        partition_path = Path(args.partition_netlist) if args.partition_netlist else None
        if partition_path is None:
            partition_path = stitched_netlist(level["partition"], work, None, args.timeout)
        try:
            partition = Netlist(partition_path)
            partition.index(lambda master, pin: std_output(master, pin))
            inner = trace(partition, partition.ports["scan_in"][1] + 1)
        except ChainError as error:
            fail(f"partition netlist: {error}")
        inner_problems = check_structure(partition, inner, LEVELS[level["partition"]]["clocks"], level["partition"],
                                         args.partition_unscanned)
        if inner_problems:
            fail("partition netlist: " + "; ".join(inner_problems))
        flat = flatten(chains, inner)
        design.append(partition_path)
    else:
        flat = flatten(chains, [])
    bench = write_bench(netlist, flat, level["clocks"], work, args.seed)
    image = work / "scan.vvp"
    sources = [str(path) for path in design + cell_models(work) + [bench]]
    run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(image)] + sources, work / "compile.log", args.timeout)
    run(["vvp", "-n", str(image)], work / "simulation.log", args.timeout)
    judge(work / "simulation.log", len(flat))
    lengths = ", ".join(str(len(flops)) for flops in flat)
    print(f"scan-shift: PASS ({args.level}, chain lengths {lengths}): {netlist_path}")


if __name__ == "__main__":
    main()
