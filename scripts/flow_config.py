"""Plain settings of a flow configuration (export NAME = value lines without make references)."""

import os
import re


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found and "$(" not in found.group(2):
            settings[found.group(1)] = found.group(2)
    return settings


def lef_macro_size(path, name):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    return float(found.group(1)), float(found.group(2))


# area covered by a set of (x1, y1, x2, y2) boxes, overlaps counted once
def union_area(boxes):
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(box[0] <= x1 and x2 <= box[2] and box[1] <= y1 and y2 <= box[3] for box in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


# A level's flow results. Both levels are signed off from their ECO variants unless HEAD_GROUP_VARIANT or
# VERIFIER_VARIANT names another.
def results_dir(root, level):
    variant = os.environ.get(f"{level.upper()}_VARIANT", "eco")
    return os.path.join(root, f"build/{level}/results/ihp-sg13g2/{level}/{variant}")
