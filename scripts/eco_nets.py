#!/usr/bin/env python3
"""Nets of the routed slice that the tie toggle's metal-only change joins"""

import argparse
import random
import re
import sys

from scan_cells import read_cells

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1

# Compare nodes of each lane: name, stage, lower input, upper input. An input
# is a candidate position, a node, or a register of the stage-2 result.
LANES = {
    "own": {
        "positions": 9,
        "nodes": [
            ("01", 2, 0, 1), ("23", 2, 2, 3), ("45", 2, 4, 5), ("67", 2, 6, 7),
            ("0123", 2, "01", "23"), ("4567", 2, "45", "67"),
            ("0_7", 3, "quad0", "quad1"), ("0_8", 3, "0_7", "single8"),
        ],
        "registers": {"quad0": "middle_quad0_key", "quad1": "middle_quad1_key",
                      "single8": "top_row_final.middle_single8_key"},
    },
    "border": {
        "positions": 6,
        "nodes": [
            ("01", 2, 0, 1), ("23", 2, 2, 3), ("45", 2, 4, 5), ("0123", 2, "01", "23"),
            ("0_5", 3, "quad0", "quad1"),
        ],
        "registers": {"quad0": "middle_quad0_key", "quad1": "middle_quad1_key"},
    },
}


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat netlist"""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    instances = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


def python_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


class Simulator:
    """Bit-parallel values of every net, from chosen register states"""

    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.registers = {}
        for name, (cell, pins) in instances.items():
            model = cells.get(cell)
            if model is None:
                continue
            for pin, net in pins.items():
                if model["pins"].get(pin) == "output":
                    self.drivers[net] = (name, pin)
            if model["ff"]:
                self.registers[name] = pins

    @staticmethod
    def stores_complement(cell):
        """Whether a flop's state variable holds the complement of D, as in ASAP7's scan flops"""
        next_state = cell["ff"]["next_state"]
        inputs = {pin: 1 if pin == "D" else 0 for pin in re.findall(r"[A-Za-z_]\w*", next_state)}
        return eval(python_expression(next_state), {}, inputs) & 1 == 0

    def run(self, states, forced, seed):
        """Values of all nets. states: {register: value}, forced: {net: value}; the rest is random."""
        generator = random.Random(seed)
        values = dict(forced)
        for name, pins in self.registers.items():
            cell = self.cells[self.instances[name][0]]
            state = states.get(name)
            if state is None:
                state = generator.getrandbits(PATTERNS)
            for pin, net in pins.items():
                function = cell["functions"].get(pin)
                if function is not None and net not in values:
                    inverted = (function == cell["ff"]["state"]) == self.stores_complement(cell)
                    values[net] = ~state & MASK if inverted else state
        sys.setrecursionlimit(200000)

        def value(net):
            if net in values:
                return values[net]
            driver = self.drivers.get(net)
            model = self.cells[self.instances[driver[0]][0]] if driver else None
            function = model["functions"].get(driver[1]) if model else None
            if function is None or model["ff"] or model["other"]:
                result = generator.getrandbits(PATTERNS)
            else:
                pins = self.instances[driver[0]][1]
                inputs = {pin: value(pins[pin]) if pin in pins else 0 for pin in re.findall(r"[A-Za-z_]\w*", function)}
                result = eval(python_expression(function), {}, inputs) & MASK
            values[net] = result
            return result

        for net in list(self.drivers):
            value(net)
        return values


def bits(flags):
    word = 0
    for index, flag in enumerate(flags):
        if flag:
            word |= 1 << index
    return word


def tied_keys(generator, count, width):
    """Keys that often tie or differ in one bit, so that every partial equality is exercised"""
    keys = [[0] * PATTERNS for _ in range(count)]
    for pattern in range(PATTERNS):
        base = generator.getrandbits(width)
        for index in range(count):
            draw = generator.random()
            key = base
            if draw < 0.35:
                key ^= 1 << generator.randrange(width)
            elif draw < 0.5:
                key = generator.getrandbits(width)
            keys[index][pattern] = key
    return keys


def register_states(prefix, keys, width):
    return {f"{prefix}[{bit}]$_DFF_P_": bits((key >> bit) & 1 for key in keys) for bit in range(width)}


def compare(lower, upper, toggle):
    """Equality and winner select of a node whose tie-break is the inverted toggle"""
    equal = [a == b for a, b in zip(lower, upper)]
    upper_wins = [b > a or (e and t) for a, b, e, t in zip(lower, upper, equal, toggle)]
    key = [b if w else a for a, b, w in zip(lower, upper, upper_wins)]
    return equal, upper_wins, key


def lane_terms(simulator, lane, setup, seed):
    """{term: word} and the simulated net values for one lane's stage 2 and stage 3"""
    generator = random.Random(seed)
    prefix = f"u_cluster.u_{lane}_lane"
    toggle = [generator.random() < 0.5 for _ in range(PATTERNS)]
    tie_break = {net: ~bits(toggle) & MASK for net in simulator.drivers if net.startswith(prefix) and net.endswith("tie_break")}
    terms = {}
    results = []
    for stage in (2, 3):
        states = {}
        keys = {}
        if stage == 2:
            positions = setup["positions"]
            amplitudes = tied_keys(generator, positions, 14)
            masks = [[generator.random() < 0.9 for _ in range(PATTERNS)] for _ in range(positions)]
            for position in range(positions):
                keys[position] = [(m << 14) | (a if m else 0) for a, m in zip(amplitudes[position], masks[position])]
                for bit in range(14):
                    states[f"{prefix}.select_amp[{14 * position + bit}]$_DFF_P_"] = bits(
                        (a >> bit) & 1 for a in amplitudes[position])
                states[f"{prefix}.select_mask[{position}]$_DFF_P_"] = bits(masks[position])
        else:
            drawn = tied_keys(generator, len(setup["registers"]), 15)
            for (name, register), key in zip(setup["registers"].items(), drawn):
                keys[name] = key
                states.update(register_states(f"{prefix}.{register}", key, 15))
        for name, node_stage, lower, upper in setup["nodes"]:
            if node_stage != stage:
                continue
            equal, upper_wins, keys[name] = compare(keys[lower], keys[upper], toggle)
            terms[f"{lane}.eq{name}"] = bits(equal)
            terms[f"{lane}.uw{name}"] = bits(upper_wins)
        results.append(simulator.run(states, tie_break, seed + stage))
    return terms, results


