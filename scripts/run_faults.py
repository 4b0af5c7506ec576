#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time

import check_constraints
import plant_faults
import verdict

MINIMUM_FAULTS = 3
SETTINGS_KINDS = {"constraint", "flow"}


def tree_files(root):
    if os.path.isdir(os.path.join(root, ".git")):
        listing = subprocess.run(["git", "-C", root, "ls-files", "-co", "--exclude-standard", "-z"],
                                 capture_output=True, text=True, check=True).stdout
        return sorted(name for name in listing.split("\0") if name)
    files = []
    for base, directories, names in os.walk(root):
        directories[:] = [name for name in directories if name not in ("build", ".git")]
        files.extend(os.path.relpath(os.path.join(base, name), root) for name in names)
    return sorted(files)


def copy_tree(root, destination):
    shutil.rmtree(destination, ignore_errors=True)
    for name in tree_files(root):
        source = os.path.join(root, name)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


# A BUILD given to the top make reaches every make below it through the
# environment, so each mutant is given a build folder of its own, or the
# concurrent faults would share one testbench build.
def make(directory, target, stages, log_path, timeout, build=None):
    command = ["make", "--no-print-directory", "-C", directory, target, f"STAGES={stages}"]
    if build:
        command.append(f"BUILD={build}")
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ntimed out after {timeout} s\n")
            return None


def passing_tests(log_path):
    """Names of the tests that a check's log reports as passed."""
    try:
        lines = open(log_path, errors="replace").read().split("\n")
    except OSError:
        return set()
    return {found.group(2) for found in map(re.compile(r"^(PASS|FAIL)\s+(\S+)").match, lines)
            if found and found.group(1) == "PASS"}


def builds(row, tree, work, stages):
    """A fault that the tools cannot read is no fault of the design, so it is
    told apart from a fault that a check catches."""
    if row["kind"] in ("rtl", "cell", "board"):
        return make(tree, "elaborate", stages, os.path.join(work, "elaborate.log"), 600,
                    os.path.join(tree, "build")) == 0
    if row["kind"] == "constraint":
        try:
            check_constraints.parse_lpf(os.path.join(tree, row["file"]))
            return True
        except verdict.Unchecked:
            return False
    return subprocess.run(["make", "-n", "-C", tree, "pack"], capture_output=True).returncode == 0


def root_build(root):
    return os.path.join(root, os.environ.get("BUILD", "build"))


def elaborate(tree, log_path, build):
    command = ["make", "--no-print-directory", "-B", "-C", tree, "elaborated", f"BUILD={build}"]
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


EQUIVALENCE_TIMEOUT = 1800
BASELINE_LOCK = threading.Lock()
BASELINE_NETLISTS = {}


def equivalent(root, tree, work):
    """Proves with yosys that the fault leaves the elaborated logic of both
    builds unchanged. Anything short of a proof leaves the fault missed."""
    tree = os.path.abspath(tree)
    with BASELINE_LOCK:
        if "done" not in BASELINE_NETLISTS:
            BASELINE_NETLISTS["done"] = elaborate(root, os.path.join(os.path.dirname(work), "baseline-elaborated.log"),
                                                  root_build(root))
    if not BASELINE_NETLISTS["done"]:
        return False, "the unmodified tree does not elaborate"
    if not elaborate(tree, os.path.join(work, "elaborated.log"), os.path.join(tree, "build")):
        return False, "the mutant does not elaborate"
    # Identical elaborated netlists are equal without a proof run.
    identical = True
    for build in ("board", "behavioral"):
        with open(os.path.join(root_build(root), "flow", f"elaborated-{build}.il"), "rb") as gold, \
             open(os.path.join(tree, "build", "flow", f"elaborated-{build}.il"), "rb") as gate:
            identical = identical and gold.read() == gate.read()
    if identical:
        return True, "both builds elaborate to netlists identical to the unmodified design's"
    for build, top in (("board", "top"), ("behavioral", "dpd_subsystem")):
        gold = os.path.join(root_build(root), "flow", f"elaborated-{build}.il")
        gate = os.path.join(tree, "build", "flow", f"elaborated-{build}.il")
        script = (f"read_rtlil {gold}; rename {top} gold; design -stash gold; "
                  f"read_rtlil {gate}; rename {top} gate; design -copy-from gold -as gold gold; tribuf -formal; async2sync; "
                  "equiv_make gold gate equiv; hierarchy -top equiv; equiv_struct; equiv_simple -seq 4; "
                  "equiv_induct -seq 4; equiv_status -assert")
        with open(os.path.join(work, f"equivalence-{build}.log"), "w") as log:
            try:
                status = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                        timeout=EQUIVALENCE_TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                return False, f"the {build} build was not proved equal within {EQUIVALENCE_TIMEOUT} s"
        if status != 0:
            return False, f"the {build} build differs or is not proved equal"
    return True, "both builds are proved equal to the unmodified design"


