# Metal-only change of the rewrite rule on release 1.2's final partition (openroad -python)
#
#   meco1.py route  DEF WIRING REPORTS   route the changed nets in a scratch session from the DEF
#   meco1.py splice ODB WIRING OUTPUT    make the same edits on the database and give those nets that wiring
#
# The rewrite net of the verdict former gains count0 == 3 and count1 == 3 through three spare gates of the cluster
# beside it: the a21oi gives not(count0 == 3 or rewrite), one nand2 gives not(count1 == 3), and the other nand2 joins
# them into the new rewrite, which takes over every load of the old one. Only the nets whose pins change are routed.

import json
import os
import re
import sys

import odb

CLUSTER = "r2c8"
A21OI = f"spare_{CLUSTER}_a21oi0"
NAND_OUT = f"spare_{CLUSTER}_nand20"
NAND_COUNT1 = f"spare_{CLUSTER}_nand21"
DIODES = [f"spare_{CLUSTER}_diode0", f"spare_{CLUSTER}_diode1"]

# The old rewrite net, its driver and its loads in release 1.2's database. Every load lies on the graded entry's
# path into the held register and the skid buffer, ahead of the entry select, so the held and lost legs keep their
# function.
REWRITE_NET = "net14092"
REWRITE_DRIVER = ("place14096", "X")
REWRITE_LOADS = {("_5412_", "A"), ("_4622_", "A2"), ("_4616_", "A")}
COUNT_REGISTERS = {
    "count0[0]": r"u_decoder.u_chien0/count\[0\]$_DFFE_PN0P_",
    "count0[1]": r"u_decoder.u_chien0/count\[1\]$_DFFE_PN0P_",
    "count1[0]": r"u_decoder.u_chien1/count\[0\]$_DFFE_PN0P_",
    "count1[1]": r"u_decoder.u_chien1/count\[1\]$_DFFE_PN0P_",
}
NEW_NETS = ("meco1_rewrite", "meco1_count0_full_or_rewrite_n", "meco1_count1_full_n")
ANTENNA_LIMIT = 200.0
ANTENNA_BAR = ANTENNA_LIMIT * 0.95
BUFFER = re.compile(r"^sg13g2_buf_")