def fan_out(simulator, nets, depth):
    """Nets up to a depth of gates after the given nets"""
    loads = {}
    for name, (cell, pins) in simulator.instances.items():
        model = simulator.cells.get(cell)
        if model is None or model["ff"]:
            continue
        outputs = [net for pin, net in pins.items() if model["pins"].get(pin) == "output"]
        for pin, net in pins.items():
            if model["pins"].get(pin) == "input":
                loads.setdefault(net, []).extend(outputs)
    reached = set(nets)
    frontier = set(nets)
    for _ in range(depth):
        frontier = {out for net in frontier for out in loads.get(net, [])} - reached
        reached |= frontier
    return reached


def fan_in(simulator, nets, depth):
    cone = set()
    frontier = set(nets)
    for _ in range(depth):
        following = set()
        for net in frontier:
            if net in cone:
                continue
            cone.add(net)
            driver = simulator.drivers.get(net)
            if driver is None or simulator.cells[simulator.instances[driver[0]][0]]["ff"]:
                continue
            for pin, other in simulator.instances[driver[0]][1].items():
                if pin != driver[1]:
                    following.add(other)
        frontier = following
    return cone


def preference(simulator, net):
    """Nets of synthesis first, then repair buffers, then hold buffers"""
    driver = simulator.drivers.get(net)
    cell = simulator.instances[driver[0]][0] if driver else ""
    return (cell.startswith("HB"), not net.startswith("_"), net)


def find_terms(simulator, terms, values):
    """For each term, a net equal to it and one equal to its complement, where the netlist has them"""
    found = {}
    for term, word in terms.items():
        same = sorted((net for net, value in values.items() if value == word and net in simulator.drivers),
                      key=lambda net: preference(simulator, net))
        opposite = sorted((net for net, value in values.items() if value == ~word & MASK and net in simulator.drivers),
                          key=lambda net: preference(simulator, net))
        found[term] = (same[0] if same else "-", opposite[0] if opposite else "-")
    return found


