# Wiring of every net of the changed partition against release 1.2's (openroad -python)
#
#   meco1_compare.py BEFORE.odb AFTER.odb WIRING.json
#
# Every net that the change did not route must keep its wiring, its pins and its special wiring exactly, and so must
# every clock net.

import importlib.util
import json
import os
import sys

import odb

spec = importlib.util.spec_from_file_location("meco1", os.path.join(os.path.dirname(os.path.abspath(__file__)), "meco1.py"))
meco1 = importlib.util.module_from_spec(spec)
spec.loader.exec_module(meco1)


def finish(passed, message):
    print(f"meco1-compare: {'PASS' if passed else 'FAIL'}: {message}")
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def nets(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    found = {}
    for net in db.getChip().getBlock().getNets():
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(bterm.getName() for bterm in net.getBTerms())
        wiring = meco1.decode(net) if net.getWire() is not None else []
        special = sorted((box.getTechLayer().getName() if box.getTechLayer() else "", box.xMin(), box.yMin(), box.xMax(),
                          box.yMax(), box.getTechVia().getName() if box.isVia() and box.getTechVia() else "")
                         for swire in net.getSWires() for box in swire.getWires())
        found[net.getName()] = (net.getSigType(), pins, wiring, special)
    return found


try:
    before_path, after_path, wiring_path = sys.argv[1:4]
    with open(wiring_path) as source:
        routed = set(json.load(source)["nets"])
    before = nets(before_path)
    after = nets(after_path)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    clocks = sorted(name for name in before if before[name][0] == "CLOCK")
    print(f"meco1-compare: {len(before)} nets before, {len(after)} after; {len(clocks)} clock nets")
    print(f"meco1-compare: added {added}")
    print(f"meco1-compare: changed {changed}")
    problems = []
    if removed:
        problems.append(f"nets removed: {removed}")
    if (set(added) | set(changed)) - routed:
        problems.append(f"nets changed but not routed by the change: {sorted((set(added) | set(changed)) - routed)}")
    same = sorted(routed - set(added) - set(changed))
    print(f"meco1-compare: routed again to their old wiring: {same}")
    if set(changed) & set(clocks):
        problems.append(f"clock nets changed: {sorted(set(changed) & set(clocks))}")
    if problems:
        finish(False, "; ".join(problems))
    finish(True, f"{len(before) - len(changed)} nets, {len(clocks)} clock nets among them, keep their pins and wiring; "
                 f"{len(changed)} changed and {len(added)} added nets, all among the {len(routed)} routed")
except Exception as error:
    import traceback
    traceback.print_exc()
    finish(False, f"{type(error).__name__}: {error}")
