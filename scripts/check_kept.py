#!/usr/bin/env python3
import itertools
import sys

from check_copies import Netlist, merged, netlist_arguments
from verdict import conclude

# KEPT SELECTS
# The last selects of each transmit bridge's full and empty flags. Each must
# stay one LUT4 of its own three nets, or logic mapping has merged the flag
# compares behind it again.
BRIDGES = [f"path_bridge[{index}].bridge" for index in range(4)]
SELECTS = [f"g_read[{choice}].{flag}_write_select" for choice in range(3) for flag in ("empty", "full")] \
    + [f"{flag}_{stage}_select" for stage in ("advance", "start") for flag in ("empty", "full")]
INPUTS = ("select", "when_low", "when_high")
OUTPUT = "selected"
LUT = "LUT4"
LUT_INPUTS = "ABCD"


def lut_value(cell, levels):
    init = cell["parameters"]["INIT"]
    bits = format(init, "016b") if isinstance(init, int) else init.rjust(16, "0")
    index = sum(level << position for position, level in enumerate(levels))
    return bits[15 - index] == "1"


def computes_select(cell, nets):
    """True when the LUT gives when_high if select is high and when_low
    otherwise, on every value of the three nets."""
    connections = cell["connections"]
    for values in itertools.product((False, True), repeat=3):
        value = dict(zip(INPUTS, values))
        levels = []
        for pin in LUT_INPUTS:
            bit = connections.get(pin, ["0"])[0]
            if isinstance(bit, int):
                levels.append(next(value[port] for port in INPUTS if nets[port] == bit))
            else:
                levels.append(bit == "1")
        if lut_value(cell, levels) != (value["when_high"] if value["select"] else value["when_low"]):
            return False
    return True


def check_select(netlist, path, findings):
    nets = {port: netlist.bit.get(f"{path}.{port}") for port in INPUTS + (OUTPUT,)}
    missing = [port for port, bit in nets.items() if bit is None]
    if missing:
        findings.append(f"{path}: merged into other logic or renamed, no net for {', '.join(missing)}")
        return None
    if len({nets[port] for port in INPUTS}) < len(INPUTS):
        findings.append(f"{path}: folded away, two of select, when_low and when_high are one net")
        return None

    name, pin = netlist.driver.get(nets[OUTPUT], (None, None))
    if name is None:
        findings.append(f"{path}: undriven, nothing drives '{path}.{OUTPUT}'")
        return None
    cell = netlist.cells[name]
    if cell["type"] != LUT or pin != "Z":
        findings.append(f"{path}: not a LUT4 of its own, '{OUTPUT}' is driven by {cell['type']} {name}")
        return None

    pins = {cell["connections"].get(pin, ["0"])[0] for pin in LUT_INPUTS}
    signals = {bit for bit in pins if isinstance(bit, int)}
    own = {nets[port] for port in INPUTS}
    extra = sorted(netlist.names[bit][0] if netlist.names[bit] else str(bit) for bit in signals - own)
    absent = [port for port in INPUTS if nets[port] not in signals]
    if absent:
        findings.append(f"{path}: split over several cells, LUT {name} lacks {', '.join(absent)}")
        return None
    if extra:
        findings.append(f"{path}: merged with other logic, LUT {name} also takes {', '.join(extra)}")
        return None
    if not computes_select(cell, nets):
        findings.append(f"{path}: wrong function, LUT {name} does not compute select ? when_high : when_low")
        return None
    return name


def check(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    prefix = f"{arguments.instance}." if arguments.instance else ""
    findings = []

    luts = {}
    for bridge in BRIDGES:
        for select in SELECTS:
            path = f"{prefix}{bridge}.{select}"
            luts[path] = check_select(netlist, path, findings)
    merged(luts, "kept selects", findings, "LUT4")

    for bridge in BRIDGES:
        kept = sum(luts[f"{prefix}{bridge}.{select}"] is not None for select in SELECTS)
        print(f"kept selects of {prefix}{bridge:24} {kept} of {len(SELECTS)}")
    return findings


def main():
    arguments = netlist_arguments()
    total = len(BRIDGES) * len(SELECTS)
    return conclude("kept", lambda: check(arguments),
                    f"kept ok: each of the {total} bridge flag selects is one LUT4 of its own three nets")


if __name__ == "__main__":
    sys.exit(main())
