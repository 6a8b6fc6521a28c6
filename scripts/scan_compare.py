#!/usr/bin/env python3
"""Compare the chain lengths measured by the scan shift bench with the stitch records"""

import argparse
import re
import sys

SLICES = 8
SLICE_CHAINS = 8


def read_record(path):
    """Chain lengths as the stitch step printed them in its log"""
    lengths = {}
    try:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"Scan chain (\d+): (\d+) flops", line)
                if found:
                    lengths[int(found.group(1))] = int(found.group(2))
    except OSError as error:
        sys.exit(f"scan_compare: cannot read the stitch record: {error}")
    if not lengths:
        sys.exit(f"scan_compare: no chain in the stitch record {path}")
    return lengths


def count_scan_flops(path):
    """Scan flops that a netlist instantiates itself"""
    pattern = re.compile(r"^\s*SDFH\w*\s+\S+\s*\(")
    try:
        with open(path) as stream:
            return sum(1 for line in stream if pattern.match(line))
    except OSError as error:
        sys.exit(f"scan_compare: cannot read the netlist: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the scan shift bench")
    parser.add_argument("--slice-record", required=True, help="log of the slice's placement")
    parser.add_argument("--die-record", help="log of the die's placement, for the die's chains")
    parser.add_argument("--slice-netlist", required=True, help="the slice's netlist, whose scan flops are counted")
    parser.add_argument("--die-netlist", help="the die's netlist, whose own scan flops are counted")
    args = parser.parse_args()

    # Read what the bench measured
    measured = {}
    verdict = None
    with open(args.log) as stream:
        for line in stream:
            found = re.match(r"CHAIN (\d+) LENGTH (\d+|none)\s*(\w*)", line)
            if found:
                length = None if found.group(2) == "none" else int(found.group(2))
                measured[int(found.group(1))] = (length, found.group(3))
            elif line.startswith("SCAN PASS") or line.startswith("SCAN FAIL"):
                verdict = line.strip()
    if verdict is None or not measured:
        sys.exit(f"scan_compare: the bench log {args.log} holds no verdict or no chain")

    # Expect each slice chain in every slice, then the top's own chains
    slice_record = read_record(args.slice_record)
    expected = {}
    if args.die_record:
        for slice_index in range(SLICES):
            for chain in range(SLICE_CHAINS):
                expected[slice_index * SLICE_CHAINS + chain] = slice_record.get(chain)
        expected.update(read_record(args.die_record))
    else:
        expected = dict(slice_record)

    # Print the table and count the differences
    differences = 0
    print(f"{'chain':>5}  {'measured':>8}  {'record':>6}  output")
    for chain in sorted(set(expected) | set(measured)):
        length, polarity = measured.get(chain, (None, ""))
        record = expected.get(chain)
        same = length is not None and length == record
        differences += 0 if same else 1
        row = (f"{chain:>5}  {length if length is not None else '-':>8}  {record if record is not None else '-':>6}  "
               f"{polarity or '-':9}{'' if same else '  differs'}")
        print(row.rstrip())

    print(f"scan_compare: bench verdict '{verdict}', {len(measured)} chains measured, {differences} differ from the record")

    # Every scan flop of the level must lie on a chain
    flops = count_scan_flops(args.slice_netlist)
    if args.die_netlist:
        flops = SLICES * flops + count_scan_flops(args.die_netlist)
    shifted = sum(length for length, _ in measured.values() if length is not None)
    print(f"scan_compare: {shifted} flops shifted through the chains, {flops} scan flops in the netlist")
    if shifted != flops:
        print("scan_compare: flop count differs, so a scan flop lies on no chain or a chain was measured wrong")
    if differences or verdict != "SCAN PASS" or shifted != flops:
        sys.exit(1)


if __name__ == "__main__":
    main()
