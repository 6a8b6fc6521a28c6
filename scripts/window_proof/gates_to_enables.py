#!/usr/bin/env python3
# Clock gates to register enables
#
# Reads a flat Yosys JSON netlist in which csc_clock_gate is a black box,
# and turns every register clocked by a gate output into a register with an
# enable on the gate's clock. This is what the gate's latch and AND do for
# a rising-edge register while scan_en is 0 (icg_check.sby proves it for the
# cell model). The script stops when a gate has scan_en other than 0, or a
# gate output drives anything but the clock pin of a rising-edge register.
import json
import sys

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(source))
module = design["modules"][top]
cells = module["cells"]

# Follow buffers back to their source bit
buffer_source = {}
for name, cell in cells.items():
    if cell["type"] == "$buf":
        for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
            buffer_source[y] = a


def origin(bit):
    while bit in buffer_source:
        bit = buffer_source[bit]
    return bit


# Collect the gates
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] != "csc_clock_gate":
        continue
    connections = cell["connections"]
    if connections["scan_en"] != ["0"]:
        sys.exit(f"gates_to_enables: {name} has scan_en {connections['scan_en']}, not 0")
    gates[connections["gated_clk"][0]] = (name, connections["clk"][0], connections["enable"][0])
    del cells[name]

# Every use of a gate output, through buffers
uses = {bit: [] for bit in gates}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "output":
            continue
        if cell["type"] == "$buf" and port == "A":
            continue
        for bit in bits:
            if isinstance(bit, int) and origin(bit) in gates:
                uses[origin(bit)].append((name, port))
for port_name, port in module["ports"].items():
    for bit in port["bits"]:
        if isinstance(bit, int) and origin(bit) in gates:
            sys.exit(f"gates_to_enables: gate output reaches port {port_name}")

# Move each gated register onto the free-running clock with the gate enable
clocks = set()
converted = 0
for bit, (gate, clock, enable) in gates.items():
    clocks.add(clock)
    if not uses[bit]:
        sys.exit(f"gates_to_enables: {gate} drives nothing")
    for name, port in uses[bit]:
        cell = cells[name]
        if port != "CLK" or cell["type"] != "$dff":
            sys.exit(f"gates_to_enables: {gate} drives {name} port {port} of type {cell['type']}")
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            sys.exit(f"gates_to_enables: {name} is clocked on the falling edge")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        cell.setdefault("port_directions", {})["EN"] = "input"
        converted += 1

# Check that the gates and the other registers share one clock
for name, cell in cells.items():
    if cell["type"] in ("$dff", "$dffe"):
        clocks.add(origin(cell["connections"]["CLK"][0]))
    elif "dlatch" in cell["type"] or cell["type"].startswith("$_DFF") or cell["type"] in ("$adff", "$sdff", "$aldff", "$dffsr"):
        sys.exit(f"gates_to_enables: unexpected storage cell {name} of type {cell['type']}")
if len(clocks) != 1:
    sys.exit(f"gates_to_enables: more than one clock: {sorted(map(str, clocks))}")

json.dump(design, open(target, "w"))
print(f"gates_to_enables: {len(gates)} clock gates, {converted} registers moved onto their enables, one clock")
