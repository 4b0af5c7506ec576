#!/usr/bin/env python3
import argparse
import json
import re
import sys

from verdict import Unchecked, conclude

# Route from a falling-edge input register to its retiming register, ns: the
# FIFO clock's shortest low time less the I/O register's clock to output and
# the clock skew allowance of the host interface budget
HALF_CYCLE_BUDGET = 6.8

# Registers each host pin needs in its I/O logic
EXPECTED = {f"host_data[{bit}]": {"input", "output", "tristate"} for bit in range(8)}
EXPECTED.update({
    "host_rxf_n": {"input"},
    "host_txe_n": {"input"},
    "host_rd_n": {"output"},
    "host_wr_n": {"output"},
    "host_oe_n": {"output"},
})


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Unchecked(f"cannot read {path}: {error}")


def top_module(netlist):
    modules = netlist.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) == 1:
        return tops[0]
    if len(modules) == 1:
        return next(iter(modules.values()))
    raise Unchecked("the routed netlist has no single top module")


def pins_by_bel(module):
    net_names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            if bit not in net_names or net_names[bit].startswith("$"):
                net_names[bit] = name
    pins = {}
    for cell in module.get("cells", {}).values():
        pad = cell.get("connections", {}).get("B", [])
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if cell.get("type") == "TRELLIS_IO" and pad and bel:
            pins[bel] = net_names.get(pad[0], "")
    return pins


def registers(parameters):
    found = set()
    if parameters.get("FF.INREGMODE") == "FF":
        found.add("input" if parameters.get("CLKIMUX") == "INV" else "rising-edge input")
    if parameters.get("OUTREG.OUTREGMODE") == "FF":
        found.add("output")
    if parameters.get("TSREG.OUTREGMODE") == "FF":
        found.add("tristate")
    return found


def check(arguments):
    module = top_module(load(arguments.routed))
    report = load(arguments.report)
    if "detailed_net_timings" not in report:
        raise Unchecked(f"{arguments.report} has no detailed net timings (--detailed-timing-report)")
    pins = pins_by_bel(module)

    found_at = {}
    for name, cell in module.get("cells", {}).items():
        if cell.get("type") not in ("SIOLOGIC", "IOLOGIC"):
            continue
        pio = re.sub(r"S?IOLOGIC([A-D])$", r"PIO\1", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if pins.get(pio) in EXPECTED:
            found_at[pins[pio]] = (name, registers(cell.get("parameters", {})))
    missing = [pin for pin in EXPECTED if pin not in pins.values()]
    if missing:
        raise Unchecked(f"no pad found for {', '.join(missing)}")

    findings = []
    for pin, expected in EXPECTED.items():
        name, found = found_at.get(pin, ("no I/O logic", set()))
        print(f"{pin:14s} {name:28s} {', '.join(sorted(found)) or '-'}")
        if found != expected:
            findings.append(f"{pin} has {', '.join(sorted(found)) or 'no register'} in its I/O logic, "
                            f"expected {', '.join(sorted(expected))}")

    # nextpnr times a falling-edge input register as a rising-edge one, so it
    # allows its route to the retiming register a whole cycle.
    falling = {name for name, found in found_at.values() if "input" in found}
    routes = []
    for net in report["detailed_net_timings"]:
        if net.get("driver") in falling and net.get("port") == "INFF":
            routes += [(max(endpoint["delay"]), net["net"], endpoint["cell"]) for endpoint in net.get("endpoints", [])]
    if len(routes) != len(falling):
        findings.append(f"{len(routes)} routes leave {len(falling)} falling-edge input registers, expected one each")
    for delay, net, cell in routes:
        if delay > arguments.budget:
            findings.append(f"{net} reaches {cell} after {delay:.2f} ns, over the {arguments.budget:.2f} ns budget")
    if routes:
        print(f"{len(routes)} falling-edge input routes, worst {max(routes)[0]:.2f} ns, budget {arguments.budget:.2f} ns")
    return findings


def main():
    parser = argparse.ArgumentParser(description="Host FIFO pin registers in a routed design")
    parser.add_argument("--routed", required=True, help="routed netlist (nextpnr --write)")
    parser.add_argument("--report", required=True, help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--budget", type=float, default=HALF_CYCLE_BUDGET,
                        help="ns from a falling-edge input register to its retiming register")
    arguments = parser.parse_args()
    sys.exit(conclude("host pins", lambda: check(arguments), "host pins passed"))


if __name__ == "__main__":
    main()
