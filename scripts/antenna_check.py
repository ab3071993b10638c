#!/usr/bin/env python3
"""Antenna check of a level's GDS with a stricter reading of the kit's antenna deck.

The kit's antenna deck counts a gate's net as protected once a diode or any source or drain joins it at any metal,
so a net whose driver joins only through a higher metal passes, although the lower metals charge the gate before that
metal exists. That is the case across a hardened partition's edge, where the flow's abstract carries no antenna
values and sign-off's own antenna check reads the routed database, not the GDS. This script derives a copy of the
kit's deck at run time (into the work folder; nothing of the kit is kept in the repository) in which, at each metal
and via, a net counts as protected only by a diode or source/drain already joined at that level, and every ratio is
judged against the kit's limit for unprotected gates (Ant.b and Ant.d). Any marker fails the check, as does a deck
that no longer matches the expected text, a KLayout error, a time-out or a report that cannot be read.

--self-test draws a gate on a long Metal1 wire, once without a diode, which must give markers, and once with an n+
diode on the wire, which must give none.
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


def markers(report):
    """Markers by rule name from a KLayout report database."""
    try:
        tree = ElementTree.parse(report)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the report {report} cannot be read: {error}")
    root = tree.getroot()
    if root.find("items") is None or root.find("categories") is None:
        fail(f"the report {report} has no items or categories section")
    counts = {}
    for item in root.find("items"):
        category = item.findtext("category", default="").strip().strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def self_test_gds(path, top, diode):
    """A gate of 0.13 by 1 um whose poly is joined by a contact to 200 um of Metal1, with or without an n+ diode of
    1 um2 contacted on the same wire."""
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
    box(8, 0.3, 1.55, 200.0, 2.05)    # and a long Metal1 wire: 100 um2 against 0.13 um2 of gate
    if diode:
        box(1, 10.0, 1.3, 11.0, 2.3)      # Activ without poly or pSD: an n+ region
        box(6, 10.42, 1.72, 10.58, 1.88)  # its contact under the wire
    layout.write(path)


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
        # The drawn gate must fail without a diode and pass with one.
        results = {}
        for diode in (False, True):
            top = "antenna_self_test_" + ("diode" if diode else "bare")
            gds = os.path.join(arguments.work, top + ".gds")
            self_test_gds(gds, top, diode)
            results[diode] = sum(run_check(arguments, gds, top).values())
        if results[False] == 0:
            fail("self-test: the gate on a long wire without a diode gave no marker")
        if results[True] != 0:
            fail(f"self-test: the gate with a diode gave {results[True]} markers")
        print(f"antenna: PASS: self-test, {results[False]} markers without the diode and none with it")
        return

    gds = arguments.gds
    if not gds or not os.path.isfile(gds):
        fail(f"the GDS {gds} does not exist")
    counts = run_check(arguments, os.path.abspath(gds), arguments.top)
    total = sum(counts.values())
    if total:
        fail(f"{total} antenna markers in {gds} (report in {arguments.work})")
    print(f"antenna: PASS: no marker in {gds}")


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
    counts = markers(report)
    for category in sorted(counts):
        print(f"antenna: {top}: {category}: {counts[category]} markers")
    return counts


if __name__ == "__main__":
    main()
