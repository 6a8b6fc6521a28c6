#!/usr/bin/env python3
"""Copies of a netlist with one fault, for the self-test of the scan and four-state checks"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def scan_flops(text):
    return [match for match in INSTANCE.finditer(text) if match.group(1).startswith("SDFH")]


def replace_pin(text, match, pin, net):
    """Text with one pin of one instance connected to another net"""
    body = match.group(3)
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"scan_faults: {match.group(2)} has no pin {pin}")
    return text[:match.start(3)] + body + text[match.end(3):]


def pin_net(match, pin):
    for name, net in CONNECTION.findall(match.group(3)):
        if name == pin:
            return net.strip()
    sys.exit(f"scan_faults: {match.group(2)} has no pin {pin}")


def port_driver(text, port):
    """The instance whose output pin drives the port, and that pin"""
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.strip() == port and pin in ("Y", "QN", "H", "L"):
                return match, pin
    sys.exit(f"scan_faults: no cell drives {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut", type=float, metavar="FRACTION",
                       help="tie low the scan input of the scan flop this far down the netlist")
    fault.add_argument("--swap", type=float, nargs=2, metavar="FRACTION",
                       help="exchange the scan inputs of two scan flops")
    fault.add_argument("--orphan", type=float, metavar="FRACTION",
                       help="add a copy of a scan flop that lies on no chain")
    fault.add_argument("--unknown", metavar="PORT", help="drive the inputs of the port's driver unknown")
    fault.add_argument("--float", metavar="PORT", help="disconnect the port from its driver")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # Apply the one fault
    if args.cut is not None:
        flops = scan_flops(text)
        flop = flops[int(args.cut * (len(flops) - 1))]
        text = replace_pin(text, flop, "SI", "1'b0")
        print(f"scan_faults: scan input of {flop.group(2)} tied low")
    elif args.swap is not None:
        flops = scan_flops(text)
        first, second = [flops[int(fraction * (len(flops) - 1))] for fraction in sorted(args.swap)]
        if first.start() == second.start():
            sys.exit("scan_faults: the two fractions name one flop")
        first_net, second_net = pin_net(first, "SI"), pin_net(second, "SI")
        # Edit the later instance first, so that the earlier one's place holds
        text = replace_pin(text, second, "SI", first_net)
        text = replace_pin(text, first, "SI", second_net)
        print(f"scan_faults: scan inputs of {first.group(2)} ({first_net}) and {second.group(2)} ({second_net}) exchanged")
    elif args.orphan is not None:
        flops = scan_flops(text)
        flop = flops[int(args.orphan * (len(flops) - 1))]
        copy = flop.group(0).replace(flop.group(2), "scan_orphan", 1)
        copy = re.sub(r"\.QN\([^()]*\)", ".QN()", copy)
        copy = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", copy)
        text = text[:flop.end()] + "\n" + copy + text[flop.end():]
        print(f"scan_faults: scan_orphan, a copy of {flop.group(2)}, added on no chain")
    elif args.unknown is not None:
        driver, output = port_driver(text, args.unknown)
        body = driver.group(3)
        for pin, net in CONNECTION.findall(body):
            if pin != output:
                body = body.replace(f".{pin}({net})", f".{pin}(1'bx)", 1)
        text = text[:driver.start(3)] + body + text[driver.end(3):]
        print(f"scan_faults: inputs of {driver.group(2)}, which drives {args.unknown}, made unknown")
    else:
        driver, output = port_driver(text, args.float)
        text = replace_pin(text, driver, output, "")
        print(f"scan_faults: {args.float} disconnected from {driver.group(2)}")

    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
