"""Turns a miter of two nearly equal designs into one design with shared registers.

Every register of the gate copy whose name has a twin in the gold copy, and
that is not named in the slice, is dropped; its readers take the gold
register instead. What made it safe to drop becomes a proof obligation: the
two next-state values must agree in every reachable state, and the miter's
output is raised when one of them does not.
"""
import json
import re
import sys


def register_names(bit_names, bit, prefix):
    return sorted(name[len(prefix):] for name in bit_names.get(bit, []) if name.startswith(prefix))


def main():
    source, target = sys.argv[1], sys.argv[2]
    slice_names = set(sys.argv[3:])
    design = json.load(open(source))
    module = design["modules"]["miter"]
    cells = module["cells"]
    nets = {name: net for name, net in module["netnames"].items() if not name.startswith("$")}

    # REGISTERS OF EACH COPY
    # A register bit may carry several names (a port inside, a wire outside);
    # the first in order pairs the copies, and any of them may name the slice.
    bit_names = {}
    for name, net in nets.items():
        for index, bit in enumerate(net["bits"]):
            bit_names.setdefault(bit, []).append("%s[%d]" % (name, index))
    registers = {"gold.": {}, "gate.": {}}
    in_slice = {}
    for name, cell in cells.items():
        if cell["type"] != "$_DFF_P_":
            continue
        bit = cell["connections"]["Q"][0]
        for prefix in registers:
            names = register_names(bit_names, bit, prefix)
            if names:
                registers[prefix][names[0]] = name
                in_slice[name] = any(re.sub(r"\[\d+\]$", "", n) in slice_names for n in names)
                break

    # SHARING
    replace = {}
    obligations = []
    used = [b for c in cells.values() for bits in c["connections"].values() for b in bits]
    used += [b for net in module["netnames"].values() for b in net["bits"]]
    next_bit = 1 + max(b for b in used if isinstance(b, int))
    kept = 0
    for key, gate_name in registers["gate."].items():
        gold_name = registers["gold."].get(key)
        if gold_name is None or in_slice[gate_name]:
            kept += 1
            continue
        gold = cells[gold_name]["connections"]
        gate = cells.pop(gate_name)["connections"]
        replace[gate["Q"][0]] = gold["Q"][0]
        cells["obligation_%d" % next_bit] = {
            "hide_name": 1, "type": "$_XOR_", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gold["D"], "B": gate["D"], "Y": [next_bit]}}
        obligations.append(next_bit)
        next_bit += 1

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [replace.get(b, b) for b in bits]
    for net in module["netnames"].values():
        net["bits"] = [replace.get(b, b) for b in net["bits"]]

    # OUTPUT
    trigger = module["ports"]["trigger"]["bits"][0]
    cells["obligations_any"] = {
        "hide_name": 1, "type": "$reduce_or", "attributes": {},
        "parameters": {"A_SIGNED": 0, "A_WIDTH": len(obligations), "Y_WIDTH": 1},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": obligations, "Y": [next_bit]}}
    cells["trigger_any"] = {
        "hide_name": 1, "type": "$_OR_", "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [trigger], "B": [next_bit], "Y": [next_bit + 1]}}
    module["ports"]["trigger"]["bits"] = [next_bit + 1]
    module["netnames"]["trigger"]["bits"] = [next_bit + 1]
    module["netnames"]["outputs_differ"] = {"hide_name": 0, "bits": [trigger], "attributes": {}}
    json.dump(design, open(target, "w"))
    print("shared %d registers, kept %d of the gate copy" % (len(obligations), kept))


main()
