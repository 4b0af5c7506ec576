#!/usr/bin/env python3
import argparse
import csv
import difflib
import os
import random
import re
import sys

import fault_operators

FIELDS = ["id", "draw", "kind", "file", "operator", "line", "above", "below", "mutated", "checks", "status", "note"]
CHECKS = {
    "rtl": "lint;tb-test",
    "board": "lint;pack",
    "cell": "lint;tb-test;lockstep",
    "constraint": "pack",
    "flow": "pack",
}
OPERATORS = {
    "rtl": fault_operators.RTL_OPERATORS,
    "board": fault_operators.RTL_OPERATORS,
    "cell": fault_operators.RTL_OPERATORS,
    "constraint": fault_operators.CONSTRAINT_OPERATORS,
    "flow": fault_operators.FLOW_OPERATORS,
}
SEED = 20261221
FOLLOW_THRESHOLD = 0.75


def design_files(root):
    files = []
    for folder, kind in (("rtl", "rtl"), ("cells", "cell")):
        for base, directories, names in os.walk(os.path.join(root, folder)):
            directories[:] = sorted(name for name in directories if name not in ("test", "tests", "tb"))
            files.extend((os.path.relpath(os.path.join(base, name), root), kind)
                         for name in sorted(names) if name.endswith(".sv"))
    board = os.path.join(root, "fpga")
    for name in sorted(os.listdir(board) if os.path.isdir(board) else []):
        if name.endswith(".sv"):
            files.append((f"fpga/{name}", "board" if name == "top.sv" else "rtl"))
        elif name.endswith(".lpf"):
            files.append((f"fpga/{name}", "constraint"))
    files.append(("Makefile", "flow"))
    files.append(("scripts/clock_targets.csv", "flow"))
    return [(path, kind) for path, kind in files if os.path.exists(os.path.join(root, path))]


def read_lines(root, path):
    with open(os.path.join(root, path)) as handle:
        return handle.read().split("\n")


def neighbour(lines, index, step):
    index += step
    while 0 <= index < len(lines):
        if lines[index].strip():
            return lines[index].strip()
        index += step
    return ""


def is_comment(line):
    text = line.strip()
    return not text or text.startswith("//") or text.startswith("#")


def candidates(root, path, kind):
    lines = read_lines(root, path)
    found = []
    for index, line in enumerate(lines):
        if is_comment(line):
            continue
        for name, operator in sorted(OPERATORS[kind].items()):
            mutations = operator(line, lines[max(0, index - 40):index])
            if mutations:
                found.append((index, name, mutations))
    return lines, found


def load_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit(f"{path}: row {row.get('id')} does not have the columns {FIELDS}")
    return rows


