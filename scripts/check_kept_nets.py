#!/usr/bin/env python3
"""Kept nets in a netlist"""

import fnmatch
import re
import sys


def wire_names(path):
    names = set()
    pattern = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    return names


def main():
    if len(sys.argv) < 3:
        print("usage: check_kept_nets.py NETLIST PATTERN...", file=sys.stderr)
        return 2
    netlist, patterns = sys.argv[1], sys.argv[2:]
    names = wire_names(netlist)
    print(f"kept nets: {len(names)} wires read from {netlist}")
    missing = 0
    for pattern in patterns:
        found = fnmatch.filter(names, pattern)
        print(f"kept nets: {pattern:24} {len(found)}")
        if not found:
            missing += 1
    if missing:
        print(f"kept nets: FAIL, {missing} of {len(patterns)} patterns match no net")
        return 1
    print("kept nets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