def fail(message):
    print(f"meco1: FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


def instance(block, name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    return inst


def pin(block, name, terminal):
    iterm = instance(block, name).findITerm(terminal)
    if iterm is None:
        fail(f"no pin {name}/{terminal}")
    return iterm


def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def nearest_branch(block, register, target):
    """Of a register's output net and the nets behind buffers on it, the one whose nearest load lies closest to target."""
    best = None
    queue = [pin(block, register, "Q").getNet()]
    while queue:
        net = queue.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            x, y = centre(iterm)
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, net)
            master = iterm.getInst().getMaster().getName()
            if BUFFER.match(master):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
    return best[1], best[0] / block.getDbUnitsPerMicron()


def connect(iterm, net, changed):
    # Spare cells and their tie nets are dont_touch in the flow's database, and ODB refuses to rewire them until that is
    # lifted, so it is lifted around the edit and put back.
    inst = iterm.getInst()
    old = iterm.getNet()
    kept = [(item, item.isDoNotTouch()) for item in (inst, old, net) if item is not None]
    for item, _ in kept:
        item.setDoNotTouch(False)
    if old is not None:
        changed[old.getName()] = old
        iterm.disconnect()
    iterm.connect(net)
    for item, state in kept:
        item.setDoNotTouch(state)
    changed[net.getName()] = net


def edit(block):
    """The netlist change; returns the changed nets by name and a record of what was wired."""
    rewrite = block.findNet(REWRITE_NET)
    if rewrite is None:
        fail(f"no net {REWRITE_NET}")
    source = driver(rewrite)
    if source is None or (source.getInst().getName(), source.getMTerm().getName()) != REWRITE_DRIVER:
        fail(f"{REWRITE_NET} is not driven by {'/'.join(REWRITE_DRIVER)}")
    loads = {(i.getInst().getName(), i.getMTerm().getName()) for i in rewrite.getITerms() if not i.isOutputSignal()}
    if loads != REWRITE_LOADS:
        fail(f"{REWRITE_NET} drives {sorted(loads)}, not {sorted(REWRITE_LOADS)}")

    for name in (A21OI, NAND_OUT, NAND_COUNT1):
        inst = instance(block, name)
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and (iterm.getNet() is None or not iterm.getNet().getName().startswith(f"spare_{CLUSTER}_lo")):
                fail(f"{name}/{iterm.getMTerm().getName()} is not on its cluster's tie net")
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                fail(f"{name}/{iterm.getMTerm().getName()} is already connected")
    for name in NEW_NETS:
        if block.findNet(name) is not None:
            fail(f"net {name} exists already")

    changed = {}
    taps = {}
    for count, register in COUNT_REGISTERS.items():
        gate, terminal = {"count0[1]": (A21OI, "A1"), "count0[0]": (A21OI, "A2"),
                          "count1[1]": (NAND_COUNT1, "A"), "count1[0]": (NAND_COUNT1, "B")}[count]
        target = pin(block, gate, terminal)
        net, distance = nearest_branch(block, register, centre(target))
        taps[count] = (net.getName(), round(distance, 2))
        connect(target, net, changed)
    connect(pin(block, A21OI, "B1"), rewrite, changed)

    low = odb.dbNet_create(block, "meco1_count0_full_or_rewrite_n")
    count1_low = odb.dbNet_create(block, "meco1_count1_full_n")
    new_rewrite = odb.dbNet_create(block, "meco1_rewrite")
    connect(pin(block, A21OI, "Y"), low, changed)
    connect(pin(block, NAND_COUNT1, "Y"), count1_low, changed)
    connect(pin(block, NAND_OUT, "A"), low, changed)
    connect(pin(block, NAND_OUT, "B"), count1_low, changed)
    connect(pin(block, NAND_OUT, "Y"), new_rewrite, changed)
    for name, terminal in sorted(REWRITE_LOADS):
        connect(pin(block, name, terminal), new_rewrite, changed)
    return changed, taps


def placement(block):
    return {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getMaster().getName(), inst.getPlacementStatus())
            for inst in block.getInsts()}


# opcodes of a wire's data (OpenDB's dbWireOpCodes, the low five bits)
RECT_OPCODE = 14
OPERAND_OPCODE = 11