def save_table(path, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(root, rows, count, kinds, only=()):
    draw_number = 1 + max([int(row["draw"]) for row in rows] or [0])
    generator = random.Random(SEED + draw_number)
    taken = {(row["file"], row["line"].strip()) for row in rows}
    files = design_files(root)
    unknown = sorted(set(only) - {path for path, kind in files})
    if unknown:
        raise SystemExit(f"not a design file: {', '.join(unknown)}")
    pool = {}
    for path, kind in files:
        if only and path not in only:
            continue
        lines, found = candidates(root, path, kind)
        for index, name, mutations in found:
            if (path, lines[index].strip()) in taken:
                continue
            pool.setdefault(kind, []).append((path, kind, lines, index, name, mutations))

    added = []
    for kind in kinds:
        choices = pool.get(kind, [])
        if not choices:
            raise SystemExit(f"no line of kind '{kind}' to draw from")
        path, kind, lines, index, name, mutations = generator.choice(choices)
        choices.remove((path, kind, lines, index, name, mutations))
        mutated = generator.choice(mutations)
        row = {
            "id": str(1 + max([int(row["id"]) for row in rows + added] or [0])),
            "draw": str(draw_number),
            "kind": kind,
            "file": path,
            "operator": name,
            "line": lines[index].strip(),
            "above": neighbour(lines, index, -1),
            "below": neighbour(lines, index, 1),
            "mutated": mutated.strip(),
            "checks": CHECKS[kind],
            "status": "active",
            "note": "",
        }
        taken.add((path, lines[index].strip()))
        added.append(row)
    return added


def similarity(first, second):
    return difflib.SequenceMatcher(None, first, second).ratio()


def locate(root, row):
    """Finds the row's line by content and context and returns the file,
    the line index and the mutated file text, or a reason it cannot."""
    kind = row["kind"]
    paths = [row["file"]] + [path for path, other in design_files(root) if other == kind and path != row["file"]]
    best = None
    for path in paths:
        if not os.path.exists(os.path.join(root, path)):
            continue
        lines = read_lines(root, path)
        for index, line in enumerate(lines):
            if is_comment(line):
                continue
            score = similarity(line.strip(), row["line"])
            if score < FOLLOW_THRESHOLD - 0.25:
                continue
            context = (similarity(neighbour(lines, index, -1), row["above"])
                       + similarity(neighbour(lines, index, 1), row["below"])) / 2
            total = 0.7 * score + 0.3 * context + (0.01 if path == row["file"] else 0)
            if best is None or total > best[0]:
                best = (total, path, index, lines)
    if best is None or best[0] < FOLLOW_THRESHOLD:
        return None, "its line is no longer in the design"
    _, path, index, lines = best
    line = lines[index]
    operator = fault_operators.OPERATORS[row["operator"]]
    mutations = operator(line, lines[max(0, index - 40):index])
    if not mutations:
        return None, f"operator {row['operator']} no longer applies to '{line.strip()}'"
    mutated = max(mutations, key=lambda text: similarity(text.strip(), row["mutated"]))
    followed = line.strip() != row["line"] or path != row["file"]
    lines = list(lines)
    lines[index] = mutated
    return {"file": path, "index": index, "original": line, "mutated": mutated,
            "followed": followed, "text": "\n".join(lines)}, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--table", default="tests/faults/table.csv")
    commands = parser.add_subparsers(dest="command", required=True)
    add = commands.add_parser("draw", help="append new rows to the table")
    add.add_argument("--rtl", type=int, default=0)
    add.add_argument("--board", type=int, default=0)
    add.add_argument("--cell", type=int, default=0)
    add.add_argument("--constraint", type=int, default=0)
    add.add_argument("--flow", type=int, default=0)
    add.add_argument("--file", action="append", default=[], help="draw only from this file, repeated for more")
    mark = commands.add_parser("mark", help="record a row as equivalent or retired, with its reason")
    mark.add_argument("--id", required=True)
    mark.add_argument("--status", choices=["equivalent", "retired"], required=True)
    mark.add_argument("--note", required=True)
    commands.add_parser("show", help="locate every active row in the tree")
    arguments = parser.parse_args()

    rows = load_table(arguments.table)
    if arguments.command == "draw":
        kinds = (["rtl"] * arguments.rtl + ["board"] * arguments.board + ["cell"] * arguments.cell
                 + ["constraint"] * arguments.constraint + ["flow"] * arguments.flow)
        added = draw(arguments.root, rows, 0, kinds, arguments.file)
        save_table(arguments.table, rows + added)
        for row in added:
            print(f"{row['id']:>3} {row['kind']:10} {row['operator']:18} {row['file']}: {row['line']}  ->  {row['mutated']}")
    elif arguments.command == "mark":
        matches = [row for row in rows if row["id"] == arguments.id]
        if not matches:
            raise SystemExit(f"no row {arguments.id}")
        matches[0]["status"] = arguments.status
        matches[0]["note"] = arguments.note
        save_table(arguments.table, rows)
    else:
        status = 0
        for row in rows:
            if row["status"] != "active":
                print(f"{row['id']:>3} {row['status']}: {row['note']}")
                continue
            found, reason = locate(arguments.root, row)
            if found is None:
                status = 1
                print(f"{row['id']:>3} NOT FOUND: {reason}")
            else:
                where = f"{found['file']}:{found['index'] + 1}"
                print(f"{row['id']:>3} {'followed to' if found['followed'] else 'at'} {where}: {found['mutated'].strip()}")
        return status
    return 0


if __name__ == "__main__":
    sys.exit(main())
