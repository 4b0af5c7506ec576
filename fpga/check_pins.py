#!/usr/bin/env python3
"""Check the board pin plan in top.lpf against the package database and the bank plan."""

import argparse
import json
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
DEFAULT_DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

# BANK PLAN
# port pattern: (side, banks, I/O standard, pair position, required function)
# Pair position "A" is the true side of an A/B pair, "C" of a C/D pair,
# "true" either of them, "any" a single-ended pin.
RULES = [
    (r"tx_data\[\d+\]",              "R", {2, 3}, "LVDS",     "A",    None),
    (r"tx_clock",                    "R", {2, 3}, "LVDS",     "A",    None),
    (r"tx_frame",                    "R", {2, 3}, "LVDS25E",  "C",    None),
    (r"converter_reference",         "R", {3},    "LVDS",     "true", "LRC_GPLL0T_IN"),
    (r"amplifier_enable\[\d+\]",     "R", {2, 3}, "LVCMOS25", "any",  None),
    (r"transmit_receive_switch",     "R", {2, 3}, "LVCMOS25", "any",  None),
    (r"observation_path_select\[\d+\]", "R", {2, 3}, "LVCMOS25", "any", None),
    (r"obs_clock",                   "L", {6, 7}, "LVDS",     "true", "PCLKT"),
    (r"obs_data\[\d+\]",             "L", {6, 7}, "LVDS",     "true", None),
    (r"obs_frame",                   "L", {6, 7}, "LVDS",     "true", None),
    (r"board_oscillator",            "L", {7},    "LVCMOS25", "any",  "ULC_GPLL0T_IN"),
    (r"sensor_s(cl|da)",             "L", {6, 7}, "LVCMOS25", "any",  None),
    (r"board_reset_n",               "L", {6, 7}, "LVCMOS25", "any",  None),
    (r"sdram_\w+(\[\d+\])?",         "T", {0, 1}, "LVCMOS33", "any",  None),
    (r"host_clock",                  "T", {0, 1}, "LVCMOS33", "any",  "PCLKT"),
    (r"host_(oe|wr)_n",              "T", {0, 1}, "LVCMOS33", "any",  None),
    (r"host_data\[\d+\]",            "B", {8},    "LVCMOS33", "any",  None),
    (r"host_(rxf|txe|rd)_n",         "B", {8},    "LVCMOS33", "any",  None),
    (r"flash_select_n",              "B", {8},    "LVCMOS33", "any",  "CSSPIN"),
]

# Top and bottom ports whose register sits in the pin's I/O logic
REGISTERED = r"sdram_\w+(\[\d+\])?|host_(oe|wr|rd|rxf|txe)_n|host_data\[\d+\]"

