#!/usr/bin/env python3
"""Antenna check of a level's GDS (the top's or the partition's) with a stricter reading of the kit's antenna deck.

The kit's antenna deck counts a gate's net as protected once a diode or any source or drain joins it at any metal,
so a net whose driver joins only through a higher metal passes, although the lower metals charge the gate before that
metal exists. That is the case across a hardened partition's edge, where the flow's abstract carries no antenna
values and sign-off's own antenna check reads the routed database, not the GDS. This script derives a copy of the
kit's deck at run time (into the work folder; nothing of the kit is kept in the repository) in which, at each metal
and via, a net counts as protected only by a diode or source/drain already joined at that level, and every ratio is
judged against the kit's limit for unprotected gates (Ant.b and Ant.d). In the partition's own GDS a net from an
input pin has no driver inside, so its gates are judged unprotected up to the pin.

The kit's limit for the cumulative metal ratio (Ant.b) is 200. Sign-off's notes on the kit (signoff help closing,
ihp-sg13g2) say that this stricter reading may show gates up to a ratio of 220 that may stand. So a gate marked
under Ant.b fails the check only above 220; each gate between 200 and 220 is listed by cell, place, ratio and the
metal that carries most of it, and the check passes with that list printed. The summary line gives the count of
gates over 200 and the highest ratio. Any other marker (Ant.a, Ant.c, the via ratios of Ant.d, the diode rules)
fails at the kit's own limit, since the notes allow nothing there. A deck that no longer matches the expected text,
a kit limit other than 200, a marker whose ratio cannot be read, a KLayout error, a time-out or a report that cannot
be read fails too.

--self-test draws a gate on a Metal1 wire three times: on a long wire without a diode, whose ratio of about 770 must
fail; on a wire of about 210 without a diode, which must pass with the gate listed; and on the long wire with an n+
diode, which must give no marker.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each edit of the kit's deck, with the number of times its pattern must occur there.
EDITS = [
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), lambda match: "0", 1),
    (re.compile(r"\{ var =>"), lambda match: '{ "d" => diode, var =>', 1),
    (re.compile(r"area\(#\{var\}\)"), lambda match: "area(d) > 0.16 ? 0 : " + match.group(0), 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)


def fail(message):
    print(f"antenna: FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_decks, path):
    source = os.path.join(kit_decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} does not exist")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement, count in EDITS:
        found = len(pattern.findall(text))
        if found != count:
            fail(f"the kit's antenna deck has {found} matches of {pattern.pattern!r}, {count} expected")
        text = pattern.sub(replacement, text)
    if len(SCRIPT_DIR.findall(text)) != 1:
        fail("the kit's antenna deck has no single script_dir line")
    text = SCRIPT_DIR.sub(f"  script_dir = '{kit_decks}'", text)
    with open(path, "w") as handle:
        handle.write(text)


# Ant.b's category for each metal, with the deck's property that holds its cumulative ratio
CUMULATIVE = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}
# each metal's own share of the ratio, to name the metal that carries most of it
OWN_SHARE = {"m1_ratio": "Metal1", "m2_ratio": "Metal2", "m3_ratio": "Metal3", "m4_ratio": "Metal4",
             "m5_ratio": "Metal5", "tm1_ratio": "TopMetal1", "tm2_ratio": "TopMetal2"}
KIT_LIMIT = 200.0
# the ratio that sign-off's notes on the kit let stand in this stricter reading (signoff help closing, ihp-sg13g2)
STRICT_BAR = 220.0
LIMIT_TEXT = re.compile(r"without protection diode\) = ([0-9.]+)\.$")
VALUE = re.compile(r"^\[#(\w+)\] float: ([-+0-9.eE]+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def read_report(report):
    """The report's categories (name to description) and markers (category, cell, polygon, properties)."""
    try:
        tree = ElementTree.parse(report)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the report {report} cannot be read: {error}")
    root = tree.getroot()
    if root.find("items") is None or root.find("categories") is None:
        fail(f"the report {report} has no items or categories section")
    categories = {}
    for category in root.find("categories"):
        categories[category.findtext("name", default="").strip().strip("'")] = category.findtext("description", "")
    items = []
    for item in root.find("items"):
        category = item.findtext("category", default="").strip().strip("'")
        cell = item.findtext("cell", default="").strip()
        polygon = None
        values = {}
        for value in item.find("values") if item.find("values") is not None else []:
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            fail(f"a marker value in {report} cannot be read: {text!r}")
        items.append((category, cell, polygon, values))
    return categories, items