# wiring as a list of the decoder's steps, by names, so that another database can encode it again
def decode(net):
    wire = net.getWire()
    if wire is None:
        fail(f"{net.getName()} has no wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == odb.dbWireDecoder.JUNCTION:
            steps.append(["junction", decoder.getJunctionValue(), decoder.getWireType(), decoder.getLayer().getName()])
        elif opcode == odb.dbWireDecoder.SHORT:
            steps.append(["short", decoder.getJunctionValue(), decoder.getWireType(), decoder.getLayer().getName()])
        elif opcode == odb.dbWireDecoder.VWIRE:
            steps.append(["vwire", decoder.getJunctionValue(), decoder.getWireType(), decoder.getLayer().getName()])
        elif opcode == odb.dbWireDecoder.POINT:
            last = decoder.getPoint()
            steps.append(["point", decoder.getJunctionId(), *last])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
            last = point[:2]
            steps.append(["point_ext", decoder.getJunctionId(), *point])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(["tech_via", decoder.getJunctionId(), decoder.getTechVia().getName()])
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(["via", decoder.getJunctionId(), decoder.getVia().getName()])
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder returns a patch only by reference, and dbWire.getShape gives an empty box for it, so the
            # patch's four offsets from the last point are read from the wire's data: the RECT opcode with the first
            # and three operands after it. A patch without area fails, since the splice would then drop the metal
            # that the router added for minimum area.
            junction = decoder.getJunctionId()
            codes = [wire.getOpcode(junction + k) & 0x1F for k in range(4)]
            if codes != [RECT_OPCODE, OPERAND_OPCODE, OPERAND_OPCODE, OPERAND_OPCODE]:
                fail(f"{net.getName()}: patch at {junction} has opcodes {codes}")
            box = [wire.getData(junction + k) for k in range(4)]
            if box[0] >= box[2] or box[1] >= box[3]:
                fail(f"{net.getName()}: patch at {junction} has no area: {box}")
            steps.append(["rect", junction, *box])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(["iterm", iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif opcode == odb.dbWireDecoder.BTERM:
            steps.append(["bterm", decoder.getBTerm().getName()])
        elif opcode == odb.dbWireDecoder.RULE:
            if not steps or steps[-1][0] not in ("path", "junction", "short"):
                fail(f"{net.getName()}: a rule that follows no path")
            steps[-1].append(decoder.getRule().getNonDefaultRule().getName())
        else:
            fail(f"{net.getName()}: unknown wire opcode {opcode}")
    return steps


def encode(block, net, steps):
    tech = block.getDb().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    def layer(name):
        found = tech.findLayer(name)
        if found is None:
            fail(f"no layer {name}")
        return found

    def rule(name, layer_name):
        found = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
        if found is None or found.getLayerRule(layer(layer_name)) is None:
            fail(f"no non-default rule {name} on {layer_name}")
        return found.getLayerRule(layer(layer_name))

    for step in steps:
        kind = step[0]
        if kind == "path":
            if len(step) > 3:
                encoder.newPath(layer(step[1]), step[2], rule(step[3], step[1]))
            else:
                encoder.newPath(layer(step[1]), step[2])
        elif kind in ("junction", "short", "vwire"):
            if step[1] not in junctions:
                fail(f"{net.getName()}: junction {step[1]} before its point")
            call = {"junction": encoder.newPath, "short": encoder.newPathShort, "vwire": encoder.newPathVirtualWire}[kind]
            if len(step) > 4:
                call(junctions[step[1]], step[2], rule(step[4], step[3]))
            else:
                call(junctions[step[1]], step[2])
        elif kind == "point":
            junctions[step[1]] = encoder.addPoint(step[2], step[3])
        elif kind == "point_ext":
            junctions[step[1]] = encoder.addPoint(step[2], step[3], step[4])
        elif kind == "tech_via":
            via = tech.findVia(step[2])
            if via is None:
                fail(f"no technology via {step[2]}")
            junctions[step[1]] = encoder.addTechVia(via)
        elif kind == "via":
            via = block.findVia(step[2])
            if via is None:
                fail(f"no via {step[2]} in the database")
            junctions[step[1]] = encoder.addVia(via)
        elif kind == "rect":
            if step[2] >= step[4] or step[3] >= step[5]:
                fail(f"{net.getName()}: patch at {step[1]} has no area: {step[2:6]}")
            junctions[step[1]] = encoder.addRect(*step[2:6])
        elif kind == "iterm":
            iterm = pin(block, step[1], step[2])
            if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                fail(f"{step[1]}/{step[2]} is not on {net.getName()}")
            encoder.addITerm(iterm)
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(step[1]))
    encoder.end()


# every other signal net held as special wiring, so that the router sees it and never moves it
def hold(block, changed):
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia()
                    if via is not None:
                        odb.dbSBox_create(special, via, *box.getViaXY(), "NONE")
                    else:
                        odb.dbSBox_create(special, box.getVia(), *box.getViaXY(), "NONE")
                else:
                    odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    return held


# worst cumulative ratio of each gate that check_antennas judges against the kit's limit, by net
def antenna_ratios(design, nets, reports, stage):
    ratios = {}
    for number, name in enumerate(sorted(nets), 1):
        report = os.path.join(reports, f"meco1_antennas_{stage}_{number}.log")
        if os.path.exists(report):
            os.remove(report)
        design.evalTclString(f"check_antennas -net {{{name}}} -verbose -report_file {report}")
        if not os.path.exists(report):
            fail(f"check_antennas wrote no report for {name}")
        gate = layer = None
        cumulative = 0.0
        with open(report) as lines:
            for line in lines:
                if match := re.match(r"^\s+Pin:\s+(\S+)", line):
                    gate = match.group(1)
                    ratios.setdefault(gate, [name, 0.0, "-"])
                elif match := re.match(r"^\s+Layer:\s+(\S+)", line):
                    layer = match.group(1)
                elif match := re.search(r"Cumulative area ratio:\s+([0-9.]+)", line):
                    cumulative = float(match.group(1))
                elif (match := re.search(r"Required ratio:\s+([0-9.]+) \(Cumulative area\)", line)) and gate:
                    required = float(match.group(1))
                    if layer.startswith("Metal") and 0 < required <= ANTENNA_LIMIT and cumulative > ratios[gate][1]:
                        ratios[gate][1:] = [cumulative, layer]
    for gate, (name, ratio, layer) in sorted(ratios.items()):
        print(f"meco1: antenna {stage}: {gate} on {name}: {ratio:.2f} ({layer})")
    return ratios


# A held net that the router cannot clear is released and routed with the changed nets, in a new session from the
# DEF, as long as the whole stays within the goal's 40 rerouted nets.
MAX_ROUTED = 40


def release_neighbours(reports, routed, released):
    with open(f"{reports}/meco1_drc.rpt") as lines:
        named = set(re.findall(r"net:(\S+)", lines.read()))
    held = sorted(named - set(routed) - {"VDD", "VSS"})
    if not held:
        return
    if len(routed) + len(held) > MAX_ROUTED:
        fail(f"violations against held nets {', '.join(held)}, and {len(routed)} nets are routed already")
    print(f"meco1: violations against held nets {', '.join(held)}; routing again with them released")
    sys.stdout.flush()
    os.environ["MECO1_RELEASED"] = " ".join(released + held)
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])


