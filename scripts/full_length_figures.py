#!/usr/bin/env python3
"""Collects the figures of the full-length runs for the run record.

Every case and figure below must be found, so a run that never reached its
figures fails here even if its verdict was taken elsewhere."""
import argparse
import glob
import os
import re
import sys
import time

SPEED = ["core-cycles", "wall-seconds", "core-cycles-per-second"]
REQUIRED = {
    "full-length-paths": ["samples-compared", "bursts-compared", "peak-occupancy", "latency-lowest",
                          "latency-highest", "slots", "solves", "writebacks-compared"] + SPEED,
    "full-length-trace": ["samples-compared", "peak-occupancy", "latency-lowest", "latency-highest",
                          "capture-blocks", "capture-bytes", "capture-core-cycles", "capture-seconds",
                          "probe-rate-megabytes", "write-rate-megabytes"] + SPEED,
    "ordering-bank_generation_wrap": ["wrap-age", "wrap-loads", "merge-delay"] + SPEED,
    "ordering-bank_age_limit_late": ["hold-for-age-253", "hold-for-age-254", "rounds"] + SPEED,
}
FIGURE = re.compile(r"^note: figure (\S+) (\S+)$")
TRACE_UNIT = {
    "blocks": re.compile(r"full capture: (\d+) blocks"),
    "bytes": re.compile(r"full capture: .* ([\d.]+) bytes"),
    "core-cycles": re.compile(r"bytes, ([\d.]+) core cycles"),
    "seconds": re.compile(r"core cycles in ([\d.]+) s"),
    "probe-rate-megabytes": re.compile(r"probe words at ([\d.]+) MB/s"),
    "write-rate-megabytes": re.compile(r"([\d.]+) MB/s written"),
}


def figures_of(path):
    found = {}
    with open(path, errors="replace") as log:
        for line in log:
            match = FIGURE.match(line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the testbench's result logs")
    parser.add_argument("--trace", required=True, help="log of the trace unit's whole-memory capture")
    parser.add_argument("--started", required=True, help="file holding the stage's start in epoch seconds")
    arguments = parser.parse_args()

    problems = []
    lines = []
    for case, names in REQUIRED.items():
        path = os.path.join(arguments.results, case + ".log")
        found = figures_of(path) if os.path.exists(path) else {}
        if not found:
            problems.append(f"{case}: no log with figures at {path}")
        for name in names:
            if name in found:
                lines.append(f"{case} {name} {found[name]:.10g}")
            elif found:
                problems.append(f"{case}: figure {name} missing")

    # Every run, planted ones included, counts towards the simulated cycles
    total = 0.0
    for path in sorted(glob.glob(os.path.join(arguments.results, "*.log"))):
        total += figures_of(path).get("core-cycles", 0.0)
    lines.append(f"all core-cycles {total:.10g}")

    text = open(arguments.trace, errors="replace").read() if os.path.exists(arguments.trace) else ""
    for name, pattern in TRACE_UNIT.items():
        match = pattern.search(text)
        if match:
            lines.append(f"trace-unit {name} {match.group(1)}")
        else:
            problems.append(f"trace unit: figure {name} missing from {arguments.trace}")

    with open(arguments.started) as started:
        lines.append(f"all wall-seconds {time.time() - float(started.read().strip()):.0f}")

    for line in lines:
        print(line)
    for problem in problems:
        print(f"error: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
