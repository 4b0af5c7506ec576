#!/usr/bin/env python3
import argparse
import collections
import json
import sys

from verdict import Unchecked, conclude

# REGISTER COPIES
# Instance paths below the subsystem. Every transmit unit resets its fabric
# side from its own copy of the one transmit reset synchronizer, and every
# unit that reads timestamp bit 0 far from the timebase holds its own copy.
TRANSMIT_RESET = "transmit_reset_n"
BRIDGE_FILES = ("transmit_bridge.sv", "async_fifo.sv", "reset_exchange.sv", "collision_flag.sv", "sram_1r1w.sv",
                "synchronizer.sv")
PORT_FILES = ("toggle_handshake.sv", "reset_exchange.sv", "synchronizer.sv")
RESET_COPIES = {
    "bridge 0": ("path_bridge[0].bridge", BRIDGE_FILES),
    "bridge 1": ("path_bridge[1].bridge", BRIDGE_FILES),
    "bridge 2": ("path_bridge[2].bridge", BRIDGE_FILES),
    "bridge 3": ("path_bridge[3].bridge", BRIDGE_FILES),
    "burst control": ("bursts", ("burst_control.sv",) + PORT_FILES),
    "transmit registers": ("transmit_window", ("transmit_registers.sv",) + PORT_FILES),
}
RESET_COPY = "side_reset_copy.data_out"

TIMESTAMP = "fabric_timebase.parity.data_out"
TIMESTAMP_COPIES = {
    "bridge 0": "path_bridge[0].bridge.read_slot_copy.data_out",
    "bridge 1": "path_bridge[1].bridge.read_slot_copy.data_out",
    "bridge 2": "path_bridge[2].bridge.read_slot_copy.data_out",
    "bridge 3": "path_bridge[3].bridge.read_slot_copy.data_out",
    "transmit port": "transmit.load_high_copy.data_out",
}

FLIP_FLOP = "TRELLIS_FF"
BUFFERS = {"DCCA"}


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                module = json.load(handle)["modules"][top]
            self.cells = module["cells"]
            netnames = module["netnames"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unchecked(f"cannot read module '{top}' of netlist {path}: {error}")
        if not any(cell.get("type") == FLIP_FLOP for cell in self.cells.values()):
            raise Unchecked(f"{path}: module '{top}' has no {FLIP_FLOP} cell, not a mapped netlist")

        self.bit = {}
        self.names = collections.defaultdict(list)
        for name, net in netnames.items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    full = name if len(bits) == 1 else f"{name}[{index}]"
                    self.bit[full] = bit
                    self.names[bit].append(full)

        self.driver = {}
        self.reset_sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, int) and directions.get(port) == "output":
                        self.driver[bit] = (name, port)
            if cell["type"] == FLIP_FLOP:
                reset = cell["connections"].get("LSR", ["0"])[0]
                if isinstance(reset, int):
                    self.reset_sinks[reset].append(name)

    def flip_flop(self, bit):
        """The flip-flop whose output is this bit, or None."""
        name, port = self.driver.get(bit, (None, None))
        if name is not None and self.cells[name]["type"] == FLIP_FLOP and port == "Q":
            return name
        return None

    def data_input(self, cell):
        return self.cells[cell]["connections"].get("DI", [None])[0]

    def reset_cone(self, bit, depth=2):
        """The bits in front of a reset pin, through up to two levels of LUTs
        and global buffers, so through the inverter and the AND of two resets."""
        cone = {bit}
        front = [bit]
        for _ in range(depth):
            reached = []
            for current in front:
                name, _ = self.driver.get(current, (None, None))
                if name is None or self.cells[name]["type"] not in BUFFERS | {"LUT4"}:
                    continue
                cell = self.cells[name]
                reached += [value for port, bits in cell["connections"].items()
                            if cell["port_directions"].get(port) != "output"
                            for value in bits if isinstance(value, int)]
            front = [value for value in reached if value not in cone]
            cone.update(front)
        return cone

    def source_files(self, cell):
        text = str(self.cells[cell].get("attributes", {}).get("src", ""))
        return {part.split(":")[0].rsplit("/", 1)[-1] for part in text.split("|") if part}