def centre(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.split(";")]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def judge(report, top):
    """Counts by category, the gates listed over the kit's ratio within the strict bar, and the reasons to fail."""
    categories, items = read_report(report)
    failures = []
    counts = {}
    gates = {}
    for category, cell, polygon, values in items:
        counts[category] = counts.get(category, 0) + 1
        if category not in CUMULATIVE:
            failures.append(f"{category} in {cell} at {polygon}: the kit's rule, with no allowance")
            continue
        match = LIMIT_TEXT.search(categories.get(category, "").strip())
        if not match:
            fail(f"the kit's limit for {category} cannot be read from {report}")
        if float(match.group(1)) != KIT_LIMIT:
            fail(f"the kit's limit for {category} is {match.group(1)}, not {KIT_LIMIT:g}: the strict bar needs review")
        prop = CUMULATIVE[category]
        if prop not in values or polygon is None:
            fail(f"a {category} marker in {report} carries no {prop} or no polygon")
        ratio = values[prop]
        if ratio > STRICT_BAR:
            failures.append(f"{category} in {cell} at {polygon}: ratio {ratio:.2f} over {STRICT_BAR:g}")
        # A gate is marked once on each metal from the first that breaks the limit, and its ratio only grows on
        # the way up: keep the first metal marked and the highest ratio.
        key = (cell, polygon)
        metal = category.split("_", 1)[1]
        shares = {OWN_SHARE[name]: values.get(name, 0.0) for name in OWN_SHARE}
        most = max(shares.items(), key=lambda share: share[1])
        if key in gates:
            first, highest, _ = gates[key]
            order = list(CUMULATIVE)
            if order.index("Ant.b_" + first) < order.index(category):
                metal = first
            ratio = max(ratio, highest)
        gates[key] = (metal, ratio, most)
    # The gate areas of one net carry the same ratios: they are listed together, as one gate of the net.
    nets = {}
    for (cell, polygon), (metal, ratio, most) in gates.items():
        nets.setdefault((cell, round(ratio, 6), metal, most), []).append(centre(polygon))
    listed = []
    for (cell, ratio, metal, (most, share)), places in sorted(nets.items(), key=lambda net: -net[0][1]):
        at = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in sorted(places))
        listed.append((ratio, f"{cell}: ratio {ratio:.2f} from {metal} up ({most} alone {share:.2f}), "
                              f"{len(places)} gate areas at {at}"))
    return counts, listed, failures


def over_kit(listed):
    """The count of gates over the kit's ratio and the highest ratio, as the summary gives them."""
    if not listed:
        return f"no gate over the kit's ratio of {KIT_LIMIT:g}"
    gates = f"{len(listed)} gate" + ("s" if len(listed) > 1 else "")
    return f"{gates} over the kit's ratio of {KIT_LIMIT:g}, the highest at {listed[0][0]:.2f}"


