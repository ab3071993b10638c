#!/usr/bin/env python3
"""Routed standard-cell utilization of a level, run under 'openroad -python'."""

import argparse
import math
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_config import read_config, results_dir, union_area  # noqa: E402

import odb  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BAND = 0.01
LEFT_OUT = {"CORE_SPACER": "fill", "CORE_WELLTAP": "tap"}


def finish(passed, message):
    print(f"utilization: {'PASS' if passed else 'FAIL'}: {message}")
    sys.exit(0 if passed else 1)


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="head_group", choices=["head_group", "verifier"])
    parser.add_argument("--odb", help="database to measure, by default the level's 6_final.odb")
    args = parser.parse_args()

    config_path = os.path.join(ROOT, f"flow/{args.level}/config.mk")
    target = read_config(config_path).get("TARGET_UTILIZATION")
    if target is None:
        finish(False, f"{config_path} sets no TARGET_UTILIZATION")
    target = float(target)

    # database
    path = args.odb or os.path.join(results_dir(ROOT, args.level), "6_final.odb")
    print(f"utilization: {args.level} from {path}")
    if not os.path.isfile(path):
        finish(False, f"{path} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None or database.getChip().getBlock() is None:
        finish(False, f"{path} could not be read")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = block.getRows()
    if len(rows) == 0:
        finish(False, f"{path} has no placement rows")

    # The Rect proxies are dropped at once, because swig warns about them when they are freed, and the warning
    # would otherwise follow the verdict line.
    die_box = block.getDieArea()
    core_box = block.getCoreArea()
    die_width = die_box.xMax() - die_box.xMin()
    die_height = die_box.yMax() - die_box.yMin()
    core = (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())
    del die_box, core_box
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        finish(False, f"{path} has an empty core area")

    # standard cells that carry logic, clock or repair
    # Antenna diodes count as repair. Fill and decap cells are CORE SPACER in the kit's LEF, so they are left out.
    cell_area = 0
    cells = 0
    spare_area = 0
    spares = 0
    unplaced = 0
    left_out = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if not master.isCore() or master.getType() in LEFT_OUT:
            kind = LEFT_OUT.get(master.getType(), master.getType())
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        if not inst.isPlaced():
            unplaced += 1
        cells += 1
        cell_area += master.getWidth() * master.getHeight()
        if inst.getName().startswith("spare_"):
            spares += 1
            spare_area += master.getWidth() * master.getHeight()
    if cells == 0:
        finish(False, f"{path} holds no standard cells")
    if unplaced:
        finish(False, f"{unplaced} of {cells} standard cells are not placed")
    skipped = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "no fill, tap or endcap"
    print(f"utilization: {cells} standard cells of {cell_area / dbu**2:,.0f} um2 ({skipped} left out)")
    # spare cells (flow/common/spares.tcl), counted with the rest
    if spares:
        print(f"utilization: {spares} spare cells of {spare_area / dbu**2:,.0f} um2 among them "
              f"({100 * spare_area / cell_area:.2f}% of the cell area)")
    else:
        print("utilization: no spare cells")

    # placeable area: the core less the macros, their halos and every hard placement blockage
    # The channels between the partitions at the top are hard blockages, so they count as blocked too.
    footprints = []
    halos = []
    for inst in macros:
        box = inst.getBBox()
        footprints.append(clip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), core))
        halo = inst.getHalo()
        if halo is not None:
            halos.append(clip((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                               box.xMax() + halo.xMax(), box.yMax() + halo.yMax()), core))
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            halos.append(clip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), core))
    macro_area = union_area(footprints)
    blocked = union_area(footprints + halos)
    placeable = core_area - blocked
    if placeable <= 0:
        finish(False, "the macros and blockages cover the whole core")
    masters = ", ".join(sorted({inst.getMaster().getName() for inst in macros})) or "none"
    print(f"utilization: core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, "
          f"{core_area / dbu**2:,.0f} um2")
    print(f"utilization: {len(macros)} macros ({masters}) cover {macro_area / dbu**2:,.0f} um2")
    print(f"utilization: {len(halos)} hard blockages and halos cover {(blocked - macro_area) / dbu**2:,.0f} um2 more")
    print(f"utilization: placeable area {placeable / dbu**2:,.0f} um2, in {len(rows)} rows")

    utilization = cell_area / placeable
    low = target - BAND
    high = target + BAND
    print(f"utilization: {100 * utilization:.2f}% against {100 * target:.0f}% "
          f"(band {100 * low:.0f}% to {100 * high:.0f}%)"
          + (f", spares included ({100 * spare_area / placeable:.2f}% of it)" if spares else ""))

    # die at the target for this netlist
    # The placeable part is scaled to the target while the blocked area stays, and the die keeps its aspect ratio
    # and its margins around the core, so the scale k solves (k W - mx)(k H - my) = core area needed.
    margin_x = die_width - (core[2] - core[0])
    margin_y = die_height - (core[3] - core[1])
    needed = cell_area / target + blocked
    a = die_width * die_height
    b = -(die_width * margin_y + die_height * margin_x)
    c = margin_x * margin_y - needed
    scale = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    print(f"utilization: at {100 * target:.0f}% the die would be {scale * die_width / dbu:.1f} x "
          f"{scale * die_height / dbu:.1f} um ({scale**2 * a / dbu**2 / 1e6:.3f} mm2), against "
          f"{die_width / dbu:.1f} x {die_height / dbu:.1f} um ({a / dbu**2 / 1e6:.3f} mm2) now")

    passed = low <= utilization <= high
    finish(passed, f"{100 * utilization:.2f}% is {'inside' if passed else 'outside'} "
                   f"{100 * low:.0f}% to {100 * high:.0f}%")


try:
    main()
except Exception as error:
    traceback.print_exc()
    finish(False, f"stopped on {type(error).__name__}: {error}")
