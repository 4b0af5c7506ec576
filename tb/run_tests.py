#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def parse_list(path):
    entries = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] not in ("self", "dut", "inject-self", "inject-dut", "long", "inject-long"):
                sys.exit(f"{path}:{number}: unknown kind {words[0]}")
            entries.append(words)
    return entries


def listed_names(binary):
    if not os.access(binary, os.X_OK):
        return None
    result = subprocess.run([binary, "--list"], capture_output=True, text=True, timeout=60)
    return set(result.stdout.split()) if result.returncode == 0 else None


def binary_of(entry):
    return "self" if entry[0].endswith("self") else "dut"


def run(entry, binaries, build, timeout, cases):
    kind = entry[0]
    binary = binaries[binary_of(entry)]
    test = entry[1]
    name = test if kind in ("self", "dut", "long") else f"{test}/{entry[2]}"
    log = os.path.join(build, "results", name.replace("/", "--") + ".log")
    if not os.access(binary, os.X_OK):
        return name, False, f"testbench {os.path.basename(binary)} not built", 0.0, 0

    command = [binary, test, "--cases", cases] + entry[3 if kind.startswith("inject") else 2:]
    if kind.startswith("inject"):
        command += ["--inject", entry[2]]
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
        code = None
    seconds = time.time() - start
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n" + output)

    lines = output.strip().splitlines()
    last = lines[-1] if lines else ""
    errors = sum(1 for line in lines if line.startswith("error:"))
    if code is None:
        return name, False, f"timed out after {timeout} s", seconds, errors

    # A planted fault passes only when the test ran its checks and one failed
    if kind.startswith("inject"):
        caught = code == 1 and last.startswith("FAIL") and errors > 0
        return name, caught, "fault caught" if caught else f"fault not caught: {last}", seconds, errors
    passed = code == 0 and last.startswith("PASS")
    reason = last if passed else next((l for l in lines if l.startswith("error:")), last or f"exit {code}")
    return name, passed, reason, seconds, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--self", dest="self_binary", required=True)
    parser.add_argument("--dut", dest="dut_binary", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--jobs", type=int, default=max(1, len(os.sched_getaffinity(0)) - 1))
    parser.add_argument("--timeout", type=int, default=420)
    parser.add_argument("--only", default="")
    parser.add_argument("--full-length", action="store_true", help="run the long kinds instead of the others")
    arguments = parser.parse_args()

    entries = parse_list(arguments.list)
    # Full-length runs are listed beside the short ones, so that every test a
    # binary offers is named, and only one of the two sets runs.
    chosen = [e for e in entries if e[0].endswith("long") == arguments.full_length]
    if arguments.only:
        chosen = [e for e in chosen if e[1] == arguments.only or e[0] == arguments.only]
    os.makedirs(os.path.join(arguments.build, "results"), exist_ok=True)
    binaries = {"self": arguments.self_binary, "dut": arguments.dut_binary}

    results = []

    # Every test a binary offers must be in the list, so none is left out unseen
    for kind, binary in binaries.items():
        offered = listed_names(binary)
        if offered is None:
            continue
        named = {e[1] for e in entries if binary_of(e) == kind and not e[0].startswith("inject")}
        for missing in sorted(offered - named):
            if not arguments.only:
                results.append((f"{missing}", False, f"offered by {os.path.basename(binary)} but not listed", 0.0, 0))
        for unknown in sorted(named - offered):
            results.append((unknown, False, f"listed but not offered by {os.path.basename(binary)}", 0.0, 0))
        chosen = [e for e in chosen if not (binary_of(e) == kind and e[1] in named - offered)]

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run, e, binaries, arguments.build, arguments.timeout, arguments.cases)
                   for e in chosen]
        for future in futures:
            results.append(future.result())

    # A planted fault in a test that fails without it must add errors of its own
    failing = {r[0]: r[4] for r in results if "/" not in r[0] and not r[1]}
    for index, (name, ok, reason, seconds, errors) in enumerate(results):
        clean = failing.get(name.split("/")[0])
        if "/" in name and ok and clean is not None and errors <= clean:
            results[index] = (name, False, f"fault not caught: {errors} errors, {clean} without it", seconds, errors)

    passed = sum(1 for r in results if r[1])
    failed = len(results) - passed
    for name, ok, reason, seconds, _ in results:
        print(f"{'PASS' if ok else 'FAIL'} {name:44s} {seconds:6.1f} s  {reason}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
