#!/usr/bin/env python3
"""Channels between the slices of the die"""

import argparse

from placed_design import CannotRun, box_of, read_placed, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", required=True, help="master of the slices")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True, help="widest channel, in um")
    options = parser.parse_args()

    print(f"channel check: reading {options.def_file}")
    design, masters = read_placed(options.def_file, options.lef)
    if options.block not in masters:
        raise CannotRun(f"no LEF gives the size of {options.block}")
    slices = sorted(((box_of(entry, masters), name) for name, entry in design["components"].items()
                     if entry["master"] == options.block), key=lambda pair: pair[0][1])
    width, height = masters[options.block]["size"]
    print(f"channel check: {len(slices)} instances of {options.block}, {width:.3f} x {height:.3f} um")
    failures = 0
    if len(slices) != options.count:
        print(f"  FAIL {len(slices)} slices, not {options.count}")
        failures += 1
    if not slices:
        print("channel check: FAIL")
        return 1

    # Check that the slices stand in one column
    left = slices[0][0][0]
    for box, name in slices:
        if abs(box[0] - left) > 0.001 or abs(box[2] - slices[0][0][2]) > 0.001:
            print(f"  FAIL {name} spans x {box[0]:.3f} to {box[2]:.3f}, out of the column of {slices[0][1]}")
            failures += 1

    # Measure each channel from the top of one slice to the bottom of the next
    widest = 0.0
    for (lower, lower_name), (upper, upper_name) in zip(slices, slices[1:]):
        gap = upper[1] - lower[3]
        widest = max(widest, gap)
        print(f"  {lower_name} to {upper_name}: {gap:.3f} um")
        if gap < -0.001:
            print(f"  FAIL {upper_name} overlaps {lower_name}")
            failures += 1
        elif gap > options.limit + 0.001:
            print(f"  FAIL the channel above {lower_name} is wider than {options.limit:g} um")
            failures += 1

    print(f"channel check: widest channel {widest:.3f} um (at most {options.limit:g})")
    if failures:
        print(f"channel check: FAIL, {failures} violation{'s' if failures > 1 else ''}")
        return 1
    print("channel check: PASS")
    return 0


if __name__ == "__main__":
    run("channel check", main)