# Every net but the changed ones is special, so the global router's guides cover exactly those.
def route(design, nets, reports):
    for name in nets:
        net = design.getBlock().findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    report = f"{reports}/meco1_drc.rpt"
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString("global_route")
    design.evalTclString(f"detailed_route -output_drc {report} -verbose 1")
    if not os.path.exists(report):
        fail("detailed routing wrote no violation report")
    with open(report) as lines:
        drc = sum(1 for line in lines if line.startswith("violation type"))
    for name in nets:
        if design.getBlock().findNet(name).getWire() is None:
            fail(f"{name} has no wire after detailed routing")
    return drc


def route_stage(def_path, wiring_path, reports):
    from openroad import Design, Tech

    tech = Tech()
    for lef in os.environ["MECO1_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    before = placement(block)

    changed, taps = edit(block)
    for count, (net, distance) in taps.items():
        print(f"meco1: {count} taken from {net}, its nearest load {distance:.1f} um from the spare pin")
    released = [name for name in os.environ.get("MECO1_RELEASED", "").split() if name not in changed]
    for name in released:
        changed[name] = block.findNet(name)
        if changed[name] is None:
            fail(f"no net {name} to release")
    if released:
        print(f"meco1: released for routing beside the changed nets: {', '.join(released)}")
    held = hold(block, changed)
    print(f"meco1: {held} nets held as special wiring, {len(changed)} nets to route: {', '.join(sorted(changed))}")

    design.evalTclString(f"source {os.environ['MECO1_ROUTE_LAYERS_TCL']}")
    threads = int(os.environ.get("NUM_CORES", "4"))
    design.evalTclString(f"set_thread_count {threads}")
    drc = route(design, changed, reports)
    print(f"meco1: detailed route: {drc} violations")
    release_neighbours(reports, changed, released)

    # The cluster's diodes go to the nets whose gates the first route leaves over the bar, worst first, since a
    # metal-only change can add none.
    ratios = antenna_ratios(design, changed, reports, "first")
    needing = []
    for gate, (name, ratio, layer) in sorted(ratios.items(), key=lambda item: -item[1][1]):
        if ratio > ANTENNA_BAR and name not in needing:
            needing.append(name)
    if len(needing) > len(DIODES):
        fail(f"{len(needing)} nets over {ANTENNA_BAR:.0f} and {len(DIODES)} diodes: {', '.join(needing)}")
    used_diodes = []
    if needing:
        for name, diode in zip(needing, DIODES):
            connect(pin(block, diode, "A"), block.findNet(name), {})
            used_diodes.append((diode, name))
            print(f"meco1: {diode} joined to {name}")
        drc = route(design, changed, reports)
        print(f"meco1: detailed route with diodes: {drc} violations")
        release_neighbours(reports, changed, released)
    ratios = antenna_ratios(design, changed, reports, "final")
    over = [gate for gate, (name, ratio, layer) in ratios.items() if ratio > ANTENNA_BAR]
    if drc:
        fail(f"{drc} routing violations on the changed nets")
    if over:
        fail(f"gates over {ANTENNA_BAR:.0f} after the diodes: {', '.join(over)}")

    after = placement(block)
    if after != before:
        moved = [name for name in before if before[name] != after.get(name)]
        fail(f"instances differ from the DEF: {', '.join(moved[:10])}")

    wiring = {"nets": {name: decode(block.findNet(name)) for name in sorted(changed)},
              "diodes": used_diodes, "taps": taps, "released": released}
    with open(wiring_path, "w") as output:
        json.dump(wiring, output, indent=1)
    worst = max((ratio for name, ratio, layer in ratios.values()), default=0.0)
    print(f"meco1: routed {len(changed)} nets, worst gate ratio {worst:.2f}, diodes {len(used_diodes)}; wiring in {wiring_path}")


def splice_stage(odb_path, wiring_path, output_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    before = placement(block)
    with open(wiring_path) as source:
        wiring = json.load(source)

    changed, taps = edit(block)
    if {count: list(tap) for count, tap in taps.items()} != wiring["taps"]:
        fail(f"the database's taps {taps} differ from the routed session's {wiring['taps']}")
    for diode, name in wiring["diodes"]:
        connect(pin(block, diode, "A"), block.findNet(name), {})
    for name in wiring["released"]:
        changed[name] = block.findNet(name)
    if sorted(changed) != sorted(wiring["nets"]):
        fail(f"changed nets {sorted(changed)} differ from the routed session's {sorted(wiring['nets'])}")
    for name, steps in wiring["nets"].items():
        encode(block, block.findNet(name), steps)
        if decode(block.findNet(name)) != steps:
            fail(f"{name} did not encode back to its wiring")

    used = {A21OI, NAND_OUT, NAND_COUNT1} | {diode for diode, name in wiring["diodes"]}
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../eco/used_spares.csv")) as listing:
        listed = {line.split(",")[0] for line in listing if not line.startswith(("#", "instance,"))}
    if listed != used:
        fail(f"eco/used_spares.csv lists {sorted(listed)}, the change wires {sorted(used)}")

    if placement(block) != before:
        fail("instances differ from the source database")
    odb.write_db(db, output_path)
    print(f"meco1: {len(changed)} nets spliced into {output_path}")


if __name__ == "__main__":
    if len(sys.argv) != 5 or sys.argv[1] not in ("route", "splice"):
        fail("usage: meco1.py route DEF WIRING REPORTS | splice ODB WIRING OUTPUT")
    try:
        if sys.argv[1] == "route":
            route_stage(*sys.argv[2:])
        else:
            splice_stage(*sys.argv[2:])
    except Exception as error:
        import traceback
        traceback.print_exc()
        fail(f"{type(error).__name__}: {error}")
    sys.stdout.flush()
    os._exit(0)
