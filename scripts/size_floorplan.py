#!/usr/bin/env python3
"""Level outline for the target utilization at the routed stage, from the synthesized netlist.

A partition gets two rows of two SRAMs on the east, and the logic west of and between them. The top stacks four
partitions (from their abstract) on the west and sizes its east strip for its own logic, the log SRAMs and the links.
"""

import argparse
import math

from cell_count import BUFFER, flatten, liberty_areas, read_modules
from flow_config import lef_macro_size, read_config

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def snap(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--partition-lef", help="abstract of the partition, for the top")
    parser.add_argument("--partition", default="head_group")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    utilization = float(config["TARGET_UTILIZATION"])
    growth = float(config["ROUTED_GROWTH"])
    sram = config["SRAM_MASTER"]
    pin_halo = float(config["SRAM_PIN_HALO"])
    side_halo = float(config["SRAM_SIDE_HALO"])
    soft_depth = float(config["SRAM_SOFT_DEPTH"])
    margin = float(config["CORE_MARGIN"])

    leaves = flatten(read_modules(args.netlist), args.top)
    partitions = leaves.pop(args.partition, 0)
    areas = liberty_areas(args.liberty)
    sram_width, sram_height = lef_macro_size(args.sram_lef, sram)
    sram_count = leaves.pop(sram, 0)

    # cells after buffer removal, with every flop swapped to its scan twin
    logic = 0.0
    scan_growth = 0.0
    for master, count in leaves.items():
        if BUFFER.match(master):
            continue
        logic += count * areas[master]
        twin = master.replace("sg13g2_df", "sg13g2_sdf")
        if twin != master and twin in areas:
            scan_growth += count * (areas[twin] - areas[master])
    routed = (logic + scan_growth) * (1.0 + growth)
    placeable = routed / utilization

    if args.partition_lef:
        # partitions stacked on the west behind the west strip, top logic and log SRAMs in the east strip
        # The log SRAMs are turned (R270), so their height lies across the strip, and beside them the strip keeps
        # a lane for the partitions' east links on their way to the arbiters.
        partition_width, partition_height = lef_macro_size(args.partition_lef, args.partition)
        channel = float(config["PARTITION_CHANNEL"])
        core_height = snap(partitions * partition_height + (partitions - 1) * channel, ROW_HEIGHT)
        across = sram_height + 2 * side_halo + pin_halo + soft_depth
        blocked = sram_count * across * (sram_width + 2 * side_halo)
        least = across + float(config["EAST_LINK_LANE"])
        strip = max(least, (placeable + blocked) / core_height)
        west_strip = float(config["WEST_STRIP"])
        core_width = snap(west_strip + partition_width + channel + strip, SITE_WIDTH)
        print(f"partitions             {partitions} x {partition_width:.2f} x {partition_height:.2f} um")
        print(f"east strip             {strip:8.2f} um wide ({least:.2f} um for the SRAMs and the link lane, "
              f"{(placeable + blocked) / core_height:.2f} um for the area)")
    else:
        # two rows of two SRAMs against the east edge, flush with the north and south edges, so that their halos
        # there fall outside the core; the width is set, and the height follows from the area
        core_width = snap(float(config["CORE_WIDTH"]), SITE_WIDTH)
        row_width = 2 * sram_width + 3 * side_halo
        blocked = sram_count * (sram_width + 2 * side_halo) * (sram_height + pin_halo)
        band_least = 2 * (pin_halo + soft_depth) + 20 * ROW_HEIGHT
        core_height = max((placeable + blocked) / core_width, 2 * sram_height + band_least)
        core_height = snap(core_height, ROW_HEIGHT)
        print(f"west of the SRAMs      {core_width - row_width:8.2f} um")

    margin_x = snap(margin, SITE_WIDTH)
    margin_y = snap(margin, ROW_HEIGHT)
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    with open(args.output, "w") as out:
        out.write(f"# {args.top} outline from {args.netlist}\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} "
                  f"{margin_x + core_width:.2f} {margin_y + core_height:.2f}\n")

    print(f"logic cell area        {logic:12.0f} um2 (ABC buffers left out)")
    print(f"scan flop growth       {scan_growth:12.0f} um2")
    print(f"routed estimate        {routed:12.0f} um2 (+{growth:.0%} for the tree and repair)")
    print(f"placeable area         {placeable:12.0f} um2 at {utilization:.0%}")
    print(f"SRAMs and halos        {blocked:12.0f} um2 ({sram_count} x {sram})")
    print(f"core                   {core_width:8.2f} x {core_height:8.2f} um")
    print(f"die                    {die_width:8.2f} x {die_height:8.2f} um")


if __name__ == "__main__":
    main()
