#!/usr/bin/env python3
"""Trigger size by difference, from the trace unit synthesized alone.

The unit is synthesized as it stands and again with the trigger stubbed out,
and the trigger's LUTs and flip-flops are compared with the limits two ways:
against the stubbed unit of the same sources, and against the trace unit of
commit e57227c, the figure that every release since 1.1 has been measured
from. Run with --measure-commit to synthesize a commit's unit and print the
figures that BASELINE holds."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Trace unit at e57227c, before the trigger (runs/trigger-size.md).
BASELINE = {"commit": "e57227c", "luts": 2437, "flip_flops": 2308}

# Trigger cells in the transmit bridges, tracker, bank and subsystem, measured
# at 2662fa9 (runs/trigger-size.md).
OTHER_UNITS = {"luts": 16, "flip_flops": 28}

LIMITS = [
    # name, measure, quantity, limit, inclusive
    ("stub_luts_243", "stub", "luts", 243, False),
    ("stub_flip_flops_230", "stub", "flip_flops", 230, False),
    ("baseline_luts_291", "baseline", "luts", 291, True),
    ("baseline_luts_243", "baseline", "luts", 243, False),
    ("baseline_flip_flops_230", "baseline", "flip_flops", 230, False),
]


class Unchecked(Exception):
    pass


def unit_sources(root):
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-C", os.path.join(root, "rtl/trace/tests"),
         "--eval", "print-sources: ; @echo $(ECP5_SOURCES)", "print-sources"],
        capture_output=True, text=True)
    sources = result.stdout.split()
    if result.returncode != 0 or not sources:
        raise Unchecked(f"cannot read the trace unit's sources from rtl/trace/tests/Makefile: {result.stderr.strip()}")
    return sources


def synthesize(sources, folder):
    os.makedirs(folder, exist_ok=True)
    stat = os.path.join(folder, "stat.txt")
    script = (f"read_slang --top trace_unit {' '.join(sources)}; "
              f"synth_ecp5 -nowidelut -top trace_unit; tee -q -o {stat} stat")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "synth.log"), "-p", script],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"), timeout=1800)
    if result.returncode != 0:
        raise Unchecked(f"yosys failed in {folder}, see synth.log")
    cells = {}
    with open(stat) as handle:
        for line in handle:
            found = re.match(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF)\s*$", line)
            if found:
                cells[found.group(2)] = int(found.group(1))
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        raise Unchecked(f"{stat}: no LUT4 or TRELLIS_FF count")
    return {"lut4": cells["LUT4"], "ccu2c": cells.get("CCU2C", 0),
            "luts": cells["LUT4"] + 2 * cells.get("CCU2C", 0), "flip_flops": cells["TRELLIS_FF"]}


def replace_once(text, old, new, path):
    if text.count(old) != 1:
        raise Unchecked(f"the stub no longer matches {path}: '{old.strip()}' found {text.count(old)} times")
    return text.replace(old, new)


def stub_sources(sources, folder):
    """Copies of the trigger and the unit with the trigger taken out.

    The trigger module keeps its ports and drives every output low, and the
    unit never takes a trigger arm, so the ring capture, its pad mask and the
    trigger's read registers fall away in synthesis as well."""
    os.makedirs(folder, exist_ok=True)
    stubbed = []
    for source in sources:
        name = os.path.basename(source)
        if name not in ("trace_trigger.sv", "trace_unit.sv"):
            stubbed.append(source)
            continue
        with open(source) as handle:
            text = handle.read()
        if name == "trace_trigger.sv":
            header = text[:text.index(");") + 2]
            outputs = re.findall(r"output\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", header)
            if len(outputs) != 8:
                raise Unchecked(f"the stub expects 8 outputs of trace_trigger, found {len(outputs)}")
            text = header + "\n" + "".join(f"  assign {output} = '0;\n" for output in outputs) + "\nendmodule\n"
        else:
            text = replace_once(text, "assign trigger_arm            = trigger_settings_write && bus_write_data[31];",
                                "assign trigger_arm            = 1'b0;", source)
        copy = os.path.join(folder, name)
        with open(copy, "w") as handle:
            handle.write(text)
        stubbed.append(copy)
    return stubbed


def measure_commit(commit, folder):
    tree = os.path.join(folder, "tree")
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    archive = subprocess.run(["git", "-C", ROOT, "archive", commit], capture_output=True)
    if archive.returncode != 0:
        raise Unchecked(f"git archive {commit} failed: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", tree], input=archive.stdout, check=True)
    figures = synthesize(unit_sources(tree), os.path.join(folder, "synth"))
    print(f"trace unit at {commit}: {figures['luts']} LUTs ({figures['lut4']} LUT4, {figures['ccu2c']} CCU2C), "
          f"{figures['flip_flops']} flip-flops")


def check(folder):
    sources = unit_sources(ROOT)
    unit = synthesize(sources, os.path.join(folder, "unit"))
    stub = synthesize(stub_sources(sources, os.path.join(folder, "stub-sources")), os.path.join(folder, "stub"))
    trigger = {
        "stub": {quantity: unit[quantity] - stub[quantity] + OTHER_UNITS[quantity] for quantity in ("luts", "flip_flops")},
        "baseline": {quantity: unit[quantity] - BASELINE[quantity] + OTHER_UNITS[quantity]
                     for quantity in ("luts", "flip_flops")},
    }

    print(f"{'':34} {'LUT4':>6} {'CCU2C':>6} {'LUTs':>6} {'FFs':>6}")
    for name, figures in (("trace unit", unit), ("trace unit, trigger stubbed", stub)):
        print(f"{name:34} {figures['lut4']:6} {figures['ccu2c']:6} {figures['luts']:6} {figures['flip_flops']:6}")
    print(f"{'trace unit at ' + BASELINE['commit']:34} {'':6} {'':6} {BASELINE['luts']:6} {BASELINE['flip_flops']:6}")
    print(f"{'other units':34} {'':6} {'':6} {OTHER_UNITS['luts']:6} {OTHER_UNITS['flip_flops']:6}")
    print(f"{'trigger against the stub':34} {'':6} {'':6} {trigger['stub']['luts']:6} {trigger['stub']['flip_flops']:6}")
    print(f"{'trigger against ' + BASELINE['commit']:34} {'':6} {'':6} "
          f"{trigger['baseline']['luts']:6} {trigger['baseline']['flip_flops']:6}")

    failed = 0
    for name, measure, quantity, limit, inclusive in LIMITS:
        figure = trigger[measure][quantity]
        met = figure <= limit if inclusive else figure < limit
        failed += not met
        relation = "at most" if inclusive else "under"
        print(f"{'PASS' if met else 'FAIL'} {name} {figure} {quantity.replace('_', '-')}, {relation} {limit}")
    print(f"{len(LIMITS) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--measure-commit", help="print the trace unit's figures at this commit and stop")
    arguments = parser.parse_args()
    try:
        if arguments.measure_commit:
            measure_commit(arguments.measure_commit, arguments.build)
            return 0
        return 0 if check(arguments.build) else 1
    except (Unchecked, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL trigger_size not checked: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
