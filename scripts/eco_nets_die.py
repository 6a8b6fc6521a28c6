#!/usr/bin/env python3
"""Pins and nets of the routed die top that the respin's metal-only change reconnects"""

import argparse
import random
import re
import sys

from eco_nets import PATTERNS, MASK, Simulator, python_expression, read_netlist
from scan_cells import read_cells

CUT_CHECKS = 2
SEQUENCER_STATES = 4
RUNNING = 3


class PinSimulator:
    """Bit-parallel net values from a state for every register and port,
    with chosen gate pins held to a value"""

    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        for name, (cell, pins) in instances.items():
            model = cells.get(cell)
            if model is None:
                continue
            for pin, net in pins.items():
                direction = model["pins"].get(pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            if model["ff"]:
                self.registers[name] = pins
        sys.setrecursionlimit(200000)

    def register(self, prefix):
        """The register whose name, without synthesis's suffix, is the prefix"""
        found = [name for name in self.registers if name.split("$")[0] == prefix]
        if len(found) != 1:
            raise LookupError(f"{len(found)} registers named {prefix}")
        return found[0]

    def is_register(self, instance):
        return self.cells[self.instances[instance][0]]["ff"] is not None

    def output(self, instance):
        cell, pins = self.instances[instance]
        model = self.cells[cell]
        return [net for pin, net in pins.items() if model["pins"].get(pin) == "output"]

    def run(self, seed, states, ports=None, held=None):
        """Net values. states: {register: word of its state}, the rest drawn
        from the seed by name; ports: {net: word}; held: {(instance, pin): word}"""
        held = held or {}
        values = {}
        for name, pins in self.registers.items():
            cell = self.cells[self.instances[name][0]]
            state = states.get(name)
            if state is None:
                state = random.Random(f"{seed}:{name}").getrandbits(PATTERNS)
            for pin, net in pins.items():
                function = cell["functions"].get(pin)
                if function is not None:
                    inverted = (function == cell["ff"]["state"]) == Simulator.stores_complement(cell)
                    values[net] = ~state & MASK if inverted else state
        values.update(ports or {})

        def value(net):
            if net in values:
                return values[net]
            driver = self.drivers.get(net)
            model = self.cells[self.instances[driver[0]][0]] if driver else None
            function = model["functions"].get(driver[1]) if model else None
            if function is None or model["ff"] or model["other"]:
                result = random.Random(f"{seed}:{net}").getrandbits(PATTERNS)
            else:
                instance = driver[0]
                pins = self.instances[instance][1]
                inputs = {}
                for pin in re.findall(r"[A-Za-z_]\w*", function):
                    if (instance, pin) in held:
                        inputs[pin] = held[(instance, pin)]
                    else:
                        inputs[pin] = value(pins[pin]) if pin in pins else 0
                result = eval(python_expression(function), {}, inputs) & MASK
            values[net] = result
            return result

        for net in list(self.drivers):
            value(net)
        return values

    def cone(self, nets, stop=()):
        """Gates behind the nets, up to registers, ports and the stop nets"""
        gates = []
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop(0)
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or self.is_register(driver[0]):
                continue
            gates.append(driver[0])
            if net in stop:
                continue
            cell, pins = self.instances[driver[0]]
            for pin, other in pins.items():
                if self.cells[cell]["pins"].get(pin) == "input":
                    pending.append(other)
        return gates

    def reached(self, instance):
        """Register pins and unloaded nets that a gate's output reaches"""
        ends = set()
        seen = set()
        pending = self.output(instance)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if not self.loads.get(net):
                ends.add(f"net {net}")
            for load, pin in self.loads.get(net, []):
                if self.is_register(load):
                    ends.add((load, pin))
                else:
                    pending.extend(self.output(load))
        return ends


def word(flags):
    result = 0
    for index, flag in enumerate(flags):
        if flag:
            result |= 1 << index
    return result


def equal_nets(simulator, values, target):
    """Driven nets equal to a word and to its complement, shortest names first"""
    same = sorted((net for net, value in values.items() if value == target and net in simulator.drivers),
                  key=lambda net: (net.startswith("net"), len(net), net))
    opposite = sorted((net for net, value in values.items() if value == ~target & MASK and net in simulator.drivers),
                      key=lambda net: (net.startswith("net"), len(net), net))
    return same, opposite


def core_reset(simulator, generator):
    """Register states and port values that give a random core reset, and the reset's word"""
    reset = generator.getrandbits(PATTERNS)
    return {simulator.register("u_core_reset.stage2"): reset}, {"test_mode": 0}, reset


def find_cut(simulator, seed):
    """The pin that joins run into the view cut, and the level that makes the cut the view's end"""
    draws = []
    for check in range(CUT_CHECKS):
        generator = random.Random(seed + check)
        state = [RUNNING if generator.random() < 0.5 else generator.randrange(SEQUENCER_STATES)
                 for _ in range(PATTERNS)]
        left = []
        for _ in range(PATTERNS):
            draw = generator.random()
            left.append(1 if draw < 0.5 else 1 ^ (1 << generator.randrange(32)) if draw < 0.8 else
                        generator.getrandbits(32))
        run = [generator.random() < 0.5 for _ in range(PATTERNS)]
        states = {simulator.register(f"u_sequencer.state[{bit}]"): word((value >> bit) & 1 for value in state)
                  for bit in range(2)}
        for bit in range(32):
            states[simulator.register(f"u_sequencer.view_left[{bit}]")] = word((value >> bit) & 1 for value in left)
        states[simulator.register("u_core_regs.ctrl_run")] = word(run)
        view_end = word(s == RUNNING and v == 1 for s, v in zip(state, left))
        draws.append((seed + 10 + check, states, view_end, view_end & word(run), word(run)))

    seed_one, states, view_end, cut, run = draws[0]
    values = simulator.run(seed_one, states)
    cut_same, cut_opposite = equal_nets(simulator, values, cut)
    end_same, end_opposite = equal_nets(simulator, values, view_end)
    run_nets = set(sum(equal_nets(simulator, values, run), []))
    print(f"eco nets: cut on {' '.join(cut_same) or '-'}, !cut on {' '.join(cut_opposite) or '-'}")
    print(f"eco nets: view end on {' '.join(end_same) or '-'}, !view end on {' '.join(end_opposite) or '-'}")

    # The gate that forms the cut from the view's end and run
    choice = None
    for net, polarity in [(net, 1) for net in cut_same] + [(net, 0) for net in cut_opposite]:
        instance, _ = simulator.drivers[net]
        cell, pins = simulator.instances[instance]
        if not any(pins[pin] in run_nets for pin in pins if simulator.cells[cell]["pins"].get(pin) == "input"):
            continue
        for pin, other in pins.items():
            if other not in run_nets:
                continue
            for level in (0, 1):
                held = simulator.run(seed_one, states, held={(instance, pin): MASK if level else 0})
                wanted = view_end if polarity else ~view_end & MASK
                if held[net] == wanted:
                    choice = (instance, pin, level, net)
                    break
            if choice:
                break
        if choice:
            break
    if choice is None:
        raise LookupError("no gate joins run into the view cut")
    instance, pin, level, net = choice
    print(f"eco nets: the cut is {net} from {instance} ({simulator.instances[instance][0]}), "
          f"pin {pin} on run, held at {level}")

    # Hold the choice to every draw: no net keeps the old cut
    for seed_check, states, view_end, cut, _ in draws:
        values = simulator.run(seed_check, states, held={(instance, pin): MASK if level else 0})
        left = [net for net in sum(equal_nets(simulator, values, cut), []) if net != "-"]
        if left:
            raise LookupError(f"other nets keep the cut from run: {' '.join(left[:4])}")
        if values[net] != (view_end if net in cut_same else ~view_end & MASK):
            raise LookupError(f"{net} is not the view's end on draw {seed_check}")
    return {"gate": instance, "pin": pin, "level": level}


def find_ready(simulator, seed):
    """The pin of the ready flop's logic that carries the synchronized request,
    and the nets of the request and of time base bit 6"""
    ready = simulator.register("u_core_regs.core_ready")
    request = simulator.register("u_core_regs.u_request_sync.stage2")
    time_bit = simulator.register("u_sequencer.time_base[6]")
    d_net = simulator.registers[ready]["D"]

    def draw(seed_draw):
        generator = random.Random(seed_draw)
        states, ports, reset = core_reset(simulator, generator)
        words = {name: generator.getrandbits(PATTERNS) for name in (ready, request, time_bit)}
        states.update(words)
        return states, ports, reset, words

    states, ports, reset, words = draw(seed)
    values = simulator.run(seed, states, ports)
    old = ~reset & (words[ready] | ~words[request]) & MASK
    if values[d_net] != old:
        raise LookupError(f"the D pin of {ready} is not !rst & (core_ready | !request_sync)")

    # The pin nearest to D on the request or its complement
    request_nets = equal_nets(simulator, values, words[request])
    choice = None
    for instance in simulator.cone([d_net]):
        cell, pins = simulator.instances[instance]
        for pin, net in sorted(pins.items()):
            if simulator.cells[cell]["pins"].get(pin) != "input":
                continue
            if net in request_nets[0]:
                choice = (instance, pin, 1)
            elif net in request_nets[1]:
                choice = (instance, pin, 0)
            if choice:
                break
        if choice:
            break
    if choice is None:
        raise LookupError(f"no gate before {ready} takes the synchronized request")
    instance, pin, polarity = choice
    print(f"eco nets: the ready flop takes {'' if polarity else '!'}request_sync at {instance} "
          f"({simulator.instances[instance][0]}) pin {pin}")

    # Held to the new term, the pin must give the patched next state
    for seed_check in (seed, seed + 1):
        states, ports, reset, words = draw(seed_check)
        term = ~words[request] & words[time_bit] & MASK
        held = {(instance, pin): term if polarity == 0 else ~term & MASK}
        values = simulator.run(seed_check, states, ports, held)
        if values[d_net] != ~reset & (words[ready] | term) & MASK:
            raise LookupError(f"the new term at {instance} pin {pin} does not give the patched ready")

    values = simulator.run(seed, *draw(seed)[:2])
    nets = {}
    for label, register in (("request_sync", request), ("time_base6", time_bit)):
        same, opposite = equal_nets(simulator, values, draw(seed)[3][register])
        nets[label] = same[0] if same else "-"
        nets[f"{label}_n"] = opposite[0] if opposite else "-"
        print(f"eco nets: {label} on {nets[label]}, !{label} on {nets[f'{label}_n']}")
    return {"gate": instance, "pin": pin, "polarity": polarity, **nets}


def find_response_reset(simulator, seed):
    """Pins by which the core reset enters the answer registers' logic, with
    the level that leaves the reset out"""
    targets = sorted(name for name in simulator.registers
                     if re.match(r"u_core_regs\.response_(data\[\d+\]|error)\$", name))
    if len(targets) != 33:
        raise LookupError(f"{len(targets)} answer registers, not 33")
    generator = random.Random(seed)
    states, ports, reset = core_reset(simulator, generator)
    values = simulator.run(seed, states, ports)
    reset_same, reset_opposite = equal_nets(simulator, values, reset)
    reset_nets = {net: 1 for net in reset_same}
    reset_nets.update({net: 0 for net in reset_opposite})
    print(f"eco nets: the core reset on {len(reset_same)} nets, its complement on {len(reset_opposite)}")

    d_nets = [simulator.registers[name]["D"] for name in targets]
    pins = []
    for instance in simulator.cone(d_nets, stop=reset_nets):
        if any(net in reset_nets for net in simulator.output(instance)):
            continue
        cell, connections = simulator.instances[instance]
        for pin, net in sorted(connections.items()):
            if simulator.cells[cell]["pins"].get(pin) == "input" and net in reset_nets:
                pins.append((instance, pin, 1 - reset_nets[net]))
    if not pins:
        raise LookupError("the core reset reaches no gate before the answer registers")

    # Each gate must lead to the answer registers alone
    allowed = {(name, "D") for name in targets}
    for instance in sorted({instance for instance, _, _ in pins}):
        others = sorted(str(end) for end in simulator.reached(instance) - allowed)
        if others:
            raise LookupError(f"{instance} also reaches {', '.join(others[:3])}")

    # Held at those levels, every answer register must take, whatever the
    # reset, what it takes out of reset
    held_levels = {(instance, pin): MASK if level else 0 for instance, pin, level in pins}
    for seed_check in (seed, seed + 1):
        generator = random.Random(seed_check)
        states, ports, reset = core_reset(simulator, generator)
        held = simulator.run(seed_check, states, ports, held_levels)
        quiet = simulator.run(seed_check, {**states, simulator.register("u_core_reset.stage2"): 0}, ports)
        changed = simulator.run(seed_check, states, ports)
        for name, net in zip(targets, d_nets):
            if held[net] != quiet[net]:
                raise LookupError(f"{name} still sees the core reset")
        if all(changed[net] == quiet[net] for net in d_nets):
            raise LookupError("the answer registers never saw the core reset")
    for instance, pin, level in pins:
        print(f"eco nets: reset pin {instance} ({simulator.instances[instance][0]}) {pin} to {level}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed base netlist of the top")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--out", required=True, help="Tcl file of the pins and nets for the change")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    print(f"eco nets: reading {options.netlist}", flush=True)
    instances = read_netlist(options.netlist)
    wanted = {cell for cell, _ in instances.values()}
    cells = {}
    for path in options.lib:
        cells.update(read_cells(path, wanted))
    simulator = PinSimulator(instances, cells)
    print(f"eco nets: {len(instances)} instances, {len(simulator.registers)} registers, {len(cells)} cell types",
          flush=True)

    try:
        cut = find_cut(simulator, options.seed)
        ready = find_ready(simulator, options.seed + 100)
        resets = find_response_reset(simulator, options.seed + 200)
    except LookupError as error:
        print(f"eco nets: FAIL, {error}")
        return 1

    with open(options.out, "w") as out:
        out.write(f"# Pins and nets of {options.netlist} for the respin's top, written by scripts/eco_nets_die.py\n")
        out.write("set eco_cut {" + " ".join(f"{key} {value}" for key, value in cut.items()) + "}\n")
        out.write("set eco_ready {" + " ".join(f"{key} {value}" for key, value in ready.items()) + "}\n")
        out.write("set eco_reset_pins {\n")
        for instance, pin, level in resets:
            out.write(f"  {{{instance} {pin} {level}}}\n")
        out.write("}\n")
    print(f"eco nets: PASS, the cut gate, the ready term and {len(resets)} reset pins written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
