#!/usr/bin/env python3
"""Input cones of release 1.4's changed registers, from the patched top's synthesized netlist, as a JSON edit list.

usage: cones.py NETLIST OUTPUT.json

Every register of the AHB slave gets its D and RESET_B cones from the new netlist, and the register file's read data
registers their RESET_B. A cone ends at a register, a port, a macro pin or a tie cell; buffers are passed through.
eco/eco2/handshake_edits.tcl builds the list into release 1.3's routed top.
"""
import json
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
FULL_TARGETS = re.compile(r"^u_ahb_slave\.")
RESET_TARGETS = re.compile(r"^u_register_file\.read_data\[\d+\]$")
# release 1.3's register that the new access register reuses (the old data-phase flag)
REUSED = {"u_ahb_slave.access_write_q": "u_ahb_slave.data_phase_q"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).replace(" ", "")


def register_base(name):
    return name.split("$")[0]


def parse(path):
    text = open(path).read()
    module = text[text.index("module verifier("):]
    module = re.sub(r"\(\*.*?\*\)", "", module, flags=re.S)
    cells = {}
    for master, name, body in INSTANCE.findall(module):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[clean(name)] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or not master.startswith("sg13g2_"):
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
    return cells, drivers


def is_register(master):
    return master.startswith("sg13g2_") and ("df" in master or "dl" in master)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    cells, drivers = parse(sys.argv[1])
    registers = {register_base(name): name for name, (master, _) in cells.items() if is_register(master)}
    if not any(FULL_TARGETS.match(base) for base in registers):
        raise SystemExit("cones: FAIL: no register of u_ahb_slave in the netlist")

    gates = {}
    nets = {}

    def reference(net):
        if re.fullmatch(r"1'h1|1'b1", net):
            return {"const": 1}
        if re.fullmatch(r"1'h0|1'b0", net):
            return {"const": 0}
        if net not in drivers:
            if net.startswith("_") or net.startswith("u_"):
                raise SystemExit(f"cones: FAIL: net {net} has no driver")
            return {"port": net}
        name, pin = drivers[net]
        master, pins = cells[name]
        if master == "sg13g2_tiehi":
            return {"const": 1}
        if master == "sg13g2_tielo":
            return {"const": 0}
        if is_register(master):
            return {"reg": REVERSE.get(register_base(name), register_base(name)), "pin": pin}
        if not master.startswith("sg13g2_"):
            return {"inst": name, "pin": pin}
        if re.match(r"sg13g2_buf_\d+$", master):
            return reference(pins["A"])
        if net not in nets:
            nets[net] = f"eco2_net_{len(nets)}"
            gate_pins = {}
            gates[name] = {"name": f"eco2_cell_{len(gates)}", "master": master, "pins": gate_pins}
            for input_pin, input_net in pins.items():
                if input_pin in OUTPUT_PINS:
                    gate_pins[input_pin] = {"net": nets.setdefault(input_net, f"eco2_net_{len(nets)}")}
                else:
                    gate_pins[input_pin] = reference(input_net)
        return {"net": nets[net]}

    REVERSE = {new: old for new, old in REUSED.items()}
    edits = []
    for base, name in sorted(registers.items()):
        master, pins = cells[name]
        if FULL_TARGETS.match(base):
            replaced = ("D", "RESET_B")
        elif RESET_TARGETS.match(base):
            replaced = ("RESET_B",)
        else:
            continue
        edit = {"reg": REVERSE.get(base, base), "name": name, "master": master, "pins": {}}
        for pin in replaced:
            if pin not in pins:
                raise SystemExit(f"cones: FAIL: {name} has no pin {pin}")
            edit["pins"][pin] = reference(pins[pin])
        edits.append(edit)

    # gates whose output net was named before the gate itself was reached keep that name
    for gate in gates.values():
        for pin, ref in gate["pins"].items():
            if pin in OUTPUT_PINS and "net" in ref and ref["net"] not in nets.values():
                raise SystemExit(f"cones: FAIL: output net of {gate['name']} lost")
    used_outputs = {ref["net"] for gate in gates.values() for pin, ref in gate["pins"].items() if pin not in OUTPUT_PINS
                    and "net" in ref}
    used_outputs |= {ref["net"] for edit in edits for ref in edit["pins"].values() if "net" in ref}
    for gate in gates.values():
        for pin in [p for p in gate["pins"] if p in OUTPUT_PINS]:
            if gate["pins"][pin]["net"] not in used_outputs:
                del gate["pins"][pin]

    result = {"registers": edits, "gates": sorted(gates.values(), key=lambda gate: int(gate["name"].split("_")[-1]))}
    json.dump(result, open(sys.argv[2], "w"), indent=1)
    masters = {}
    for gate in gates.values():
        masters[gate["master"]] = masters.get(gate["master"], 0) + 1
    print(f"cones: {len(edits)} registers, {len(gates)} gates: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
