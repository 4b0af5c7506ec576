#!/usr/bin/env python3
import argparse
import os
import re
import sys

# verilator_coverage --annotate marks each counted line with its count, at
# least six digits wide, and a '%' in front of the count when the line was
# never reached. Other lines are indented by eight spaces, and a line of
# neither form stops the count, so that no line is skipped unseen.
MARK = re.compile(r"^([ %~+-])(\d{6,})\s")
PLAIN = re.compile(r"^( {8}|//      // verilator_coverage annotation|$)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--annotated", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--target", type=float, required=True)
    arguments = parser.parse_args()

    rtl_files = set()
    for folder, _, names in os.walk(arguments.root):
        if "tests" not in folder.split(os.sep):
            rtl_files.update(n for n in names if n.endswith(".sv"))

    totals = {}
    for folder, _, names in os.walk(arguments.annotated):
        for name in names:
            if name not in rtl_files:
                continue
            hit = missed = 0
            with open(os.path.join(folder, name), errors="replace") as annotated:
                for number, line in enumerate(annotated, 1):
                    match = MARK.match(line)
                    if not match:
                        if not PLAIN.match(line.rstrip("\n")):
                            print(f"line coverage: {name}:{number}: line not understood: {line.rstrip()[:60]}")
                            return 1
                        continue
                    if match.group(1) == "%" or int(match.group(2)) == 0:
                        missed += 1
                    else:
                        hit += 1
            totals[name] = (hit, missed)

    if not totals:
        print("line coverage: no annotated RTL file found")
        return 1
    hit = sum(h for h, _ in totals.values())
    total = hit + sum(m for _, m in totals.values())
    for name, (h, m) in sorted(totals.items(), key=lambda item: item[1][0] / max(1, sum(item[1]))):
        print(f"{name:36s} {h:6d} of {h + m:6d} lines  {100.0 * h / max(1, h + m):5.1f}%")
    # Files of continuous assignments and instances only have no counted line
    for name in sorted(rtl_files - set(totals)):
        print(f"{name:36s} no counted line")
    percent = 100.0 * hit / max(1, total)
    print(f"line coverage {percent:.1f}% of {total} lines (target {arguments.target:.0f}%)")
    return 0 if percent >= arguments.target else 1


if __name__ == "__main__":
    sys.exit(main())