def find_factors(simulator, word, values, near, limit=3):
    """A few literals (net, polarity) whose AND is the word, from the cone of the nets near it"""
    literals = []
    for net in fan_in(simulator, near, 8):
        value = values.get(net)
        if value is None or value in (0, MASK) or net not in simulator.drivers:
            continue
        if word & ~value & MASK == 0:
            literals.append((net, 1, value))
        if word & value == 0:
            literals.append((net, 0, ~value & MASK))
    literals.sort(key=lambda literal: preference(simulator, literal[0]))
    chosen = []
    current = MASK
    while current != word and len(chosen) < limit:
        best = min(literals, key=lambda literal: bin(current & literal[2]).count("1"), default=None)
        if best is None or current & best[2] == current:
            break
        chosen.append(best[:2])
        current &= best[2]
    return chosen if current == word else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed base netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--out", required=True, help="Tcl file of the nets for the change")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    print(f"eco nets: reading {options.netlist}")
    instances = read_netlist(options.netlist)
    wanted = {cell for cell, _ in instances.values()}
    cells = {}
    for path in options.lib:
        cells.update(read_cells(path, wanted))
    simulator = Simulator(instances, cells)
    print(f"eco nets: {len(instances)} instances, {len(simulator.registers)} registers, {len(cells)} cell types")

    failures = 0
    rows = []
    for lane, setup in LANES.items():
        terms, results = lane_terms(simulator, lane, setup, options.seed)
        check_terms, check_results = lane_terms(simulator, lane, setup, options.seed + 100)
        for stage, values, check_values in zip((2, 3), results, check_results):
            nodes = {node for node, node_stage, _, _ in setup["nodes"] if node_stage == stage}
            stage_terms = {term: word for term, word in terms.items() if term.split(".")[1][2:] in nodes}
            found = find_terms(simulator, stage_terms, values)
            for term, (same, opposite) in sorted(found.items()):
                factors = []
                if same == "-" and opposite == "-":
                    # Look among the gates behind the node's tie-break net and its select
                    node = term.split(".")[1][2:]
                    near = [net for net in simulator.drivers if net.startswith(f"u_cluster.u_{lane}_lane")
                            and net.endswith(f"u_node{node}.tie_break")]
                    near = list(fan_out(simulator, near, 3))
                    select = find_terms(simulator, {"select": terms[f"{lane}.uw{node}"]}, values)["select"]
                    near += [net for net in select if net != "-"]
                    factors = find_factors(simulator, stage_terms[term], values, near) or []
                    if not factors:
                        print(f"  FAIL no net or product of nets gives {term}")
                        failures += 1
                        continue

                # Hold every choice to a second, independent draw
                check = MASK
                for net, polarity in factors:
                    check &= check_values[net] if polarity else ~check_values[net] & MASK
                if not factors:
                    check = check_values[same] if same != "-" else ~check_values[opposite] & MASK
                if check != check_terms[term]:
                    print(f"  FAIL {term} differs on the second draw")
                    failures += 1
                rows.append((term, same, opposite, factors))
                shown = " & ".join(("" if polarity else "!") + net for net, polarity in factors)
                print(f"eco nets: {term:16} {same:10} !{opposite:10} {shown}")

    if failures:
        print(f"eco nets: FAIL, {failures} terms not found")
        return 1
    with open(options.out, "w") as out:
        out.write(f"# Nets of {options.netlist} for the tie toggle, written by scripts/eco_nets.py\n")
        out.write("# term {net equal to it, net equal to its complement, product of literals}\n")
        out.write("set eco_terms {\n")
        for term, same, opposite, factors in rows:
            product = " ".join("{%s %d}" % (net, polarity) for net, polarity in factors)
            out.write(f"  {term} {{{same} {opposite} {{{product}}}}}\n")
        out.write("}\n")
    print(f"eco nets: PASS, {len(rows)} terms written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
