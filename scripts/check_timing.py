#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

import clock_targets
from verdict import Unchecked, conclude

FMAX_LINE = re.compile(
    r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'(?P<clock>[^']+)': (?P<achieved>[0-9.]+) MHz "
    r"\((?P<verdict>PASS|FAIL) at (?P<constraint>[0-9.]+) MHz\)$"
)
HOLD_LINE = re.compile(r"Hold/min time violation")
ROUTE_DONE = "Info: Routing complete."
FINISHED = "Info: Program finished normally."


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise Unchecked(f"cannot read log {path}: {error}")

    # Only the analysis after routing counts, because the placer prints
    # estimates of its own on the way.
    if ROUTE_DONE not in lines:
        raise Unchecked(f"{path}: no '{ROUTE_DONE}' line, so no routed timing was reported")
    routed = lines[len(lines) - 1 - lines[::-1].index(ROUTE_DONE):]

    fmax = {}
    for line in routed:
        if "Max frequency for clock" in line:
            found = FMAX_LINE.match(line)
            if not found:
                raise Unchecked(f"{path}: cannot parse '{line}'")
            fmax[found["clock"]] = (float(found["achieved"]), float(found["constraint"]), found["verdict"])
    if not fmax:
        raise Unchecked(f"{path}: no routed 'Max frequency' lines")
    hold = [line for line in lines if HOLD_LINE.search(line)]
    errors = [line for line in lines
              if line.startswith("ERROR:") and "Max frequency" not in line and not HOLD_LINE.search(line)]
    return fmax, hold, errors, FINISHED in lines


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unchecked(f"cannot read report {path}: {error}")
    for section in ("fmax", "utilization"):
        if not isinstance(report, dict) or not isinstance(report.get(section), dict):
            raise Unchecked(f"{path}: section '{section}' is missing")
    fmax = {}
    for clock, entry in report["fmax"].items():
        try:
            fmax[clock] = (float(entry["achieved"]), float(entry["constraint"]))
        except (KeyError, TypeError, ValueError):
            raise Unchecked(f"{path}: cannot parse fmax entry of '{clock}'")
        if not all(math.isfinite(value) and value > 0 for value in fmax[clock]):
            raise Unchecked(f"{path}: fmax entry of '{clock}' is not a positive frequency")
    return fmax


def check(arguments):
    targets = clock_targets.load(arguments.clocks, arguments.out_of_context, arguments.map)
    log_fmax, hold, errors, finished = read_log(arguments.log)
    misses = []

    if arguments.exit_status != 0:
        misses.append(f"nextpnr exited with status {arguments.exit_status}")
        misses.extend(errors)
    elif not finished:
        raise Unchecked(f"{arguments.log}: nextpnr did not finish normally")

    if arguments.exit_status == 0 or finished:
        report_fmax = read_report(arguments.report)
        if set(report_fmax) != set(log_fmax):
            raise Unchecked(f"clocks differ between log {sorted(log_fmax)} and report {sorted(report_fmax)}")
        for clock, (achieved, constraint) in report_fmax.items():
            if abs(achieved - log_fmax[clock][0]) > 0.01 or abs(constraint - log_fmax[clock][1]) > 0.01:
                raise Unchecked(f"log and report disagree on clock '{clock}'")

    print(f"{'clock':44} {'target':>9} {'constraint':>11} {'achieved':>9} {'slack':>7}  verdict")
    seen = set()
    for clock, (achieved, constraint, verdict) in sorted(log_fmax.items()):
        target = clock_targets.match(targets, clock)
        if target is None:
            misses.append(f"clock '{clock}' has no single sign-off target in {arguments.clocks}")
            continue
        name, frequency = target[0], target[1]
        seen.add(name)
        slack = 1000 / frequency - 1000 / achieved
        met = achieved >= frequency and constraint >= frequency - 0.01 and verdict == "PASS"
        print(f"{clock:44} {frequency:9.2f} {constraint:11.2f} {achieved:9.2f} {slack:7.2f}  {'met' if met else 'MISSED'}")
        if constraint < frequency - 0.01:
            misses.append(f"clock '{clock}' is constrained at {constraint:.2f} MHz, below its target {frequency:.2f} MHz")
        if achieved < frequency:
            misses.append(f"clock '{clock}' reaches {achieved:.2f} MHz against its target {frequency:.2f} MHz")
        if verdict != "PASS":
            misses.append(f"nextpnr fails clock '{clock}' at {achieved:.2f} MHz against its constraint {constraint:.2f} MHz")

    if not arguments.out_of_context:
        for name, frequency, _, reported in targets:
            if reported and name not in seen:
                misses.append(f"target clock '{name}' ({frequency:.2f} MHz) does not appear in the routed timing")

    print(f"hold: {len(hold)} violation lines")
    misses.extend(hold[:10])
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit-status", type=int, default=0)
    parser.add_argument("--out-of-context", action="store_true")
    parser.add_argument("--map", default="", help="port=clock pairs for clock ports with plain names")
    arguments = parser.parse_args()
    return conclude("timing", lambda: check(arguments), "timing met", word="MISSED")


if __name__ == "__main__":
    sys.exit(main())
