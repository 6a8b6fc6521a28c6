#!/usr/bin/env python3
"""Verdict of one bench run"""

import argparse
import re
import sys

NAME = r"[A-Za-z_][A-Za-z0-9_.]*"
VALUE = r"[^\s=]+"
FIGURE_LINE = re.compile(rf"^BENCH FIGURE ({NAME})=({VALUE})$")
FAIL_LINE = re.compile(r"^BENCH FAIL \[\d+\] (.*)$")
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL: (\d+) failures in test ([^\s,]+)(, stopped)?)$")
ROW_FIGURES = re.compile(rf"Figures:((?: {NAME}={VALUE})+)$")
EXPLAINED = re.compile(rf"^figure ({NAME})=({VALUE}): ")
PASS, FAIL, MISS = 0, 1, 3


def read_figures(pairs, source, problems):
    """Figures from NAME=VALUE pairs, each name once"""
    figures = {}
    for name, value in pairs:
        if name in figures:
            problems.append(f"{source} {name} twice")
        figures[name] = value
    return figures


def read_log(path, problems):
    """Verdict, failure messages and figures of a run's log"""
    with open(path, errors="replace") as text:
        lines = text.read().splitlines()

    # Keep the first error that the simulator reports itself
    for line in lines:
        if "%Error" in line or "%Fatal" in line:
            problems.append(line.strip())
            break

    verdicts = [(index, VERDICT_LINE.match(line)) for index, line in enumerate(lines)]
    verdicts = [(index, verdict) for index, verdict in verdicts if verdict]
    verdict = verdicts[0][1] if verdicts else None

    # The bench goes on to the end of the cycle after its failure limit, so a stopped run may print
    # more, and it fails anyway
    if not verdicts:
        problems.append("no verdict line: the bench did not reach its end")
    elif not verdict.group(4):
        if len(verdicts) > 1:
            problems.append(f"{len(verdicts)} verdict lines")
        elif any(line.startswith("BENCH ") for line in lines[verdicts[0][0] + 1:]):
            problems.append("bench lines after the verdict")

    failures = []
    pairs = []
    for line in lines:
        failure = FAIL_LINE.match(line)
        if failure:
            failures.append(failure.group(1))
        elif line.startswith("BENCH FIGURE"):
            figure = FIGURE_LINE.match(line)
            if figure:
                pairs.append(figure.groups())
            else:
                problems.append(f"figure line not in the form NAME=VALUE: {line.strip()}")
    return verdict, failures, read_figures(pairs, "the run prints", problems)


def read_row(path, key, problems):
    """Reason of the pending row under the key, or None where none is listed"""
    with open(path) as text:
        rows = [line.rstrip("\r\n").split(None, 1) for line in text]
    reasons = [row[1] if len(row) > 1 else "" for row in rows if row and row[0] == key]
    if len(reasons) > 1:
        problems.append(f"{path} lists {key} {len(reasons)} times")
    return reasons[0] if reasons else None


def row_figures(reason, key, path, problems):
    """Figures at the end of a row's reason, or None where they can't be read"""
    if "Figures:" not in reason:
        problems.append(f"the row {key} of {path} gives no figures")
        return None
    found = ROW_FIGURES.search(reason)
    if not found:
        problems.append(f"the row {key} of {path} does not end in 'Figures: NAME=VALUE ...'")
        return None
    pairs = [pair.split("=", 1) for pair in found.group(1).split()]
    return read_figures(pairs, f"the row {key} gives", problems)


def judge_listed(run, verdict, failures, figures, listed, problems):
    """Problems of a listed run, which may fail only on its row's figures"""
    if verdict.group(3) != run:
        problems.append(f"the verdict names test {verdict.group(3)}, not {run}")
    if verdict.group(4):
        problems.append("the bench stopped at its failure limit")
    if int(verdict.group(2)) != len(failures):
        problems.append(f"the bench counts {verdict.group(2)} failures and printed {len(failures)}")

    # A failure is explained when it rests on one of the run's figures
    for message in failures:
        explained = EXPLAINED.match(message)
        if not explained or figures.get(explained.group(1)) != explained.group(2):
            problems.append(f"BENCH FAIL {message}")

    if listed is None:
        return
    for name in listed:
        if name not in figures:
            problems.append(f"{name}: the row gives {listed[name]} and the run prints none")
        elif figures[name] != listed[name]:
            problems.append(f"{name}: the row gives {listed[name]} and the run {figures[name]}")
    for name in figures:
        if name not in listed:
            problems.append(f"{name}: the run prints {figures[name]} and the row gives none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--key", required=True, help="key of the run's row in the pending list")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--seconds", type=float, default=0.0)
    options = parser.parse_args()

    def report(word, messages):
        lead = f"{options.run:<12} {word}  {options.seconds:6.1f} s"
        print(f"{lead}  {messages[0]}" if messages else lead)
        for message in messages[1:8]:
            print(" " * (len(lead) + 2) + message)
        if len(messages) > 8:
            print(" " * (len(lead) + 2) + f"and {len(messages) - 8} more")

    problems = []
    try:
        reason = read_row(options.pending, options.key, problems)
        verdict, failures, figures = read_log(options.log, problems)
    except OSError as error:
        report("FAIL", [f"cannot judge: {error}"])
        return FAIL
    if options.status != 0:
        problems.insert(0, f"the simulator exited {options.status}")

    if reason is None:
        if verdict and verdict.group(1) != "PASS":
            problems.append(f"BENCH FAIL {failures[0]}" if failures else verdict.group(0))
        elif failures:
            problems.append(f"BENCH PASS after BENCH FAIL {failures[0]}")
        report("FAIL" if problems else "pass", problems)
        return FAIL if problems else PASS

    listed = row_figures(reason, options.key, options.pending, problems)
    if verdict and verdict.group(1) == "PASS":
        problems.append(f"passes, but {options.pending} still lists it")
    elif verdict:
        judge_listed(options.run, verdict, failures, figures, listed, problems)
    if problems:
        report("FAIL", problems)
        return FAIL
    report("miss", [f"figures as listed: {' '.join(f'{name}={value}' for name, value in figures.items())}"]
           + [f"BENCH FAIL {message}" for message in failures])
    return MISS


if __name__ == "__main__":
    sys.exit(main())
