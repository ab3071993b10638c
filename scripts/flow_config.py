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


# A level's flow results, from the variant that it is signed off from. HEAD_GROUP_VARIANT or VERIFIER_VARIANT names
# another, else the default comes from flow/flow.mk, so that a script run outside make reads what make would.
def results_dir(root, level):
    name = f"{level.upper()}_VARIANT"
    variant = os.environ.get(name)
    makefile = os.path.join(root, "flow/flow.mk")
    if not variant and os.path.exists(makefile):
        for line in open(makefile):
            found = re.match(r"^\s*%s\s*\?=\s*(\S+)\s*$" % name, line)
            if found:
                variant = found.group(1)
    if not variant:
        raise SystemExit(f"flow_config: FAIL: no {name} in the environment or in flow/flow.mk")
    return os.path.join(root, f"build/{level}/results/ihp-sg13g2/{level}/{variant}")
