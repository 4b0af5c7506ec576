#!/usr/bin/env python3
import argparse
import re
import shlex
import sys

from verdict import conclude

REQUIRED = [["--85k"], ["--package", "CABGA381"], ["--speed", "8"]]
FORBIDDEN = ["--lpf-allow-unconstrained", "--timing-allow-fail", "--force", "-f", "--ignore-loops",
             "--ignore-rel-clk", "--no-tmdriv"]
DEVICE_LUTS = 83640
# The whole design is placed with every multiplier fixed by the floorplan
# script (fpga/multiplier_floorplan.py). Its report goes to nextpnr's standard
# output, which the route keeps beside the log.
FLOORPLAN = "fpga/multiplier_floorplan.py"


def contains(words, sequence):
    return any(words[index:index + len(sequence)] == sequence for index in range(len(words)))


def check(command_path, log_path, out_of_context, output_path=None):
    findings = []
    try:
        words = shlex.split(open(command_path).read())
        log = open(log_path, errors="replace").read()
        output = open(output_path, errors="replace").read() if output_path else ""
    except (OSError, ValueError) as error:
        return [f"cannot read the recorded command, log or output: {error}"]

    if not words or not words[0].endswith("nextpnr-ecp5"):
        findings.append(f"{command_path} does not record a nextpnr-ecp5 command")
    for sequence in REQUIRED:
        if not contains(words, sequence):
            findings.append(f"the command lacks '{' '.join(sequence)}'")
    for option in FORBIDDEN:
        if option in words:
            findings.append(f"the command uses {option}")
    if out_of_context != ("--out-of-context" in words):
        findings.append("the command and the stage disagree on --out-of-context")
    if not out_of_context and not contains(words, ["--lpf", "fpga/top.lpf"]):
        findings.append("the command does not read fpga/top.lpf")

    placed = not out_of_context and "--pack-only" not in words
    if placed and not contains(words, ["--pre-place", FLOORPLAN]):
        findings.append(f"the command places the design without --pre-place {FLOORPLAN}")
    if contains(words, ["--pre-place", FLOORPLAN]):
        fixed = re.findall(r"multiplier floorplan: (\d+) of (\d+) multipliers fixed", output)
        if not fixed:
            findings.append("nextpnr's output does not report the multiplier floorplan")
        elif any(done != total for done, total in fixed):
            findings.append(f"the floorplan fixed {fixed[-1][0]} of {fixed[-1][1]} multipliers")

    # The packer's utilization lines name the die size, which confirms the
    # device that the command selected.
    sizes = set(re.findall(r"Total LUT4s:\s+\d+/(\d+)", log))
    if sizes != {str(DEVICE_LUTS)}:
        findings.append(f"the log reports LUT capacity {sorted(sizes) or 'nowhere'}, not {DEVICE_LUTS}")
    for ignored in re.findall(r"Warning: net '([^']+)' does not exist in design, ignoring clock constraint", log):
        findings.append(f"the clock constraint on '{ignored}' names no net of the design")
    if "Info: Program finished normally." not in log:
        findings.append("nextpnr did not finish normally")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--output", help="nextpnr's standard output, which holds the floorplan report")
    parser.add_argument("--out-of-context", action="store_true")
    arguments = parser.parse_args()
    return conclude("flow", lambda: check(arguments.command, arguments.log, arguments.out_of_context, arguments.output),
                    "flow settings complete")


if __name__ == "__main__":
    sys.exit(main())