BANK_VOLTAGE = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5", 8: "3.3"}
STANDARD_VOLTAGE = {"LVDS": "2.5", "LVDS25E": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
DIFFERENTIAL = {"LVDS", "LVDS25E"}
CLOCK_PORTS = {"converter_reference", "obs_clock", "board_oscillator", "host_clock"}
COMPLEMENT = {"A": "B", "C": "D"}


def load_logic_tiles(database):
    """Tile positions whose configuration has I/O logic words, by PIO letter."""
    grid = json.loads((database.parent / "tilegrid.json").read_text())
    tiledata = database.parent.parent / "tiledata"
    letters = {}
    tiles = {}
    for name in grid:
        match = re.fullmatch(r"\w+_R(\d+)C(\d+):(\w+)", name)
        if not match:
            continue
        kind = match[3]
        if kind not in letters:
            bits = tiledata / kind / "bits.db"
            letters[kind] = set(re.findall(r"\.config IOLOGIC([A-D])\.", bits.read_text())) if bits.is_file() else set()
        for letter in letters[kind]:
            tiles.setdefault((int(match[1]), int(match[2])), set()).add(letter)
    if not tiles:
        raise SystemExit(f"no I/O logic tiles found beside {database}")
    return tiles


def load_package(database):
    data = json.loads(database.read_text())
    package = data["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    last_column = max(site["col"] for site in package.values())
    last_row = max(site["row"] for site in package.values())
    pins = {}
    for name, site in package.items():
        info = metadata.get((site["row"], site["col"], site["pio"]))
        if info is None:
            raise SystemExit(f"pin {name} has no metadata in {database}")
        if site["col"] == 0:
            side = "L"
        elif site["col"] == last_column:
            side = "R"
        elif site["row"] == 0:
            side = "T"
        elif site["row"] == last_row:
            side = "B"
        else:
            raise SystemExit(f"pin {name} lies on no edge")
        pins[name] = {
            "row": site["row"], "col": site["col"], "pio": site["pio"],
            "bank": info["bank"], "side": side, "function": info.get("function", ""),
        }
    by_site = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    return pins, by_site


def parse_lpf(text):
    locate, iobuf, frequency = {}, {}, {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            if match[1] in locate:
                raise ValueError(f"line {number}: {match[1]} located twice")
            locate[match[1]] = match[2]
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\S+)+)\s*;', line)
        if match:
            iobuf[match[1]] = dict(item.split("=", 1) for item in match[2].split())
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHz\s*;', line)
        if match:
            frequency[match[2]] = float(match[3])
            continue
        if re.fullmatch(r"SYSCONFIG(\s+\w+=\S+)+\s*;", line):
            continue
        raise ValueError(f"line {number}: cannot parse '{raw}'")
    return locate, iobuf, frequency


def top_ports(text):
    header = text[text.index("module top"):text.index(");")]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        if match[2]:
            high, low = int(match[3]), int(match[4])
            ports += [f"{match[5]}[{i}]" for i in range(low, high + 1)]
        else:
            ports.append(match[5])
    return ports


def check(pins, by_site, ports, locate, iobuf, frequency, logic_tiles):
    errors = []
    used = {}

    for port in ports:
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
        if port not in iobuf or "IO_TYPE" not in iobuf.get(port, {}):
            errors.append(f"{port}: no IO_TYPE")
    for port in locate:
        if port not in ports:
            errors.append(f"{port}: located but not a port of top")

    bank_standards = {}
    for port, pin in locate.items():
        rule = next((r for r in RULES if re.fullmatch(r[0], port)), None)
        if rule is None:
            errors.append(f"{port}: no rule in the bank plan")
            continue
        _, side, banks, standard, pair, function = rule
        if pin not in pins:
            errors.append(f"{port}: {pin} is not a pin of {PACKAGE}")
            continue
        info = pins[pin]
        io_type = iobuf.get(port, {}).get("IO_TYPE", "")

        if info["side"] != side:
            errors.append(f"{port}: {pin} is on side {info['side']}, expected {side}")
        if info["bank"] not in banks:
            errors.append(f"{port}: {pin} is in bank {info['bank']}, expected {sorted(banks)}")
        if io_type != standard:
            errors.append(f"{port}: IO_TYPE {io_type}, expected {standard}")
        if function and not info["function"].startswith(function) and function not in info["function"]:
            errors.append(f"{port}: {pin} has function '{info['function']}', expected {function}")
        if pair in ("A", "C") and info["pio"] != pair:
            errors.append(f"{port}: {pin} is PIO {info['pio']}, expected the true pin of a {pair}/{COMPLEMENT[pair]} pair")
        if pair == "true" and info["pio"] not in COMPLEMENT:
            errors.append(f"{port}: {pin} is PIO {info['pio']}, expected a true pin")
        # On the top and bottom, the I/O logic of PIO A sits in the tile of
        # its column and that of PIO B one column to the right, one row in
        # from the top edge.
        if re.fullmatch(REGISTERED, port) and info["side"] in "TB":
            row = 1 if info["side"] == "T" else info["row"]
            column = info["col"] + (info["pio"] == "B")
            if info["pio"] not in logic_tiles.get((row, column), set()):
                errors.append(f"{port}: {pin} has no configurable I/O logic for its register")
        if standard == "LVDS" and port not in ("converter_reference",) and info["side"] == "R" and info["pio"] != "A":
            errors.append(f"{port}: true LVDS output needs an A/B pair, {pin} is PIO {info['pio']}")

        claimed = [pin]
        if io_type in DIFFERENTIAL:
            complement = by_site.get((info["row"], info["col"], COMPLEMENT.get(info["pio"], "?")))
            if complement is None:
                errors.append(f"{port}: {pin} has no complement pin in {PACKAGE}")
            else:
                claimed.append(complement)
            if port in CLOCK_PORTS or port.startswith("obs_"):
                if iobuf[port].get("DIFFRESISTOR") != "100":
                    errors.append(f"{port}: LVDS input without DIFFRESISTOR=100")
        for claim in claimed:
            if claim in used:
                errors.append(f"{port}: {claim} already used by {used[claim]}")
            used[claim] = port

        voltage = STANDARD_VOLTAGE.get(io_type)
        if voltage and BANK_VOLTAGE.get(info["bank"]) != voltage:
            errors.append(f"{port}: {io_type} needs {voltage} V, bank {info['bank']} is at {BANK_VOLTAGE.get(info['bank'])} V")
        bank_standards.setdefault(info["bank"], set()).add(voltage)

    for bank, voltages in bank_standards.items():
        if len(voltages) > 1:
            errors.append(f"bank {bank}: mixed VCCIO {sorted(voltages)}")

    for clock in CLOCK_PORTS:
        if clock in ports and clock not in frequency:
            errors.append(f"{clock}: no FREQUENCY")

    return errors, used


def summary(pins, used):
    right_pairs = {(p["row"]) for p in pins.values() if p["side"] == "R" and p["pio"] == "A"
                   and any(q["side"] == "R" and q["row"] == p["row"] and q["pio"] == "B" for q in pins.values())}
    used_right_pairs = {pins[pin]["row"] for pin, port in used.items()
                        if pins[pin]["side"] == "R" and pins[pin]["pio"] == "A"
                        and (port.startswith("tx_data") or port == "tx_clock")}
    bottom = [name for name, p in pins.items() if p["bank"] == 8]
    lines = [f"right side true LVDS A/B pairs: {len(right_pairs)} in the package, {len(used_right_pairs)} used "
             f"(16 data and 1 clock, the frame is LVDS25E on a C/D pair)",
             f"bank 8 pins: {len(bottom)} in the package, {sum(1 for pin in used if pins[pin]['bank'] == 8)} used"]
    for side in "RLTB":
        total = sum(1 for p in pins.values() if p["side"] == side)
        taken = sum(1 for pin in used if pins[pin]["side"] == side)
        lines.append(f"side {side}: {taken} of {total} pins")
    lines.append(f"total: {len(used)} of {len(pins)} pins")
    return lines


def check_document(text, pins, locate, iobuf):
    """The pin table of the board document must say what the LPF does."""
    errors = []
    rows = {}
    for line in text.splitlines():
        match = re.fullmatch(r"(\w+(?:\[\d+\])?)\s+([A-Z]\d+)\s+(\d)\s+(left|right|top|bottom)\s+(\w+)\s+(.*)", line.strip())
        if match:
            rows[match[1]] = match.groups()[1:]
    sides = {"L": "left", "R": "right", "T": "top", "B": "bottom"}
    for port, pin in locate.items():
        if port not in rows:
            errors.append(f"document: no row for {port}")
            continue
        doc_pin, bank, side, standard, _ = rows[port]
        info = pins.get(pin, {})
        if doc_pin != pin:
            errors.append(f"document: {port} on {doc_pin}, the LPF has {pin}")
        if info and (int(bank) != info["bank"] or side != sides[info["side"]]):
            errors.append(f"document: {port} bank or side differs from pin {pin}")
        if standard != iobuf.get(port, {}).get("IO_TYPE"):
            errors.append(f"document: {port} standard {standard} differs from the LPF")
    for port in rows:
        if port not in locate:
            errors.append(f"document: {port} is not in the LPF")
    return errors


# PLANTED FAULTS
# Each mutation of the committed plan must be caught, or the checker is broken.
def self_test(pins, by_site, ports, locate, iobuf, frequency, logic_tiles):
    cases = {
        "wrong bank": ("tx_data[8]", "B20", "in bank"),          # top bank 1
        "wrong side": ("sdram_dq[0]", "R1", "is on side"),       # bottom bank 8
        "wrong pair": ("tx_data[0]", "B20", "PIO"),              # B pin of a top pair
        "wrong function": ("host_clock", "B20", "has function"), # not a clock pin
        "no I/O logic": ("host_rd_n", "T3", "no configurable I/O logic"),
    }
    failures = 0
    for name, (port, pin, message) in cases.items():
        mutated = dict(locate)
        mutated[port] = pin
        errors, _ = check(pins, by_site, ports, mutated, iobuf, frequency, logic_tiles)
        caught = any(e.startswith(port + ":") and message in e for e in errors)
        print(f"planted {name} ({port} on {pin}): {'caught' if caught else 'MISSED'}")
        failures += not caught
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=HERE / "top.lpf")
    parser.add_argument("--top", type=Path, default=HERE / "top.sv")
    parser.add_argument("--database", type=Path, default=DEFAULT_DATABASE)
    parser.add_argument("--document", type=Path, default=HERE.parent / "doc" / "interface" / "board.rst")
    parser.add_argument("--self-test", action="store_true", help="also plant faults and require each to be caught")
    arguments = parser.parse_args()

    for path in (arguments.lpf, arguments.top, arguments.database, arguments.document):
        if not path.is_file():
            print(f"FAIL: {path} not found")
            return 1
    try:
        locate, iobuf, frequency = parse_lpf(arguments.lpf.read_text())
    except ValueError as error:
        print(f"FAIL: {arguments.lpf}: {error}")
        return 1
    pins, by_site = load_package(arguments.database)
    logic_tiles = load_logic_tiles(arguments.database)
    ports = top_ports(arguments.top.read_text())
    if not ports:
        print(f"FAIL: no ports found in {arguments.top}")
        return 1

    errors, used = check(pins, by_site, ports, locate, iobuf, frequency, logic_tiles)
    errors += check_document(arguments.document.read_text(), pins, locate, iobuf)
    for error in errors:
        print(f"ERROR {error}")
    for line in summary(pins, used):
        print(line)

    failures = len(errors)
    if arguments.self_test:
        failures += self_test(pins, by_site, ports, locate, iobuf, frequency, logic_tiles)
    print("PASS" if failures == 0 else f"FAIL: {failures} problems")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
