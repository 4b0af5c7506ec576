#!/usr/bin/env python3
import argparse
import json
import re
import sys

from verdict import Unchecked, conclude

PREFIX = "pin_register_"
FLIP_FLOPS = re.compile(r"TRELLIS_FF|[IO]FS1P3[BDIJ]X|FD1[PS]3[A-Z]{2}")
IO_BUFFER = "TRELLIS_IO"
LOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")

# The I/O logic setting that shows a register of each role in use
MODES = {"input": "FF.INREGMODE", "output": "OUTREG.OUTREGMODE", "tristate": "TSREG.OUTREGMODE"}


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Unchecked(f"cannot read the {what} {path}: {error}")


def top_module(design, what):
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise Unchecked(f"the {what} has no modules")
    if len(modules) == 1:
        tops = list(modules)
    else:
        tops = [name for name, module in modules.items()
                if re.fullmatch(r"0*1", str(module.get("attributes", {}).get("top", "")))]
    if len(tops) != 1:
        raise Unchecked(f"the {what} has {len(tops)} top modules")
    module = modules[tops[0]]
    if "cells" not in module or "ports" not in module:
        raise Unchecked(f"the {what}'s top module {tops[0]} has no cells or ports")
    return module


def port_bits(module):
    """Maps every bit of a top-level port to its name and direction."""
    bits = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            bits[bit] = (name if width == 1 else f"{name}[{index}]", port["direction"])
    return bits


def connectivity(module):
    """Maps every net bit to the cell ports that drive it and that use it."""
    drivers, users = {}, {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            side = drivers if directions.get(port) == "output" else users
            for bit in bits:
                side.setdefault(bit, []).append((name, port))
    return drivers, users


def registers(netlist):
    """Finds each pin register of the netlist with its role and pin."""
    module = top_module(netlist, "netlist")
    ports = port_bits(module)
    drivers, users = connectivity(module)
    cells = module["cells"]

    def pin_of_buffer(name):
        bits = cells[name]["connections"].get("B", [])
        return ports.get(bits[0], (None,))[0] if len(bits) == 1 else None

    # Synthesis names some other cells after a register's nets, so only the
    # instance name that the source gave (hdlname) marks a pin register.
    found, findings = [], []
    for name, cell in sorted(cells.items()):
        source_name = str(cell.get("attributes", {}).get("hdlname", "")).split(" ")[-1]
        if not source_name.startswith(PREFIX) or not FLIP_FLOPS.fullmatch(cell.get("type", "")):
            continue
        connections = cell.get("connections", {})
        output = connections.get("Q", [])
        data = connections.get("DI", connections.get("D", []))
        if len(output) != 1 or len(data) != 1:
            raise Unchecked(f"{name}: a register without one Q and one data bit")
        role, pin = None, None
        for user, port in users.get(output[0], []):
            if cells[user].get("type") == IO_BUFFER and port in ("I", "T"):
                role, pin = ("output" if port == "I" else "tristate"), pin_of_buffer(user)
        if role is None and ports.get(output[0], (None, ""))[1] == "output":
            role, pin = "output", ports[output[0]][0]
        for driver, port in drivers.get(data[0], []):
            if role is None and cells[driver].get("type") == IO_BUFFER and port == "O":
                role, pin = "input", pin_of_buffer(driver)
        if role is None and ports.get(data[0], (None, ""))[1] in ("input", "inout"):
            role, pin = "input", ports[data[0]][0]
        if role is None or pin is None:
            findings.append(f"{name} drives no pin and no pin drives it")
            continue
        found.append({"name": name, "role": role, "pin": pin})
    if not found and not findings:
        raise Unchecked(f"the netlist has no register named {PREFIX}*")
    return found, findings


def site_letter(bel, kind):
    match = re.fullmatch(rf"(X\d+/Y\d+)/{kind}([A-D])", bel or "")
    return (match.group(1), match.group(2)) if match else None


def check(netlist_path, routed_path):
    expected, findings = registers(load(netlist_path, "netlist"))
    module = top_module(load(routed_path, "routed design"), "routed design")
    cells = module["cells"]
    ports = {name: bit for bit, (name, _) in port_bits(module).items()}

    def bel(cell):
        attributes = cell.get("attributes", {})
        return attributes.get("NEXTPNR_BEL") or attributes.get("BEL")

    buffers = {}
    logic = {}
    for name, cell in cells.items():
        if cell.get("type") == IO_BUFFER:
            for bit in cell.get("connections", {}).get("B", []):
                buffers[bit] = (name, cell)
        elif cell.get("type") in LOGIC_TYPES:
            site = site_letter(bel(cell), cell["type"])
            if site is None:
                raise Unchecked(f"I/O logic {name} has no site")
            logic[site] = (name, cell)

    landed = 0
    for register in expected:
        name, role, pin = register["name"], register["role"], register["pin"]
        status, site = None, "-"
        if name in cells:
            site = bel(cells[name]) or "unplaced"
            status = f"stayed a {cells[name].get('type')} in the fabric"
        else:
            if pin not in ports:
                raise Unchecked(f"{name}: pin {pin} is not a port of the routed design")
            if ports[pin] not in buffers:
                raise Unchecked(f"{name}: no I/O buffer at pin {pin} in the routed design")
            buffer_name, buffer = buffers[ports[pin]]
            pad = site_letter(bel(buffer), "PIO")
            if pad is None:
                raise Unchecked(f"{name}: I/O buffer {buffer_name} of pin {pin} has no site")
            if pad not in logic:
                status = f"no I/O logic is used at {'/PIO'.join(pad)}"
            else:
                logic_name, cell = logic[pad]
                site = bel(cell)
                mode = cell.get("parameters", {}).get(MODES[role], "").strip()
                if mode != "FF":
                    status = f"{logic_name} at {site} has {MODES[role]} {mode or 'unset'}"
        print(f"{name:52} {role:9} {pin:20} {site:22} {'in I/O logic' if status is None else 'NOT in I/O logic'}")
        if status is None:
            landed += 1
        else:
            findings.append(f"{name} ({role}, {pin}): {status}")
    print(f"{landed} of {len(expected)} pin registers in I/O logic")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist that nextpnr read")
    parser.add_argument("--routed", required=True, help="nextpnr --write output")
    arguments = parser.parse_args()
    return conclude("io_registers", lambda: check(arguments.netlist, arguments.routed),
                    "every pin register is in I/O logic")


if __name__ == "__main__":
    sys.exit(main())
