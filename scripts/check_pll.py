#!/usr/bin/env python3
import argparse
import json
import re
import sys

from verdict import Unchecked, conclude

VCO_RANGE = (400.0, 800.0)
PFD_RANGE = (3.125, 400.0)
CORNERS = {"upper left": "UL", "upper right": "UR", "lower left": "LL", "lower right": "LR"}
HEADING = "PLL settings"


def table_rows(text):
    lines = text.splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == HEADING)
    except StopIteration:
        raise Unchecked(f"no section '{HEADING}'")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index].strip())]
    if len(rules) < 3:
        raise Unchecked(f"section '{HEADING}' has no complete table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    header = [lines[rules[0] + 1][a:b].strip() for a, b in spans]

    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [line[a:b if i + 1 < len(spans) else None].strip() for i, (a, b) in enumerate(spans)]
        if cells[0] and not cells[0].startswith("("):
            rows.append({name: [cell] if cell else [] for name, cell in zip(header, cells)})
        elif rows:
            for name, cell in zip(header, cells):
                if cell:
                    rows[-1][name].append(cell)
        else:
            raise Unchecked(f"unparsed table line: {line.strip()}")
    return [{name: " ".join(parts) for name, parts in row.items()} for row in rows]


def number(text, what):
    match = re.search(r"\d+(\.\d+)?", text)
    if not match:
        raise Unchecked(f"no number in the {what} column: '{text}'")
    return float(match.group())


def parameter(cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        return None
    return int(value, 2) if re.fullmatch(r"[01]+", value) else value


def check(spec_path, routed_path):
    try:
        text = open(spec_path).read()
        design = json.load(open(routed_path))
    except (OSError, ValueError) as error:
        raise Unchecked(f"cannot read the inputs: {error}")
    rows = table_rows(text)
    if not rows:
        raise Unchecked("the PLL table has no rows")
    cells = {name: cell for module in design.get("modules", {}).values()
             for name, cell in module.get("cells", {}).items() if cell.get("type") == "EHXPLLL"}

    findings = []
    for row in rows:
        words = row["PLL"].split()
        instance = f"{words[0].lower()}_pll"
        matches = [name for name in cells if name.split(".")[-1] == instance]
        if len(matches) != 1:
            findings.append(f"{row['PLL']}: {len(matches)} EHXPLLL cells named {instance}")
            continue
        cell = cells[matches[0]]

        input_rate = number(row["Input"], "Input")
        expected = {"CLKI_DIV": int(number(row["CLKI_DIV"], "CLKI_DIV")),
                    "CLKFB_DIV": int(number(row["CLKFB_DIV"], "CLKFB_DIV")),
                    "FEEDBK_PATH": row["Feedback"].split()[0]}
        outputs = re.findall(r"\b(OP|OS|OS2|OS3)\s*/(\d+)", row["Outputs"])
        if not outputs:
            raise Unchecked(f"{row['PLL']}: no output in '{row['Outputs']}'")
        for output, divider in outputs:
            expected[f"CLK{output}_DIV"] = int(divider)
            expected[f"CLK{output}_ENABLE"] = "ENABLED"
        for name, value in expected.items():
            actual = parameter(cell, name)
            if actual != value:
                findings.append(f"{row['PLL']}: {name} is {actual}, the table gives {value}")

        feedback = expected["FEEDBK_PATH"]
        feedback_divider = parameter(cell, f"{feedback}_DIV")
        if not isinstance(feedback_divider, int):
            findings.append(f"{row['PLL']}: feedback {feedback} has no divider")
            continue
        pfd = input_rate / parameter(cell, "CLKI_DIV")
        vco = pfd * parameter(cell, "CLKFB_DIV") * feedback_divider
        for label, value, limits in (("VCO", vco, VCO_RANGE), ("PFD", pfd, PFD_RANGE)):
            stated = number(row[label], label)
            if abs(value - stated) > 0.01:
                findings.append(f"{row['PLL']}: the settings give a {label} of {value:.2f} MHz, the table {stated}")
            if not limits[0] <= value <= limits[1]:
                findings.append(f"{row['PLL']}: {label} {value:.2f} MHz outside {limits[0]} to {limits[1]} MHz")

        corner = next((code for words, code in CORNERS.items() if f"({words})" in row["PLL"]), None)
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            findings.append(f"{row['PLL']}: {matches[0]} is not placed")
        elif corner and not bel.endswith(f"EHXPLL_{corner}"):
            findings.append(f"{row['PLL']}: placed at {bel}, the table gives the {corner} corner")
        else:
            print(f"{row['PLL']}: {bel}, PFD {pfd:.2f} MHz, VCO {vco:.2f} MHz")

    for name in cells:
        if not any(name.split(".")[-1] == f"{row['PLL'].split()[0].lower()}_pll" for row in rows):
            findings.append(f"{name} is an EHXPLLL that the table does not list")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True)
    parser.add_argument("--routed", required=True)
    arguments = parser.parse_args()
    return conclude("pll", lambda: check(arguments.spec, arguments.routed), "PLL settings match the specification")


if __name__ == "__main__":
    sys.exit(main())
