#!/usr/bin/env python3
"""Out-of-context timing of the trace unit, read from nextpnr's reports.

Each report must hold an fmax section with every target clock, constrained
at no less than its target and achieved at its target or above."""
import argparse
import json
import sys


def read_targets(pairs):
    targets = {}
    for pair in pairs:
        clock, _, frequency = pair.partition("=")
        targets[clock] = float(frequency)
    return targets


def check_report(path, targets):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"{path}: cannot read the report: {error}"], {}
    if not isinstance(report.get("fmax"), dict):
        return [f"{path}: section 'fmax' is missing"], {}

    misses = []
    achieved = {}
    for clock, target in targets.items():
        entry = report["fmax"].get(clock)
        if entry is None:
            misses.append(f"{path}: clock '{clock}' is missing from the fmax section")
            continue
        try:
            achieved[clock] = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            misses.append(f"{path}: cannot parse the fmax entry of '{clock}'")
            continue
        if constraint < target - 0.02:
            misses.append(f"{path}: '{clock}' is constrained at {constraint:.2f} MHz, below its target {target:.2f} MHz")
        if achieved[clock] < target:
            misses.append(f"{path}: '{clock}' reaches {achieved[clock]:.2f} MHz against its target {target:.2f} MHz")
    return misses, achieved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", action="append", required=True, help="clock=MHz")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    targets = read_targets(arguments.target)

    failed = 0
    print(f"{'report':60} " + " ".join(f"{clock:>12}" for clock in targets))
    print(f"{'target':60} " + " ".join(f"{frequency:12.2f}" for frequency in targets.values()))
    for path in arguments.reports:
        misses, achieved = check_report(path, targets)
        print(f"{path[-60:]:60} " + " ".join(
            f"{achieved[clock]:12.2f}" if clock in achieved else f"{'-':>12}" for clock in targets))
        for miss in misses:
            print(f"  {miss}")
        print(f"{'FAIL' if misses else 'PASS'} {path}")
        failed += bool(misses)
    print(f"{len(arguments.reports) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
