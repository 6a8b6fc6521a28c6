#!/usr/bin/env python3
# Register correspondence for the cluster pair
#
# Takes the flat cluster_pair netlist (JSON, clock gates already turned
# into enables) and lets the mutant copy read the RTL copy's register in
# place of its own, for every register bit except the ones named with
# --apart. For each such merged register it adds an assertion that the two
# copies compute the same next value from the shared state and the same
# inputs. With both copies starting in one state, these assertions are the
# induction step of "every merged register is equal in both copies", so a
# proof of them all (together with the lemmas that keep the apart bits in
# step) proves that the two copies never differ in a merged register. The
# cluster's outputs are all registers, so they are among the merged ones.
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="cluster_pair")
parser.add_argument("--apart", action="append", default=[],
                    help="REGEX or REGEX:LOW:HIGH, mutant register bits that keep their own state")
args = parser.parse_args()

design = json.load(open(args.source))
module = design["modules"][args.top]
cells = module["cells"]

apart_rules = []
for rule in args.apart:
    parts = rule.rsplit(":", 2)
    if len(parts) == 3 and parts[1].isdigit() and parts[2].isdigit():
        apart_rules.append((re.compile(parts[0]), int(parts[1]), int(parts[2])))
    else:
        apart_rules.append((re.compile(rule), 0, 1 << 30))

# Pair each mutant register with the RTL copy's register of the same name
def base_name(name):
    return name.replace("$driver$mutant.", "$driver$base.", 1).replace(".pick.u_slot.", ".u_slot.")


registers = {name: cell for name, cell in cells.items() if cell["type"] in ("$dff", "$dffe")}
pairs = []
for name, cell in registers.items():
    if not name.startswith("$driver$mutant."):
        continue
    partner = base_name(name)
    if partner not in registers:
        sys.exit(f"merge_registers: no RTL register for {name}")
    base = registers[partner]
    if base["type"] != cell["type"] or len(base["connections"]["Q"]) != len(cell["connections"]["Q"]):
        sys.exit(f"merge_registers: {name} and {partner} differ in type or width")
    pairs.append((name, partner))
unpaired = [n for n in registers if n.startswith("$driver$base.") and n not in {p for _, p in pairs}]
if unpaired or len(pairs) * 2 != len(registers):
    sys.exit(f"merge_registers: registers without a partner: {unpaired[:5]}")

# Pick the merged bits
replace = {}
merged_bits = {}
apart_count = 0
for name, partner in pairs:
    width = len(registers[name]["connections"]["Q"])
    keep = set()
    for pattern, low, high in apart_rules:
        if pattern.fullmatch(name):
            keep.update(range(low, min(high, width - 1) + 1))
    merged = [i for i in range(width) if i not in keep]
    apart_count += len(keep)
    merged_bits[name] = merged
    for i in merged:
        replace[registers[name]["connections"]["Q"][i]] = registers[partner]["connections"]["Q"][i]
for pattern, low, high in apart_rules:
    if not any(pattern.fullmatch(name) for name, _ in pairs):
        sys.exit(f"merge_registers: --apart {pattern.pattern} matches no register")

# Let every reader of a merged mutant bit read the RTL copy's bit
rewired = 0
for name, cell in cells.items():
    directions = cell.get("port_directions")
    if directions is None and cell["connections"]:
        sys.exit(f"merge_registers: {name} has no port directions")
    for port, bits in cell["connections"].items():
        if (directions or {}).get(port) != "input":
            continue
        for index, bit in enumerate(bits):
            if bit in replace:
                bits[index] = replace[bit]
                rewired += 1
for port_name, port in module["ports"].items():
    if any(bit in replace for bit in port["bits"]):
        sys.exit(f"merge_registers: port {port_name} reads a mutant register")

# Add the next-value assertions
next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                   for bit in bits if isinstance(bit, int))
next_bit = max(next_bit, 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)))


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


def binary(value):
    return format(value, "032b")


def next_value(cell, shared_q):
    if cell["type"] == "$dff":
        return cell["connections"]["D"]
    width = len(shared_q)
    out = new_bits(width)
    return out, {
        "hide_name": 1,
        "type": "$mux",
        "parameters": {"WIDTH": binary(width)},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": list(shared_q), "B": list(cell["connections"]["D"]),
                        "S": list(cell["connections"]["EN"]), "Y": out},
    }


obligations = 0
obligation_bits = 0
for name, partner in pairs:
    merged = merged_bits[name]
    if not merged:
        continue
    mutant = registers[name]
    base = registers[partner]
    shared_q = base["connections"]["Q"]
    sides = []
    for side, cell in (("base", base), ("mutant", mutant)):
        result = next_value(cell, shared_q)
        if isinstance(result, tuple):
            bits, mux = result
            cells[f"$merge$next${side}${name}"] = mux
        else:
            bits = result
        sides.append([bits[i] for i in merged])
    equal = new_bits(1)
    cells[f"$merge$equal${name}"] = {
        "hide_name": 1,
        "type": "$eq",
        "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(merged)),
                       "B_WIDTH": binary(len(merged)), "Y_WIDTH": binary(1)},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": sides[0], "B": sides[1], "Y": equal},
    }
    cells[f"$merge$assert${name}"] = {
        "hide_name": 1,
        "type": "$assert",
        "parameters": {},
        "attributes": {"src": f"merge_registers.py: next value of {partner[len('$driver$'):]}"},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": equal, "EN": ["1"]},
    }
    module["netnames"][f"merge_equal.{partner[len('$driver$base.'):]}"] = {"hide_name": 0, "bits": equal, "attributes": {}}
    obligations += 1
    obligation_bits += len(merged)

json.dump(design, open(args.target, "w"))
print(f"merge_registers: {len(pairs)} register pairs, {obligation_bits} bits merged under {obligations} "
      f"next-value assertions, {apart_count} bits kept apart, {rewired} reader bits rewired")
