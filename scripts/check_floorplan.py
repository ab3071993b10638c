#!/usr/bin/env python3
"""Floorplan, scan and settings check of a placed level, run under 'openroad -python'.

The database is CHECK_ODB and the level CHECK_LEVEL (head_group or verifier); the figures it is held to come
from flow/LEVEL/config.mk and signoff/LEVEL.limits.toml.
"""

import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_config import read_config, union_area  # noqa: E402

import odb  # noqa: E402

SIDES = {
    "head_group": [
        (r"^(rd_|wr_)", "west"),
        (r"^(core_|verdict_|replay_|cfg_|status_)", "east"),
        (r"^(test_mode|scan_)", "south"),
    ],
    "verifier": [
        (r"^(rd_|wr_)", "west"),
        (r"^(core_|verdict_|replay_)", "east"),
        (r"^h", "north"),
        (r"^(test_mode|scan_)", "south"),
    ],
}
DIODE_REACH = 30
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
LAYERS = {"head_group": ("Metal2", "Metal5"), "verifier": ("Metal2", "TopMetal1")}
# edge of a macro that carries its pins, by orientation, for SRAMs with their pins on the bottom edge
PIN_EDGE = {"R0": "south", "MY": "south", "MX": "north", "R180": "north", "R90": "east", "R270": "west"}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def source_port(iterm):
    """Port that drives a pin, through buffers and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        iterm = inputs[0]
    return None


def main():
    level = os.environ["CHECK_LEVEL"]
    config = read_config(f"flow/{level}/config.mk")
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))

    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["CHECK_ODB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    insts = list(block.getInsts())
    sram = config["SRAM_MASTER"]
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    srams = [inst for inst in macros if inst.getMaster().getName() == sram]
    hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    soft = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]

    # utilization over the placeable area: the core less macros and their hard halos
    # The route stage fills every free site with fill and decap cells (CORE SPACER in the kit's LEF), so a finished
    # database is judged without them, as a placed one is.
    cells = [inst for inst in insts
             if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    blocked = union_area([box_of(inst.getBBox()) for inst in macros] + hard)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / (core_area - blocked)
    target = float(config["TARGET_UTILIZATION"])
    print(f"utilization {utilization:.3f} over {(core_area - blocked) / dbu**2:.0f} um2 placeable (target {target} routed)")
    check(utilization <= target, f"placed utilization {utilization:.3f} is above the routed target {target}")
    # The top's strips are sized for their routing lanes and the partition column, not for their cells.
    if level == "head_group":
        check(utilization >= 0.6 * target / (1 + float(config["ROUTED_GROWTH"])),
              f"placed utilization {utilization:.3f} leaves the core far too large")

    # SRAM orientation, edges, halos and soft blockages
    pin_halo = round(float(config["SRAM_PIN_HALO"]) * dbu)
    middle = (core[1] + core[3]) / 2
    for inst in srams:
        name = inst.getName()
        box = box_of(inst.getBBox())
        orient = inst.getOrient()
        edge = PIN_EDGE.get(orient)
        # The partition's rows face the central band, and the top's turned SRAMs face west into the east strip.
        if level == "head_group":
            facing = "south" if (box[1] + box[3]) / 2 > middle else "north"
        else:
            facing = "west"
        check(edge == facing, f"{name} is placed {orient}, its pins face {edge} instead of {facing}")
        check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3], f"{name} leaves the core")
        if level == "head_group":
            check(box[1] == core[1] or box[3] == core[3], f"{name} is flush with neither the north nor the south edge")
        halo = {
            "south": (box[0], box[1] - pin_halo, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + pin_halo),
            "west": (box[0] - pin_halo, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + pin_halo, box[3]),
        }.get(edge)
        if halo is None:
            continue
        check(any(h[0] <= halo[0] and h[1] <= halo[1] and h[2] >= halo[2] and h[3] >= halo[3] for h in hard),
              f"{name} has no hard halo of {config['SRAM_PIN_HALO']} um at its pin edge")
        beyond = {
            "south": (halo[0], halo[1] - 1, halo[2], halo[1]),
            "north": (halo[0], halo[3], halo[2], halo[3] + 1),
            "west": (halo[0] - 1, halo[1], halo[0], halo[3]),
            "east": (halo[2], halo[1], halo[2] + 1, halo[3]),
        }[edge]
        check(any(overlap(s, beyond) for s in soft), f"{name} has no soft blockage beyond its halo")
    rows = {}
    for inst in srams:
        rows.setdefault(inst.getBBox().yMin(), []).append(box_of(inst.getBBox()))
    for row in rows.values():
        row.sort()
        check(core[2] - row[-1][2] <= dbu, f"the SRAM row at y {row[-1][1] / dbu:.1f} is not pushed to the east edge")
        for west, east in zip(row, row[1:]):
            check(east[0] - west[2] <= 2 * round(float(config["SRAM_SIDE_HALO"]) * dbu) + dbu,
                  f"SRAMs at x {west[2] / dbu:.1f} and {east[0] / dbu:.1f} are not side by side")
    # Global placement leaves cells overlapping halos until the detailed placer legalizes them.
    stage = os.path.basename(os.environ["CHECK_ODB"])
    if re.match(r"^([12]_|3_[1-4]_)", stage):
        print(f"{stage} is not legalized yet: cells in halos and channels are not checked")
    else:
        for inst in cells:
            if inst.isPlaced():
                cell = box_of(inst.getBBox())
                check(not any(overlap(cell, h) for h in hard), f"cell {inst.getName()} lies in a hard halo or channel")
    print(f"{len(srams)} SRAMs, {len(hard)} hard and {len(soft)} soft blockages")

    # pin sides and layers
    low, high = LAYERS[level]
    layer_order = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not check(pins and pins[0].getBoxes(), f"pin {name} is not placed"):
            continue
        shape = pins[0].getBoxes()[0]
        side = side_of(box_of(shape), die)
        wanted = next((want for pattern, want in SIDES[level] if re.match(pattern, name)), None)
        check(wanted == side, f"pin {name} is on the {side} side instead of {wanted}")
        layer = shape.getTechLayer().getName()
        check(layer_order.index(low) <= layer_order.index(layer) <= layer_order.index(high),
              f"pin {name} is on {layer}, outside {low} to {high}")

    # an antenna diode beside every input pin of the partition, clocks aside
    if level == "head_group" and not re.match(r"^([12]_|3_[1-4]_)", stage):
        far = []
        for bterm in block.getBTerms():
            if bterm.getIoType() != "INPUT" or bterm.getName() in ("core_clk", "rd_clk", "wr_clk"):
                continue
            diode = block.findInst("port_diode_" + bterm.getName().replace("[", "_").replace("]", ""))
            if not check(diode is not None, f"input {bterm.getName()} has no antenna diode"):
                continue
            pin = box_of(list(bterm.getBPins())[0].getBoxes()[0])
            cell = box_of(diode.getBBox())
            gap = max(cell[0] - pin[2], pin[0] - cell[2], 0) + max(cell[1] - pin[3], pin[1] - cell[3], 0)
            if gap > DIODE_REACH * dbu:
                far.append(f"{bterm.getName()} ({gap / dbu:.0f} um)")
        check(not far, f"{len(far)} input diodes lie over {DIODE_REACH} um from their pins: {', '.join(far[:5])}")

    # each group's west pins level with its partition's
    if level == "verifier":
        for inst in macros:
            found = re.search(r"(\d+)$", inst.getName())
            if inst.getMaster().getName() != config["PARTITION_MASTER"] or not found:
                continue
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                match = re.match(r"^(rd_clk|rd_rst_n|rd_data|rd_valid|rd_start|wr_data|wr_valid|wr_start)(\[\d+\])?$", pin)
                if not match:
                    continue
                port = block.findBTerm(match.group(1) + found.group(1) + (match.group(2) or ""))
                inner = box_of(iterm.getBBox())
                outer = box_of(list(port.getBPins())[0].getBoxes()[0])
                check(abs((inner[1] + inner[3]) - (outer[1] + outer[3])) <= 2 * dbu,
                      f"{port.getName()} is not level with {inst.getName()}/{pin}")

    # routing layers in the settings
    check(config["MIN_ROUTING_LAYER"] == low and config["MAX_ROUTING_LAYER"] == high,
          f"signal layers are {config['MIN_ROUTING_LAYER']} to {config['MAX_ROUTING_LAYER']}, not {low} to {high}")
    top_layer = limits.get("routing", {}).get("top_layer")
    if top_layer:
        check(layer_order.index(high) <= layer_order.index(top_layer), f"{high} is above the limit {top_layer}")

    # scan chains, one per listed clock, from scan_in[c] to scan_out[c]
    on_chain = set()
    for chain, clock in enumerate(config["SCAN_CHAIN_CLOCKS"].split()):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if not check(scan_in and scan_out, f"chain {chain} has no scan ports"):
            continue
        net = scan_out.getNet()
        length = 0
        while net is not None and net != scan_in.getNet():
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if not check(drivers, f"chain {chain} is broken at net {net.getName()}"):
                break
            flop = drivers[0].getInst()
            if BUFFER.match(flop.getMaster().getName()):
                net = flop.findITerm("A").getNet()
                continue
            scan_data = flop.findITerm("SCD")
            if not check(scan_data is not None, f"chain {chain} reaches {flop.getName()}, which is no scan flop"):
                break
            check(source_port(flop.findITerm("SCE")) == "scan_en", f"{flop.getName()} has no scan enable")
            port = source_port(flop.findITerm("CLK"))
            check(port == clock, f"chain {chain} ({clock}) holds {flop.getName()} clocked from {port}")
            on_chain.add(flop.getName())
            length += 1
            net = scan_data.getNet()
        print(f"chain {chain} on {clock}: {length} flops")
    loose = [inst.getName() for inst in cells if inst.findITerm("SCD") is not None and inst.getName() not in on_chain]
    check(not loose, f"{len(loose)} scan flops are on no chain, {loose[:3]}")

    for message in failures:
        print(f"FLOORPLAN FAIL: {message}")
    print("FLOORPLAN CHECK " + ("FAILED" if failures else "PASSED"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
