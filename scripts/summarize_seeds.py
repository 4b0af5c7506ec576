#!/usr/bin/env python3
import argparse
import os
import sys

CHECKS = ["flow", "timing", "crossings", "utilization", "pll", "io_registers", "host_pins", "hold"]


def read(path):
    verdicts = {}
    try:
        for line in open(path):
            name, status = line.split()
            verdicts[name] = int(status)
    except (OSError, ValueError) as error:
        raise SystemExit(f"cannot read {path}: {error}")
    missing = [name for name in CHECKS if name not in verdicts]
    if missing:
        raise SystemExit(f"{path}: no verdict for {', '.join(missing)}")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()

    met = {}
    print(f"{'seed':>5} " + " ".join(f"{name:>11}" for name in CHECKS))
    for path in arguments.results:
        seed = os.path.basename(os.path.dirname(path)).split("-", 1)[1]
        verdicts = read(path)
        met[seed] = all(status == 0 for status in verdicts.values())
        print(f"{seed:>5} " + " ".join(f"{'pass' if verdicts[name] == 0 else 'FAIL':>11}" for name in CHECKS))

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

    others = [seed for seed in met if seed != arguments.committed and met[seed]]
    if not met.get(arguments.committed):
        print(f"full FAILED: the committed seed {arguments.committed} does not meet every check")
        return 1
    if not others:
        print("full FAILED: none of the other seeds meets every check")
        return 1
    print(f"full met on the committed seed {arguments.committed} and on seeds {', '.join(others)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
