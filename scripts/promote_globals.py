#!/usr/bin/env python3
import argparse
import collections
import json
import sys

CONTROL_PORTS = {("TRELLIS_FF", "LSR"), ("TRELLIS_FF", "CE")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--min-sinks", type=int, default=2000)
    parser.add_argument("--count", type=int, default=2)
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    module = design["modules"][arguments.top]
    cells = module["cells"]

    # CONTROL SINKS PER NET
    sinks = collections.defaultdict(list)
    largest = 0
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            largest = max([largest] + [bit for bit in bits if isinstance(bit, int)])
            if (cell["type"], port) in CONTROL_PORTS and isinstance(bits[0], int):
                sinks[bits[0]].append((name, port))

    names = {}
    for name, net in module["netnames"].items():
        largest = max([largest] + [bit for bit in net["bits"] if isinstance(bit, int)])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    chosen = sorted((bit for bit in sinks if len(sinks[bit]) >= arguments.min_sinks),
                    key=lambda bit: -len(sinks[bit]))[:arguments.count]

    # GLOBAL BUFFERS
    # Only the flip-flops' reset and enable pins move to the global net, and
    # every other sink stays on the fabric net.
    for bit in chosen:
        largest += 1
        name = names.get(bit, f"net{bit}")
        cells[f"$global${name}"] = {
            "hide_name": 0,
            "type": "DCCA",
            "parameters": {},
            "attributes": {},
            "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
            "connections": {"CLKI": [bit], "CE": ["1"], "CLKO": [largest]},
        }
        for cell, port in sinks[bit]:
            cells[cell]["connections"][port] = [largest]
        module["netnames"][f"{name}$global"] = {"hide_name": 0, "bits": [largest], "attributes": {}}
        print(f"global buffer on {name}: {len(sinks[bit])} reset and enable pins")

    if not chosen:
        print(f"no net drives {arguments.min_sinks} or more reset and enable pins")
    json.dump(design, open(arguments.output, "w"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