def self_test_gds(path, top, diode, length):
    """A gate of 0.13 by 1 um whose poly is joined by a contact to a Metal1 wire 0.5 um wide that ends at x = length,
    with or without an n+ diode of 1 um2 contacted on the same wire."""
    import klayout.db as db  # imported here so that the normal run needs only the klayout binary

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(layer, 0)).insert(db.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000)))

    box(1, 0.0, 0.0, 1.0, 1.0)        # Activ
    box(5, 0.435, -0.5, 0.565, 2.0)   # GatPoly across it, 0.13 um long
    box(5, 0.3, 1.5, 0.7, 2.0)        # poly landing pad off the active area
    box(6, 0.42, 1.67, 0.58, 1.83)    # Cont on the pad
    box(8, 0.3, 1.55, 0.7, 1.95)      # Metal1 over the contact
    box(8, 0.3, 1.55, length, 2.05)   # and the wire: (length - 0.3) * 0.5 um2 against 0.13 um2 of gate
    if diode:
        box(1, 10.0, 1.3, 11.0, 2.3)      # Activ without poly or pSD: an n+ region
        box(6, 10.42, 1.72, 10.58, 1.88)  # its contact under the wire
    layout.write(path)


# self-test cases: name, wire end, diode, and whether the check must fail, list a gate, or find nothing
SELF_TESTS = [
    ("bare", 200.0, False, "fail"),    # ratio about 768
    ("listed", 54.9, False, "listed"),  # ratio about 210
    ("diode", 200.0, True, "clean"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", help="the GDS to check")
    parser.add_argument("--top", default="verifier", help="its top cell")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/antenna"))
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="check a drawn gate on a long wire, which must fail")
    arguments = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit_decks = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    # KLayout resolves relative paths from the deck's folder, so every path is made absolute.
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    deck = os.path.join(arguments.work, "strict_antenna.drc")
    strict_deck(kit_decks, deck)

    if arguments.self_test:
        for name, length, diode, expected in SELF_TESTS:
            top = "antenna_self_test_" + name
            gds = os.path.join(arguments.work, top + ".gds")
            self_test_gds(gds, top, diode, length)
            counts, listed, failures = run_check(arguments, gds, top)
            within = [line for ratio, line in listed if ratio <= STRICT_BAR]
            found = "fail" if failures else "listed" if within else "clean" if not counts else "unlisted markers"
            if found != expected:
                fail(f"self-test {name}: the check gave {found} ({sum(counts.values())} markers, "
                     f"{len(listed)} gates listed, {len(failures)} failures), {expected} expected")
            print(f"antenna: self-test {name}: {found} as expected, {sum(counts.values())} markers"
                  + (f"; {listed[0][1]}" if listed else ""))
        print("antenna: PASS: self-test")
        return

    gds = arguments.gds
    if not gds or not os.path.isfile(gds):
        fail(f"the GDS {gds} does not exist")
    counts, listed, failures = run_check(arguments, os.path.abspath(gds), arguments.top)
    for ratio, line in listed:
        bar = f"within the strict reading's {STRICT_BAR:g}" if ratio <= STRICT_BAR else f"over {STRICT_BAR:g}"
        print(f"antenna: over the kit's ratio of {KIT_LIMIT:g}, {bar}: {line}")
    if failures:
        for line in failures:
            print(f"antenna: {line}")
        fail(f"{over_kit(listed)}, and {len(failures)} markers beyond what may stand in {gds} "
             f"(report in {arguments.work})")
    if listed:
        print(f"antenna: PASS: {over_kit(listed)}, none over {STRICT_BAR:g} (listed above) and no other marker in "
              f"the strict reading of {gds}")
    else:
        print(f"antenna: PASS: no marker in {gds}, so {over_kit(listed)}")


def run_check(arguments, gds, top):
    deck = os.path.join(arguments.work, "strict_antenna.drc")
    report = os.path.join(arguments.work, f"{top}.lyrdb")
    log = os.path.join(arguments.work, f"{top}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}",
               "-rd", f"threads={arguments.threads}"]
    print("antenna: " + " ".join(command))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("klayout is not on the PATH")
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not end within {arguments.timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"KLayout ended with exit status {result.returncode} (log {log})")
    counts, listed, failures = judge(report, top)
    for category in sorted(counts):
        print(f"antenna: {top}: {category}: {counts[category]} markers")
    return counts, listed, failures


if __name__ == "__main__":
    main()
