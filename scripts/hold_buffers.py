#!/usr/bin/env python3
"""Hold buffers of a routed level by cause, run under 'openroad -python'."""

import argparse
import collections
import sys
import traceback

import odb

HOLD_MASTER = "sg13g2_dlygate4sd3_1"
PASS_THROUGH = ("sg13g2_dlygate4sd3_1", "sg13g2_buf_")
WEST_PORTS = ("rd_", "wr_")
SCAN_PINS = ("SCD", "SCE")


def finish(passed, message):
    print(f"hold buffers: {'PASS' if passed else 'FAIL'}: {message}")
    sys.exit(0 if passed else 1)


def is_hold(inst):
    return inst.getMaster().getName() == HOLD_MASTER and inst.getName().split("/")[-1].startswith("hold")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(PASS_THROUGH) and not inst.getName().startswith(("clk", "delaybuf"))


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


def input_net(inst):
    for term in inst.getITerms():
        if term.isInputSignal():
            return term.getNet()
    return None


def origin(inst):
    """The port or cell pin that starts the buffer chain through inst."""
    seen = 0
    while True:
        net = input_net(inst)
        if net is None:
            return "unconnected"
        for port in net.getBTerms():
            return f"port {port.getName()}"
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return "undriven"
        driver = drivers[0].getInst()
        if not is_buffer(driver) or seen > 100:
            return f"{driver.getMaster().getName()}/{drivers[0].getMTerm().getName()}"
        inst = driver
        seen += 1


def sinks(inst, depth=0):
    """The pins at the end of the buffer tree that inst drives."""
    net = output_net(inst)
    if net is None or depth > 100:
        return []
    found = []
    for term in net.getITerms():
        if term.isOutputSignal():
            continue
        load = term.getInst()
        if is_buffer(load):
            found += sinks(load, depth + 1)
        else:
            found.append((load, term.getMTerm().getName()))
    for port in net.getBTerms():
        found.append((None, port.getName()))
    return found


def cause(inst):
    start = origin(inst)
    if start.startswith("port ") and start[5:].startswith(WEST_PORTS):
        return "west inputs"
    ends = sinks(inst)
    if any(load is not None and load.getMaster().isBlock() for load, _ in ends):
        return "SRAM inputs"
    if ends and all(load is not None and pin in SCAN_PINS for load, pin in ends):
        return "scan data"
    if start.startswith("port "):
        return "other inputs"
    if any(load is None for load, _ in ends):
        return "outputs"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None or database.getChip() is None:
        finish(False, f"{args.odb} could not be read")
    block = database.getChip().getBlock()
    area_unit = block.getDbUnitsPerMicron() ** 2

    counts = collections.Counter()
    areas = collections.Counter()
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        area = master.getWidth() * master.getHeight() / area_unit
        cell_area += area
        if is_hold(inst):
            kind = cause(inst)
            counts[kind] += 1
            areas[kind] += area
    if not counts:
        finish(False, f"{args.odb} has no hold buffers ({HOLD_MASTER} named hold*)")

    print(f"hold buffers: {args.odb}")
    print(f"{'cause':24s} {'buffers':>8s} {'area um2':>10s} {'of cells':>9s}")
    for kind, count in counts.most_common():
        print(f"{kind:24s} {count:8d} {areas[kind]:10.0f} {100 * areas[kind] / cell_area:8.2f}%")
    total = sum(counts.values())
    print(f"{'total':24s} {total:8d} {sum(areas.values()):10.0f} {100 * sum(areas.values()) / cell_area:8.2f}%")
    finish(True, f"{total} hold buffers in {cell_area:,.0f} um2 of standard cells")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    traceback.print_exc()
    finish(False, f"stopped on {type(error).__name__}: {error}")