def find_copy(netlist, path, label, findings):
    bit = netlist.bit.get(path)
    if bit is None:
        # Synthesis can drop the output name of a copy merged with others.
        # The copy is then the one flip-flop loaded from its data input, and
        # a flip-flop found for several copies is reported as a merge.
        loaded = netlist.bit.get(path.rsplit(".", 1)[0] + ".data_in")
        candidates = [name for name, cell in netlist.cells.items()
                      if loaded is not None and cell["type"] == FLIP_FLOP and netlist.data_input(name) == loaded]
        if len(candidates) == 1:
            return candidates[0]
        findings.append(f"{label}: no net '{path}' in the netlist, the copy is gone or renamed")
        return None
    cell = netlist.flip_flop(bit)
    if cell is None:
        findings.append(f"{label}: '{path}' is not driven by a flip-flop")
        return None
    return cell


def merged(copies, what, findings, kind="flip-flop"):
    by_cell = collections.defaultdict(list)
    for label, cell in copies.items():
        if cell is not None:
            by_cell[cell].append(label)
    for cell, labels in sorted(by_cell.items()):
        if len(labels) > 1:
            findings.append(f"{what} of {', '.join(labels)} merged into one {kind} {cell}")


def check(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    prefix = f"{arguments.instance}." if arguments.instance else ""
    findings = []

    # TRANSMIT RESET
    source = netlist.bit.get(prefix + TRANSMIT_RESET)
    if source is None or netlist.flip_flop(source) is None:
        findings.append(f"no flip-flop drives '{prefix + TRANSMIT_RESET}', the transmit reset synchronizer is gone")
    copies = {label: find_copy(netlist, f"{prefix}{instance}.{RESET_COPY}", f"reset copy of {label}", findings)
              for label, (instance, _) in RESET_COPIES.items()}
    merged(copies, "reset copies", findings)
    for label, cell in copies.items():
        if cell is not None and source is not None and netlist.data_input(cell) != source:
            findings.append(f"reset copy of {label} ({cell}) is not loaded from '{prefix + TRANSMIT_RESET}', "
                            f"so it may leave reset on another edge")

    # RESET SINKS
    # A flip-flop reset from the synchronizer must be reset through a copy,
    # and one reset from a copy must belong to that copy's unit. Names do not
    # tell instances apart after flattening, so the unit is the cell's source.
    owner = {netlist.cells[cell]["connections"]["Q"][0]: label for label, cell in copies.items() if cell is not None}
    counts = collections.Counter()
    for reset, sinks in sorted(netlist.reset_sinks.items()):
        cone = netlist.reset_cone(reset)
        if source is not None and source in cone:
            findings.append(f"{len(sinks)} flip-flops are reset straight from the transmit reset synchronizer "
                            f"through no copy, {sinks[0]} among them")
        for bit in sorted(cone & set(owner)):
            label = owner[bit]
            counts[label] += len(sinks)
            allowed = set(RESET_COPIES[label][1])
            outside = [sink for sink in sinks if not netlist.source_files(sink) & allowed]
            if outside:
                findings.append(f"reset copy of {label} also resets {len(outside)} flip-flops of other units, "
                                f"{outside[0]} among them")
    for label, cell in copies.items():
        if cell is not None and not counts[label]:
            findings.append(f"reset copy of {label} ({cell}) resets no flip-flop")

    # TIMESTAMP
    timestamp = find_copy(netlist, prefix + TIMESTAMP, "timestamp bit 0", findings)
    stamps = {label: find_copy(netlist, prefix + path, f"timestamp copy of {label}", findings)
              for label, path in TIMESTAMP_COPIES.items()}
    merged({"the timebase": timestamp, **stamps}, "timestamp bit 0 and its copies", findings)
    for label, cell in stamps.items():
        if cell is not None and timestamp is not None \
                and netlist.data_input(cell) != netlist.data_input(timestamp):
            findings.append(f"timestamp copy of {label} ({cell}) is not loaded from the timebase's next value")

    for label in RESET_COPIES:
        print(f"reset copy of {label:20} {copies[label] or '-'}  {counts[label]} resets")
    for label in TIMESTAMP_COPIES:
        print(f"timestamp copy of {label:16} {stamps[label] or '-'}")
    return findings


def netlist_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="subsystem")
    return parser.parse_args()


def main():
    arguments = netlist_arguments()
    return conclude("copies", lambda: check(arguments),
                    "copies ok: one transmit reset copy per bridge and port group, one timestamp copy per bridge")


if __name__ == "__main__":
    sys.exit(main())
