#!/usr/bin/env python3
import argparse
import os
import sys

from verdict import Unchecked

CHECKS = ["flow", "timing", "crossings", "utilization", "pll", "io_registers", "host_pins", "hold"]
# The release bars hold every seed to its clocks, hold and setup margins,
# where the sign-off needs only the committed seed and one other.
BARS = ["timing", "hold", "margins"]
VERDICTS = CHECKS + ["margins"]


def read(path):
    verdicts = {}
    try:
        for line in open(path):
            name, status = line.split()
            verdicts[name] = int(status)
    except (OSError, ValueError) as error:
        raise Unchecked(f"cannot read {path}: {error}")
    missing = [name for name in VERDICTS if name not in verdicts]
    if missing:
        raise Unchecked(f"{path}: no verdict for {', '.join(missing)}")
    return verdicts


# A clock's row in timing.txt ends in its verdict, and in hold.txt it has
# seven columns with the endpoint count third.
def read_slacks(path, column):
    table = {}
    try:
        for line in open(path):
            fields = line.split()
            if (len(fields) == 6 and fields[5] in ("met", "MISSED")) or (len(fields) == 7 and fields[2].isdigit()):
                table[fields[0].replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")] = fields[column]
    except OSError:
        pass
    return table


def read_findings(path):
    try:
        return [line.rstrip("\n") for line in open(path) if line.startswith(("margins MISSED", "margins UNCHECKED"))]
    except OSError as error:
        return [f"cannot read {path}: {error}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()

    met = {}
    missed = {}
    print(f"{'seed':>5} " + " ".join(f"{name:>11}" for name in VERDICTS))
    for path in arguments.results:
        seed = os.path.basename(os.path.dirname(path)).split("-", 1)[1]
        try:
            verdicts = read(path)
        except Unchecked as error:
            print(f"full UNCHECKED: {error}")
            return 2
        met[seed] = all(verdicts[name] == 0 for name in CHECKS)
        missed[seed] = [name for name in BARS if verdicts[name] != 0]
        print(f"{seed:>5} " + " ".join(f"{'pass' if verdicts[name] == 0 else 'FAIL':>11}" for name in VERDICTS))

    # Worst setup and hold slack of every clock on every seed
    for title, report, column in (("slack (ns)", "timing.txt", 4), ("hold slack (ns)", "hold.txt", 3)):
        slacks = {}
        for path in arguments.results:
            seed = os.path.basename(os.path.dirname(path)).split("-", 1)[1]
            slacks[seed] = read_slacks(os.path.join(os.path.dirname(path), report), column)
        clocks = sorted({clock for table in slacks.values() for clock in table})
        print(f"\n{title:28} " + " ".join(f"{'seed ' + seed:>9}" for seed in slacks))
        for clock in clocks:
            print(f"{clock[:28]:28} " + " ".join(f"{slacks[seed].get(clock, 'missing'):>9}" for seed in slacks))

    status = 0
    others = [seed for seed in met if seed != arguments.committed and met[seed]]
    if not met.get(arguments.committed):
        print(f"full FAILED: the committed seed {arguments.committed} does not meet every check")
        status = 1
    elif not others:
        print("full FAILED: none of the other seeds meets every check")
        status = 1
    else:
        print(f"full met on the committed seed {arguments.committed} and on seeds {', '.join(others)}")

    for path in arguments.results:
        seed = os.path.basename(os.path.dirname(path)).split("-", 1)[1]
        if missed[seed]:
            print(f"full FAILED: seed {seed} misses the release bars ({', '.join(missed[seed])})")
            for line in read_findings(os.path.join(os.path.dirname(path), "margins.txt")):
                print(f"  {line}")
            status = 1
    if not any(missed.values()):
        print(f"release bars met on seeds {', '.join(missed)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
