#!/usr/bin/env python3
"""Table of a level's spare cells checked against the plan that placed them (run under openroad -python)."""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import traceback

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The plan lays a cluster's cells out in a box 24 um wide and four rows (15.12 um) high from its corner, so a cell
# that has not moved lies within 28.4 um of the corner. The spares are dropped on cells already placed, and detailed
# placement and the clock tree's legalization push the small ones (diodes, tie cells) out by up to 31 um, which put a
# diode 40.4 um from its corner in the partition's tree stage. 60 um keeps a margin over that, while a spare taken
# towards another cluster (266 um apart in the partition, 355 um at the top) fails.
MAX_DISTANCE_UM = 60.0
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 8
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv")
GATE_KINDS = {"inv", "nand2", "nor2", "a21oi", "o21ai", "mux2", "xor2", "xnor2", "buf"}
HEADER = ["instance", "cell", "cluster", "kind", "x_um", "y_um", "orientation", "distance_um", "clock_root",
          "reset_net", "reset_root", "used"]
USED_HEADER = ["instance", "cell", "cluster", "function"]


def finish(passed, message):
    print(f"spare-table: {'PASS' if passed else 'FAIL'}: {message}")
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def read_block(path):
    if not os.path.isfile(path):
        finish(False, f"{path} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None or database.getChip().getBlock() is None:
        finish(False, f"{path} could not be read")
    return database, database.getChip().getBlock()


def read_plan(path):
    if not os.path.isfile(path):
        finish(False, f"the plan {path} does not exist")
    try:
        with open(path) as handle:
            plan = json.load(handle)
        clusters = plan["clusters"]
        for cluster in clusters:
            for key in ("cluster", "place", "clock", "reset", "cells"):
                cluster[key]
            for cell in cluster["cells"]:
                for key in ("name", "master", "kind", "clock", "reset"):
                    cell[key]
    except (OSError, ValueError, KeyError, TypeError) as error:
        finish(False, f"the plan {path} cannot be read: {error!r}")
    if not clusters:
        finish(False, f"the plan {path} holds no cluster")
    return plan


def read_used(path, plan):
    """Spares that a metal-only change has wired, by name, with their new functions."""
    if not os.path.isfile(path):
        finish(False, f"the list of used spares {path} does not exist")
    cells = {cell["name"]: (cluster["cluster"], cell["master"]) for cluster in plan["clusters"]
             for cell in cluster["cells"]}
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != USED_HEADER:
        finish(False, f"the list of used spares {path} has the columns {reader.fieldnames}, not {USED_HEADER}")
    used = {}
    problems = []
    for row in reader:
        if None in row or None in row.values():
            problems.append(f"the row {list(row.values())} has not {len(USED_HEADER)} columns")
            continue
        name = row["instance"].strip()
        if name in used:
            problems.append(f"{name} is listed twice")
        elif name not in cells:
            problems.append(f"{name} is not a spare of the plan")
        else:
            cluster, master = cells[name]
            if row["cell"].strip() != master:
                problems.append(f"{name} is listed as {row['cell']}, but the plan placed {master}")
            if row["cluster"].strip() != cluster:
                problems.append(f"{name} is listed in cluster {row['cluster']}, but belongs to {cluster}")
            if not row["function"].strip():
                problems.append(f"{name} has no function")
        used[name] = row["function"].strip()
    if problems:
        finish(False, f"the list of used spares {path} cannot be taken: " + "; ".join(problems))
    if not used:
        finish(False, f"the list of used spares {path} names no spare")
    return used


def read_reference(path):
    """Rows of the release's own spare table, by instance, for the places of the used spares."""
    if not os.path.isfile(path):
        finish(False, f"the release's spare table {path} does not exist")
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reference = {}
    try:
        for row in csv.DictReader(lines):
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
            if not row["cell"] or not row["orientation"]:
                raise ValueError(f"{row['instance']} has no cell or orientation")
            reference[row["instance"]] = row
    except (KeyError, TypeError, ValueError) as error:
        finish(False, f"the release's spare table {path} cannot be read: {error!r}")
    if not reference:
        finish(False, f"the release's spare table {path} holds no spare")
    return reference


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def tied_pins(inst, kind):
    """The inputs that an unused spare holds on a tie cell."""
    if kind in GATE_KINDS:
        return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if kind == "dff":
        return [iterm for iterm in [inst.findITerm("D")] if iterm is not None]
    return []


def in_use(inst, kind, tied):
    """How far a spare is wired: its tied inputs now on other nets, and its pins that reach other cells (a diode's
    pin, or a tie cell's output beyond the spares), as (pin, net, pins reached)."""
    name = inst.getName()
    inputs = []
    for iterm in tied:
        net = iterm.getNet()
        source = driver(net) if net is not None else None
        if net is not None and (source is None or source.getInst().getMaster().getName() != TIE_MASTER):
            inputs.append(iterm)
    reaching = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not (iterm.isOutputSignal() or (kind == "diode" and iterm.isInputSignal())):
            continue
        others = [other for other in net.getITerms() if other.getInst().getName() != name]
        if kind == "tielo":
            others = [other for other in others if not other.getInst().getName().startswith("spare_")]
        count = len(others) + len(net.getBTerms())
        if count:
            reaching.append((iterm.getMTerm().getName(), net.getName(), count))
    return inputs, reaching


def trace_back(net, through_inverters):
    """Root of a net back through buffers (and inverters if asked): ('port', name), ('pin', inst/pin) or
    ('none', net), with the count of inverters passed and the cells passed."""
    inverters = 0
    passed = []
    for _ in range(256):
        if len(net.getBTerms()) > 0:
            return ("port", net.getBTerms()[0].getName()), inverters, passed
        source = driver(net)
        if source is None:
            return ("none", net.getName()), inverters, passed
        inst = source.getInst()
        master = inst.getMaster().getName()
        inverting = INVERTER.match(master) is not None
        if not (BUFFER.match(master) or (inverting and through_inverters)):
            return ("pin", f"{inst.getName()}/{source.getMTerm().getName()}"), inverters, passed
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return ("pin", f"{inst.getName()}/{source.getMTerm().getName()}"), inverters, passed
        inverters += inverting
        passed.append(master)
        net = inputs[0].getNet()
    return ("none", f"{net.getName()} (a loop)"), inverters, passed


def root_text(root, inverters):
    kind, name = root
    text = name if kind != "none" else f"undriven {name}"
    return text + (" (inverted)" if inverters % 2 else "")


def check(block, plan, max_distance, tie_fanout, plan_block, used=None, reference=None):
    """Rows of the table and the faults found, each naming its spare. A spare in used (by name, with its function)
    must be wired and still have the cell, place and orientation of the release's table (reference); every other
    spare must be tied low and reach no other cell."""
    dbu = block.getDbUnitsPerMicron()
    faults = []
    rows = []
    planned = set()
    ties = {}
    reset_roots = {}

    def planned_root(name):
        if name not in reset_roots:
            net = block.findNet(name)
            source = "final database"
            if net is None and plan_block is not None:
                net = plan_block.findNet(name)
                source = "plan's database"
            if net is None:
                reset_roots[name] = None
            else:
                root, inverters, _ = trace_back(net, True)
                reset_roots[name] = (root, inverters % 2, source)
        return reset_roots[name]

    for cluster in plan["clusters"]:
        corner = cluster["place"]
        for cell in cluster["cells"]:
            name = cell["name"]
            planned.add(name)
            inst = block.findInst(name)
            if inst is None:
                faults.append(f"{name} ({cluster['cluster']}, {cell['master']}) is missing")
                continue
            master = inst.getMaster().getName()
            if master != cell["master"]:
                faults.append(f"{name} is {master}, not the planned {cell['master']} (resized)")
            if not inst.isPlaced():
                faults.append(f"{name} is not placed")
            box = inst.getBBox()
            x, y = box.xMin() / dbu, box.yMin() / dbu
            del box
            distance = math.hypot(x - corner[0], y - corner[1])
            if distance > max_distance:
                faults.append(f"{name} is at ({x:.2f}, {y:.2f}), {distance:.1f} um from its cluster {cluster['cluster']} "
                              f"at ({corner[0]:.2f}, {corner[1]:.2f}), over {max_distance:g} um (moved)")
            orientation = str(inst.getOrient())
            listed = used is not None and name in used
            row = {"instance": name, "cell": master, "cluster": cluster["cluster"], "kind": cell["kind"],
                   "x_um": f"{x:.2f}", "y_um": f"{y:.2f}", "orientation": orientation,
                   "distance_um": f"{distance:.1f}", "clock_root": "-", "reset_net": "-", "reset_root": "-",
                   "used": used[name] if listed else "-"}

            # tied inputs
            tied = tied_pins(inst, cell["kind"])
            unlisted = f", and {name} is not listed as used" if used is not None else ""
            for iterm in tied:
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                source = driver(net) if net is not None else None
                if source is not None and source.getInst().getMaster().getName() == TIE_MASTER:
                    continue
                if listed and net is not None and (source is not None or len(net.getBTerms()) > 0):
                    continue
                held = "unconnected" if net is None else f"on {net.getName()}, driven by " + (
                    f"{source.getInst().getName()} ({source.getInst().getMaster().getName()})" if source
                    else "nothing")
                if listed:
                    faults.append(f"{name}/{pin} is {held} (floating)")
                else:
                    faults.append(f"{name}/{pin} is not tied low: {held}{unlisted}")

            # wired pins
            inputs, reaching = in_use(inst, cell["kind"], tied)
            if not listed:
                for pin, net, count in reaching:
                    beyond = "outside the spares" if cell["kind"] == "tielo" else "of other cells"
                    faults.append(f"{name}/{pin} is on {net} with {count} pin{'s' if count > 1 else ''} {beyond} "
                                  f"(wired){unlisted}")
            else:
                missing = []
                if tied and not inputs:
                    missing.append("every input is still tied low")
                if not reaching:
                    missing.append({"diode": "its pin is on no net", "tielo": "it ties no pin outside the spares"}
                                   .get(cell["kind"], "its output drives nothing"))
                if missing:
                    faults.append(f"{name} is listed as used, but " + " and ".join(missing) + " (not wired)")

                # the release's place
                before = reference.get(name)
                if before is None:
                    faults.append(f"{name} is listed as used, but the release's table has no such spare")
                else:
                    changes = []
                    if abs(x - before["x"]) > 0.005 or abs(y - before["y"]) > 0.005:
                        changes.append("moved")
                    if orientation != before["orientation"]:
                        changes.append("reoriented")
                    if master != before["cell"]:
                        changes.append("resized")
                    if changes:
                        faults.append(f"{name} is {master} at ({x:.2f}, {y:.2f}) {orientation}, but "
                                      f"{before['cell']} at ({before['x_um']}, {before['y_um']}) "
                                      f"{before['orientation']} in the release's table ({', '.join(changes)})")

            if cell["kind"] == "tielo":
                output = inst.findITerm(TIE_PIN)
                net = output.getNet() if output is not None else None
                loads = 0 if net is None else len(net.getBTerms()) + sum(
                    1 for iterm in net.getITerms() if not iterm.isOutputSignal())
                ties[name] = loads
                if loads > tie_fanout:
                    faults.append(f"{name} drives {loads} pins, over {tie_fanout}")

            if cell["kind"] == "dff":
                clock_pin = inst.findITerm("CLK")
                if clock_pin is None or clock_pin.getNet() is None:
                    faults.append(f"{name}/CLK is unconnected")
                else:
                    root, inverters, passed = trace_back(clock_pin.getNet(), True)
                    row["clock_root"] = root_text(root, inverters)
                    if root != ("port", cell["clock"]) or inverters % 2:
                        faults.append(f"{name}/CLK reaches {row['clock_root']} through {len(passed)} buffers, not "
                                      f"the planned port {cell['clock']} (off its clock's tree)")
                reset_pin = inst.findITerm("RESET_B")
                if reset_pin is None or reset_pin.getNet() is None:
                    faults.append(f"{name}/RESET_B is unconnected")
                else:
                    root, inverters, _ = trace_back(reset_pin.getNet(), True)
                    row["reset_net"] = reset_pin.getNet().getName()
                    row["reset_root"] = root_text(root, inverters)
                    expected = planned_root(cell["reset"])
                    if expected is None:
                        where = "either database" if plan_block is not None else \
                            "the database (the plan's database can be given with --plan-odb)"
                        faults.append(f"{name}: the planned reset net {cell['reset']} is not in {where}, so its "
                                      f"root is unknown")
                    elif (root, inverters % 2) != expected[:2]:
                        faults.append(f"{name}/RESET_B reaches {row['reset_root']}, but the planned reset "
                                      f"{cell['reset']} reaches {root_text(expected[0], expected[1])} in the "
                                      f"{expected[2]} (another reset tree)")
            rows.append(row)

    extra = sorted(inst.getName() for inst in block.getInsts()
                   if inst.getName().startswith("spare_") and inst.getName() not in planned)
    for name in extra:
        faults.append(f"{name} is named as a spare but is not in the plan")
    return rows, faults, ties


def write_table(path, rows, odb_path, plan_path, run, used_path=None):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    made = f" in {run}" if run else ""
    listed = f", with the used spares of {used_path}" if used_path else ""
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_table.py{made} from {odb_path} and {plan_path}{listed}\n")
        writer = csv.DictWriter(handle, fieldnames=HEADER, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# self-test: one spare of each fault, in a copy of the database
def damage(block, plan):
    """One spare of each fault: removed, resized, moved, untied, a tie overloaded, a flop on another clock and one
    on another reset tree. Returns the names that the check must give."""
    dbu = block.getDbUnitsPerMicron()
    clusters = plan["clusters"]
    cells = {cell["name"]: (cluster, cell) for cluster in clusters for cell in cluster["cells"]}

    def pick(kind, index):
        names = [name for name, (_, cell) in cells.items() if cell["kind"] == kind]
        return names[index % len(names)]

    expected = []

    # removed
    name = pick("nand2", 3)
    inst = block.findInst(name)
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    odb.dbInst.destroy(inst)
    expected.append((name, "is missing"))

    # resized
    name = pick("inv", 5)
    inst = block.findInst(name)
    inst.setDoNotTouch(False)
    inst.swapMaster(block.getDataBase().findMaster("sg13g2_inv_4"))
    expected.append((name, "(resized)"))

    # moved 100 um east
    name = pick("xor2", 7)
    inst = block.findInst(name)
    inst.setDoNotTouch(False)
    x, y = inst.getLocation()
    inst.setLocation(x + 100 * dbu, y)
    expected.append((name, "(moved)"))

    # a gate input taken off its tie
    name = pick("mux2", 2)
    inst = block.findInst(name)
    inst.setDoNotTouch(False)
    pin = inst.findITerm("S")
    pin.getNet().setDoNotTouch(False)
    pin.disconnect()
    expected.append((f"{name}/S", "is not tied low"))

    # a tie overloaded with the inputs of a neighbouring cluster's gate
    first, second = clusters[0], clusters[1]
    tie = block.findInst(f"spare_{first['cluster']}_tielo0")
    tie_net = tie.findITerm(TIE_PIN).getNet()
    tie_net.setDoNotTouch(False)
    donor = block.findInst(f"spare_{second['cluster']}_a21oi0")
    donor.setDoNotTouch(False)
    for iterm in donor.getITerms():
        if iterm.isInputSignal():
            iterm.getNet().setDoNotTouch(False)
            iterm.disconnect()
            iterm.connect(tie_net)
    expected.append((tie.getName(), "drives"))

    # a spare flop clocked from another port
    name = pick("dff", 4)
    inst = block.findInst(name)
    planned_clock = cells[name][1]["clock"]
    others = [block.findBTerm(port) for port in ("core_clk", "wr_clk", "rd_clk", "hclk") if port != planned_clock]
    other = next(bterm for bterm in others if bterm is not None)
    inst.findITerm("CLK").disconnect()
    inst.findITerm("CLK").connect(other.getNet())
    expected.append((f"{name}/CLK", "off its clock's tree"))

    # a spare flop reset from another tree: the reset net of a flop clocked from another root
    name = pick("dff", 9)
    inst = block.findInst(name)
    planned_root = trace_back(inst.findITerm("RESET_B").getNet(), True)[0]
    for candidate in block.getInsts():
        reset = candidate.findITerm("RESET_B")
        if reset is None or reset.getNet() is None or candidate.getName().startswith("spare_"):
            continue
        if trace_back(reset.getNet(), True)[0] != planned_root:
            inst.findITerm("RESET_B").disconnect()
            inst.findITerm("RESET_B").connect(reset.getNet())
            break
    else:
        finish(False, "self-test: found no reset tree other than the planned one")
    expected.append((f"{name}/RESET_B", "another reset tree"))
    return expected


def self_test(arguments):
    database, block = read_block(arguments.odb)
    plan = read_plan(arguments.plan)
    expected = damage(block, plan)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    bad = os.path.join(work, "damaged.odb")
    odb.write_db(database, bad)
    log = os.path.join(work, "damaged.log")
    command = ["openroad", "-python", "-no_splash", "-threads", "1", "-exit", os.path.abspath(__file__),
               "--level", arguments.level, "--odb", bad, "--plan", arguments.plan,
               "--output", os.path.join(work, "damaged.csv"), "--max-distance", str(arguments.max_distance),
               "--tie-fanout", str(arguments.tie_fanout)]
    print("spare-table: self-test: " + " ".join(command))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("spare-table:"):
            print("  " + line)
    problems = []
    if result.returncode != 1 or "spare-table: FAIL" not in text:
        problems.append(f"the check on the damaged copy ended with exit status {result.returncode}, not a FAIL")
    for name, words in expected:
        if not any(name in line and words in line for line in text.splitlines() if line.startswith("spare-table:")):
            problems.append(f"the check did not name {name} ({words})")
    for problem in problems:
        print(f"spare-table: self-test: {problem}")
    if problems:
        finish(False, f"self-test: {len(problems)} faults of the damaged copy went unreported (log {log})")
    finish(True, f"self-test: the damaged copy of {arguments.odb} fails, naming all {len(expected)} faults: "
                 + ", ".join(name for name, _ in expected))


# self-test of a list of used spares: the listed spares wired, then one of them moved, then an unlisted one wired
def logic_nets(block, point, reach):
    """Nets driven by logic cells within reach (um) of a point, nearest first, each with a load that is no clock
    pin, as (net, load)."""
    dbu = block.getDbUnitsPerMicron()
    found = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName().startswith("spare_") or not master.startswith("sg13g2_") or master.startswith("sg13g2_tie"):
            continue
        x, y = inst.getLocation()
        distance = math.hypot(x / dbu - point[0], y / dbu - point[1])
        if distance > reach:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None or net.getSigType() != "SIGNAL":
                continue
            loads = [load for load in net.getITerms() if load.isInputSignal()
                     and load.getMTerm().getSigType() != "CLOCK" and not load.getInst().getName().startswith("spare_")]
            if loads:
                found.append((distance, net.getName(), net, loads[0]))
    found.sort(key=lambda item: item[:2])
    return [(net, load) for _, _, net, load in found]


def wire(block, inst, kind, nets):
    """Joins a spare's tied inputs to logic nets and gives its output (or a diode's pin) a load taken from another
    logic net, as a metal-only change would, without routing."""
    def next_net():
        try:
            return next(nets)
        except StopIteration:
            finish(False, f"self-test: no logic net left near {inst.getName()} to wire it to")

    inst.setDoNotTouch(False)
    for iterm in tied_pins(inst, kind):
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
            iterm.disconnect()
        net, _ = next_net()
        net.setDoNotTouch(False)
        iterm.connect(net)
    if kind == "diode":
        net, _ = next_net()
        net.setDoNotTouch(False)
        inst.findITerm("A").connect(net)
        return
    outputs = sorted((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()),
                     key=lambda iterm: iterm.getMTerm().getName())
    output = outputs[0]
    target = output.getNet()
    if target is None:
        target = odb.dbNet_create(block, f"{inst.getName()}_{output.getMTerm().getName()}")
        output.connect(target)
    target.setDoNotTouch(False)
    net, load = next_net()
    net.setDoNotTouch(False)
    load.getInst().setDoNotTouch(False)
    load.disconnect()
    load.connect(target)


def run_check(arguments, path, stem):
    """The check on one database with the list, as exit status and its lines."""
    work = os.path.abspath(arguments.work)
    log = os.path.join(work, f"{stem}.log")
    command = ["openroad", "-python", "-no_splash", "-threads", "1", "-exit", os.path.abspath(__file__),
               "--level", arguments.level, "--odb", path, "--plan", arguments.plan,
               "--used", arguments.used, "--reference", arguments.reference,
               "--output", os.path.join(work, f"{stem}.csv"), "--max-distance", str(arguments.max_distance),
               "--tie-fanout", str(arguments.tie_fanout)]
    if arguments.plan_odb:
        command += ["--plan-odb", arguments.plan_odb]
    print("spare-table: self-test: " + " ".join(command))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    lines = [line for line in open(log).read().splitlines() if line.startswith("spare-table:")]
    for line in lines:
        print("  " + line)
    return result.returncode, lines, log


def used_self_test(arguments):
    database, block = read_block(arguments.odb)
    plan = read_plan(arguments.plan)
    used = read_used(arguments.used, plan)
    read_reference(arguments.reference)
    cells = {cell["name"]: (cluster, cell) for cluster in plan["clusters"] for cell in cluster["cells"]}
    names = list(used)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # listed spares wired, where the database has not wired them yet
    cluster = cells[names[-1]][0]
    nets = iter(logic_nets(block, cluster["place"], 150.0))
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            finish(False, f"self-test: {name} is not in {arguments.odb}")
        kind = cells[name][1]["kind"]
        tied = tied_pins(inst, kind)
        inputs, reaching = in_use(inst, kind, tied)
        if not reaching or (tied and not inputs):
            wire(block, inst, kind, nets)
            print(f"spare-table: self-test: wired {name} as " + ", ".join(
                f"{iterm.getMTerm().getName()} on {iterm.getNet().getName()}" for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getMTerm().getSigType() == "SIGNAL"))
    cases = [("listed", [])]
    odb.write_db(database, os.path.join(work, "listed.odb"))

    # the last listed spare three sites east, and the first turned over
    moved = block.findInst(names[-1])
    moved.setDoNotTouch(False)
    x, y = moved.getLocation()
    site = block.getRows()[0].getSite().getWidth()
    moved.setLocation(x + 3 * site, y)
    expected = [(names[-1], "moved")]
    turned = block.findInst(names[0]) if len(names) > 1 else None
    if turned is not None:
        turned.setDoNotTouch(False)
        orientation = str(turned.getOrient())
        corner = turned.getLocation()
        # Turning the cell over keeps its origin and so shifts its box by a row. The corner is set back to leave
        # only the orientation changed.
        turned.setOrient("R0" if orientation != "R0" else "MX")
        turned.setLocation(*corner)
        expected.append((names[0], "reoriented"))
    cases.append(("moved", expected))
    odb.write_db(database, os.path.join(work, "moved.odb"))
    moved.setLocation(x, y)
    if turned is not None:
        turned.setOrient(orientation)
        turned.setLocation(*corner)

    # an unlisted gate of the same cluster wired
    spare = next((cell for cell in cluster["cells"] if cell["kind"] in GATE_KINDS and cell["name"] not in used), None)
    if spare is None:
        finish(False, f"self-test: cluster {cluster['cluster']} has no unlisted gate to wire")
    wire(block, block.findInst(spare["name"]), spare["kind"], nets)
    cases.append(("unlisted", [(spare["name"], "not listed as used")]))
    odb.write_db(database, os.path.join(work, "unlisted.odb"))

    # the check on each
    problems = []
    for stem, expected in cases:
        status, lines, log = run_check(arguments, os.path.join(work, f"{stem}.odb"), stem)
        verdict = lines[-1] if lines else ""
        if not expected:
            if status != 0 or not verdict.startswith("spare-table: PASS"):
                problems.append(f"the check on {stem}.odb ended with exit status {status}, not a PASS (log {log})")
                continue
            with open(os.path.join(work, f"{stem}.csv")) as handle:
                rows = {row["instance"]: row for row in csv.DictReader(line for line in handle
                                                                         if not line.startswith("#"))}
            for name in names:
                if rows.get(name, {}).get("used") != used[name]:
                    problems.append(f"the table of {stem}.odb does not mark {name} as used")
            continue
        if status != 1 or not verdict.startswith("spare-table: FAIL"):
            problems.append(f"the check on {stem}.odb ended with exit status {status}, not a FAIL (log {log})")
            continue
        count = re.match(r"spare-table: FAIL: (\d+) fault", verdict)
        faults = lines[-1 - int(count.group(1)):-1] if count else []
        if not faults:
            problems.append(f"the check on {stem}.odb gave no faults (log {log})")
        for line in faults:
            if not any(name in line for name, _ in expected):
                problems.append(f"the check on {stem}.odb gave a fault beyond the planted ones: {line}")
        for name, words in expected:
            if not any(name in line and words in line for line in faults):
                problems.append(f"the check on {stem}.odb did not name {name} ({words})")
    for problem in problems:
        print(f"spare-table: self-test: {problem}")
    if problems:
        finish(False, f"self-test: {len(problems)} problems with the list {arguments.used} (work {work})")
    finish(True, f"self-test: with {len(names)} listed spares wired the check passes, and it fails on "
                 f"{names[-1]} moved {3 * site / block.getDbUnitsPerMicron():g} um"
                 + (f" with {names[0]} turned over" if turned is not None else "")
                 + f" and on the unlisted {spare['name']} wired")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["head_group", "verifier"])
    parser.add_argument("--odb", required=True, help="the level's final database")
    parser.add_argument("--plan", required=True, help="spares_plan.json of the level's placement")
    parser.add_argument("--plan-odb", help="a database from the plan's time, to trace a planned reset net that the "
                                           "final database no longer has")
    parser.add_argument("--output", help="CSV table to write")
    parser.add_argument("--run", help="name of the run, for the table's header")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE_UM)
    parser.add_argument("--tie-fanout", type=int, default=TIE_FANOUT)
    parser.add_argument("--used", help="CSV list of the spares that a metal-only change has wired")
    parser.add_argument("--reference", help="the release's own spare table, which holds the used spares' places")
    parser.add_argument("--self-test", action="store_true", help="damage a copy of the database and expect FAIL "
                                                                  "(with --used, wire the listed spares instead)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/spares"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    if arguments.used and not arguments.reference:
        finish(False, "a list of used spares needs the release's spare table (--reference) for their places")
    # The table written here could be taken as the next reference, so it may not replace the one it is checked against.
    if arguments.used and arguments.output and \
            os.path.realpath(arguments.output) == os.path.realpath(arguments.reference):
        finish(False, f"the table {arguments.output} would overwrite the release's table it is checked against")
    if arguments.self_test and arguments.used:
        used_self_test(arguments)
    if arguments.self_test:
        self_test(arguments)

    print(f"spare-table: {arguments.level} from {arguments.odb}, plan {arguments.plan}")
    _, block = read_block(arguments.odb)
    plan = read_plan(arguments.plan)
    if plan.get("design") != block.getName():
        finish(False, f"the plan is for {plan.get('design')}, the database holds {block.getName()}")
    used = read_used(arguments.used, plan) if arguments.used else None
    reference = read_reference(arguments.reference) if arguments.used else None
    plan_block = read_block(arguments.plan_odb)[1] if arguments.plan_odb else None
    rows, faults, ties = check(block, plan, arguments.max_distance, arguments.tie_fanout, plan_block, used, reference)
    if arguments.output:
        write_table(arguments.output, rows, relative(arguments.odb), relative(arguments.plan), arguments.run,
                    relative(arguments.used) if arguments.used else None)
        print(f"spare-table: {len(rows)} spares written to {arguments.output}")

    # summary
    kinds = {}
    for row in rows:
        kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
    planned = sum(len(cluster["cells"]) for cluster in plan["clusters"])
    print(f"spare-table: {len(plan['clusters'])} clusters, {planned} spares planned, {len(rows)} found: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if rows:
        farthest = max(rows, key=lambda row: float(row["distance_um"]))
        print(f"spare-table: farthest from its cluster's corner: {farthest['instance']}, "
              f"{farthest['distance_um']} um (limit {arguments.max_distance:g})")
    if ties:
        print(f"spare-table: tie cells drive {min(ties.values())} to {max(ties.values())} pins "
              f"(limit {arguments.tie_fanout})")
    roots = {}
    for row in rows:
        if row["kind"] == "dff":
            key = (row["clock_root"], row["reset_root"])
            roots[key] = roots.get(key, 0) + 1
    for (clock, reset), count in sorted(roots.items()):
        print(f"spare-table: {count} spare flops on clock {clock}, reset from {reset}")
    if used:
        print(f"spare-table: {len(used)} spares listed as used in {arguments.used}, placed as in "
              f"{arguments.reference}: " + ", ".join(used))
    for fault in faults:
        print(f"spare-table: {fault}")
    if faults:
        finish(False, f"{len(faults)} fault{'s' if len(faults) > 1 else ''} among the spares of {arguments.odb}")
    finish(True, f"all {planned} planned spares of {arguments.level} in place in {arguments.odb}"
                 + (f", {len(used)} of them wired as listed" if used else ""))


try:
    main()
except SystemExit:
    raise
except Exception as error:
    traceback.print_exc()
    finish(False, f"stopped on {type(error).__name__}: {error}")
