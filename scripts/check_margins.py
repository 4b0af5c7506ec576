#!/usr/bin/env python3
import argparse
import sys

import clock_targets
from check_timing import read_report
from verdict import Unchecked, conclude


# Slack is the target period less the clock's critical path delay, which is
# the period of the frequency that nextpnr reports as achieved.
def check(arguments):
    margins = clock_targets.margins(arguments.clocks)
    targets = clock_targets.load(arguments.clocks)
    fmax = read_report(arguments.report)

    rows = {}
    for clock, (achieved, _) in sorted(fmax.items()):
        target = clock_targets.match(targets, clock)
        if target is None:
            raise Unchecked(f"clock '{clock}' has no single target in {arguments.clocks}")
        name, frequency = target[0], target[1]
        if name in rows:
            raise Unchecked(f"clocks '{rows[name][0]}' and '{clock}' both match target '{name}'")
        rows[name] = (clock, frequency, achieved, 1000 / frequency - 1000 / achieved)

    print(f"{'clock':12} {'net':44} {'target':>7} {'achieved':>9} {'slack':>7} {'margin':>7}  verdict")
    findings = []
    for name, (clock, frequency, achieved, slack) in sorted(rows.items()):
        margin = margins.get(name)
        met = margin is None or slack >= margin
        print(f"{name:12} {clock:44} {frequency:7.2f} {achieved:9.2f} {slack:7.3f} "
              f"{'none' if margin is None else f'{margin:.2f}':>7}  {'met' if met else 'MISSED'}")
        if not met:
            findings.append(f"clock '{name}' keeps {slack:.3f} ns of setup slack against its margin of {margin:.2f} ns")

    missing = sorted(name for name in margins if name not in rows)
    if missing:
        raise Unchecked(f"{arguments.report} reports no clock for {', '.join(missing)}, so no margin is checked")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    return conclude("margins", lambda: check(arguments), "margins met", word="MISSED")


if __name__ == "__main__":
    sys.exit(main())
