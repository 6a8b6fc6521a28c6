#!/usr/bin/env python3
"""Simulation models of standard cells, from their Liberty functions"""

import argparse
import gzip
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path, wanted):
    """Return {cell: {"pins": {pin: direction}, "functions": {pin: expr}, "ff": ...}}"""
    cells = {}
    stack = []
    cell = None
    pin = None
    group_pattern = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open_text(path) as stream:
        for line in stream:
            group = group_pattern.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "functions": {}, "ff": None, "other": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    pin = name
                elif cell is not None and kind == "ff" and len(stack) == 3:
                    state, inverse = [part.strip() for part in name.split(",")]
                    cell["ff"] = {"state": state, "inverse": inverse}
                elif cell is not None and kind in ("latch", "statetable") and len(stack) == 3:
                    cell["other"] = kind
                line = line[group.end():]
            else:
                attribute = attribute_pattern.match(line)
                if attribute and cell is not None and len(stack) == 3:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if stack[-1] == "pin" and key == "direction":
                        cell["pins"][pin] = value
                    elif stack[-1] == "pin" and key == "function":
                        cell["functions"][pin] = value
                    elif stack[-1] == "ff" and key in ("clocked_on", "next_state"):
                        cell["ff"][key] = value
            for character in line:
                if character == "{" and not group:
                    stack.append("")
                elif character == "}":
                    stack.pop()
                    if len(stack) < 2:
                        cell = None
    return cells


def verilog_expression(function):
    """Liberty's !, *, + and ^ become Verilog's ~, &, | and ^"""
    if re.search(r"[^\w\s()!*+^]", function):
        raise ValueError(f"operator not handled in '{function}'")
    text = re.sub(r"\s+", " ", function.replace("!", "~").replace("*", "&").replace("+", "|"))
    return text.strip()


def write_model(name, cell, out):
    pins = cell["pins"]
    if cell["other"]:
        raise ValueError(f"{name} holds a {cell['other']}, which needs a model of its own")
    inputs = sorted(pin for pin, direction in pins.items() if direction == "input")
    outputs = sorted(pin for pin, direction in pins.items() if direction == "output")
    out.write(f"module {name} ({', '.join(inputs + outputs)});\n")
    for pin in inputs:
        out.write(f"  input {pin};\n")
    for pin in outputs:
        out.write(f"  output {pin};\n")
    flop = cell["ff"]
    if flop:
        out.write(f"  reg {flop['state']};\n")
        out.write(f"  wire {flop['inverse']} = ~{flop['state']};\n")
        out.write(f"  always @(posedge {flop['clocked_on']})\n")
        out.write(f"    {flop['state']} <= {verilog_expression(flop['next_state'])};\n")
    for pin in outputs:
        if pin not in cell["functions"]:
            raise ValueError(f"{name} output {pin} has no function")
        out.write(f"  assign {pin} = {verilog_expression(cell['functions'][pin])};\n")
    out.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, first match wins")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells are modelled")
    parser.add_argument("--have", nargs="*", default=[], help="Verilog files whose modules need no model")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Collect the masters that the netlists use and the modules already written
    instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    module_pattern = re.compile(r"^\s*module\s+(\w+)")
    used = set()
    defined = set()
    for path in args.netlist + args.have:
        with open(path) as stream:
            for line in stream:
                module = module_pattern.match(line)
                if module:
                    defined.add(module.group(1))
                    continue
                instance = instance_pattern.match(line)
                if instance and path in args.netlist and instance.group(1) not in KEYWORDS:
                    used.add(instance.group(1))
    wanted = used - defined
    print(f"scan_cells: {len(used)} masters used, {len(wanted)} to model")

    # Read the functions, first file first
    cells = {}
    for path in args.lib:
        for name, cell in read_cells(path, wanted - set(cells)).items():
            cells[name] = cell
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"scan_cells: no Liberty cell for {', '.join(missing)}")

    # Write one module a master
    with open(args.output, "w") as out:
        out.write("// Cell models written from Liberty functions\n\n")
        for name in sorted(cells):
            try:
                write_model(name, cells[name], out)
            except ValueError as error:
                sys.exit(f"scan_cells: {error}")
    print(f"scan_cells: wrote {len(cells)} models to {args.output}")


if __name__ == "__main__":
    main()