def run_fault(row, root, work_root, stages, baseline, timeout):
    work = os.path.join(work_root, f"fault-{row['id']}")
    tree = os.path.join(work, "tree")
    os.makedirs(work, exist_ok=True)
    copy_tree(root, tree)
    found, reason = plant_faults.locate(tree, row)
    if found is None:
        return row, "not found", reason, []
    with open(os.path.join(tree, found["file"]), "w") as handle:
        handle.write(found["text"])
    where = f"{found['file']}:{found['index'] + 1}" + (" (followed)" if found["followed"] else "")
    if row["kind"] in ("rtl", "cell", "board") and baseline.get("elaborate") != 0:
        return row, "undecided", f"{where}, the unmodified tree does not elaborate", []
    if not builds(row, tree, work, stages):
        return row, "does not build", where, []

    # Where a check already fails on the unmodified tree, only its tests that
    # pass there can catch the fault.
    caught_by = []
    undecided = []
    for check in row["checks"].split(";"):
        reference = passing_tests(os.path.join(os.path.dirname(work), f"baseline-{check}.log"))
        if baseline.get(check) != 0 and not reference:
            undecided.append(f"the check '{check}' fails on the unmodified tree")
            continue
        status = make(tree, check, stages, os.path.join(work, f"{check}.log"), timeout, os.path.join(tree, "build"))
        if status is None:
            undecided.append(f"the check '{check}' timed out")
        elif baseline.get(check) == 0:
            if status != 0:
                caught_by.append(check)
        else:
            failing = sorted(reference - passing_tests(os.path.join(work, f"{check}.log")))
            if failing:
                caught_by.append(f"{check} ({', '.join(failing[:3])}{' and more' if len(failing) > 3 else ''})")
    if caught_by:
        return row, "caught", where, caught_by
    if undecided:
        return row, "undecided", f"{where}, {'; '.join(undecided)}", caught_by
    if row["kind"] in ("rtl", "cell", "board"):
        proved, reason = equivalent(root, tree, work)
        if proved:
            return row, "equivalent", f"{where}, {reason}", caught_by
        return row, "missed", f"{where}, {reason}", caught_by
    return row, "missed", where, caught_by


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    root = os.getcwd()
    rows = plant_faults.load_table(arguments.table)
    active = [row for row in rows if row["status"] == "active"]
    for row in rows:
        if row["status"] != "active":
            print(f"fault {row['id']:>3} {row['status']}: {row['note']}")
    if not active:
        print("no active planted fault in the table")
        return 1
    os.makedirs(arguments.work, exist_ok=True)

    start = time.time()
    baseline = {}
    if any(row["kind"] in ("rtl", "cell", "board") for row in active):
        baseline["elaborate"] = make(root, "elaborate", arguments.stages,
                                     os.path.join(arguments.work, "baseline-elaborate.log"), arguments.timeout)
        print(f"baseline elaborate: {'passes' if baseline['elaborate'] == 0 else 'FAILS'}")
    for check in sorted({check for row in active for check in row["checks"].split(";")}):
        baseline[check] = make(root, check, arguments.stages,
                               os.path.join(arguments.work, f"baseline-{check}.log"), arguments.timeout)
        print(f"baseline {check}: {'passes' if baseline[check] == 0 else 'FAILS'}")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_fault, row, root, arguments.work, arguments.stages, baseline, arguments.timeout)
                   for row in active]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())

    results.sort(key=lambda result: int(result[0]["id"]))
    for row, verdict, where, caught_by in results:
        detail = f"by {', '.join(caught_by)}" if caught_by else where
        print(f"fault {row['id']:>3} {row['kind']:10} {row['operator']:18} {verdict.upper():15} {detail}")
        if verdict != "caught":
            print(f"          {row['file']}: {row['line']}  ->  {row['mutated']}")
            if verdict == "equivalent":
                print("          record it with plant_faults.py mark --status equivalent and draw another row")

    caught = [row for row, verdict, _, _ in results if verdict == "caught"]
    settings = [row for row in caught if row["kind"] in SETTINGS_KINDS]
    problems = []
    if len(caught) != len(results):
        problems.append(f"{len(results) - len(caught)} of {len(results)} active faults are not caught")
    if len(caught) < MINIMUM_FAULTS:
        problems.append(f"only {len(caught)} faults caught, at least {MINIMUM_FAULTS} are needed")
    if not settings:
        problems.append("no caught fault lies in the constraints or the flow settings")
    for problem in problems:
        print(f"faults FAILED: {problem}")
    print(f"faults: {len(caught)} caught, {len(results) - len(caught)} not caught, {time.time() - start:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
