#!/usr/bin/env python3
"""Static IR drop of the slice and the die together"""

import argparse
import pathlib
import re
import tomllib

from placed_design import CannotRun, run


def read_drops(folder):
    """Worst drop of each rail, from the ir reports of a sign-off run"""
    logs = sorted(pathlib.Path(folder, "ir").glob("*.log"))
    if not logs:
        raise CannotRun(f"no ir report in {folder}/ir")
    drops = {}
    for log in logs:
        text = log.read_text()
        net = re.search(r"^Net\s*:\s*(\S+)\s*$", text, re.M)
        percent = re.search(r"^Percentage drop\s*:\s*([-+0-9.eE]+)\s*%", text, re.M)
        volts = re.search(r"^Worstcase IR drop\s*:\s*([-+0-9.eE]+)\s*V", text, re.M)
        if not (net and percent and volts):
            raise CannotRun(f"{log} has no complete IR report (net, worst drop and percentage)")
        drops[net.group(1)] = (float(percent.group(1)), 1000 * float(volts.group(1)))
    return drops


def read_share(path):
    with open(path, "rb") as limits:
        return float(tomllib.load(limits)["limits"]["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="sign-off output folder of the slice")
    parser.add_argument("--die", required=True, help="sign-off output folder of the die")
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--die-limits", required=True)
    parser.add_argument("--limit", type=float, required=True, help="drop of the slice and the die together, in %%")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"], help="rails that both runs must report")
    options = parser.parse_args()

    levels = []
    for name, folder, limits in (("slice", options.slice, options.slice_limits), ("die", options.die, options.die_limits)):
        print(f"ir check: reading {folder}/ir")
        levels.append((name, read_drops(folder), read_share(limits)))

    # Hold each rail's sum to the whole limit. Each level's own share is
    # judged by the sign-off command from its limits file.
    failures = 0
    print(f"ir check: {'rail':6} {'slice %':>9} {'die %':>9} {'sum %':>9}")
    for rail in sorted(set(options.rails).union(*(drops for name, drops, share in levels))):
        missing = [name for name, drops, share in levels if rail not in drops]
        if missing:
            raise CannotRun(f"no report of {rail} in the {' and '.join(missing)} run")
        (_, slice_drops, _), (_, die_drops, _) = levels
        total = slice_drops[rail][0] + die_drops[rail][0]
        print(f"ir check: {rail:6} {slice_drops[rail][0]:9.2f} {die_drops[rail][0]:9.2f} {total:9.2f}")
        if total > options.limit:
            print(f"  FAIL {rail} drops {total:.2f}% in the slice and the die together, over {options.limit:g}%")
            failures += 1
    shares = " and ".join(f"{share:g}% in the {name}" for name, drops, share in levels)
    print(f"ir check: shares {shares}, at most {options.limit:g}% together")
    if sum(share for name, drops, share in levels) > options.limit:
        print(f"  FAIL the shares of the levels add up to more than {options.limit:g}%")
        failures += 1

    if failures:
        print(f"ir check: FAIL, {failures} violation{'s' if failures > 1 else ''}")
        return 1
    print("ir check: PASS")
    return 0


if __name__ == "__main__":
    run("ir check", main)
