#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

import clock_targets
from verdict import Unchecked, conclude

# FLIP-FLOP PORTS
# Synchronous inputs per bit, inputs shared by all bits, and asynchronous
# controls per bit and shared, for every flip-flop cell that proc, flatten
# and memory mapping leave in a word-level netlist.
FLOPS = {
    "$dff": ((), ()),
    "$dffe": (("EN",), ()),
    "$sdff": (("SRST",), ()),
    "$sdffe": (("EN", "SRST"), ()),
    "$sdffce": (("EN", "SRST"), ()),
    "$adff": ((), ("ARST",)),
    "$adffe": (("EN",), ("ARST",)),
    "$aldff": ((), ("ALOAD",)),
    "$aldffe": (("EN",), ("ALOAD",)),
    "$dffsr": ((), ()),
    "$dffsre": (("EN",), ()),
}
BIT_ASYNC = {"$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"), "$aldff": ("AD",), "$aldffe": ("AD",)}
MEMORY_READ = "$memrd_v2"
MEMORY_WRITE = "$memwr_v2"
IGNORED = {"$meminit_v2", "$scopeinfo"}

# Combinational cells whose output bit depends on the same input bit only.
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}

# A synchronizer cell's first flop samples an asynchronous input by design,
# and only its second flop reads it.
SYNCHRONIZER_SOURCE = re.compile(r"(^|/)synchronizer\.sv:")
FIRST_STAGE = "first_stage"
DRIVER = "$driver$"
UNDEFINED = "undefined"


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, path, top, targets):
        try:
            with open(path) as handle:
                modules = json.load(handle)["modules"]
            module = modules[top]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unchecked(f"cannot read netlist {path} with top module {top}: {error}")
        self.cells = module.get("cells", {})
        if not self.cells:
            raise Unchecked(f"{path}: module {top} has no cells")
        self.targets = targets

        self.pins = {}
        for name, port in module.get("ports", {}).items():
            if port.get("direction") in ("input", "inout"):
                for bit in port["bits"]:
                    if not isinstance(bit, str):
                        self.pins[bit] = name

        self.names = collections.defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names[bit].append((name, index, len(net["bits"])))

        self.driver = {}
        for name, cell in self.cells.items():
            kind = cell.get("type", "")
            if kind in IGNORED:
                continue
            if kind not in FLOPS and kind not in (MEMORY_READ, MEMORY_WRITE) and not kind.startswith("$") \
                    or kind.startswith("$_") or kind in ("$mem", "$mem_v2", "$memrd", "$memwr", "$dlatch",
                                                         "$adlatch", "$dlatchsr", "$sr", "$ff"):
                raise Unchecked(f"{path}: cell '{name}' of type {kind} is not a word-level cell that the check reads")
            directions = cell.get("port_directions")
            if directions is None:
                raise Unchecked(f"{path}: cell '{name}' has no port directions")
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port, index)

        self.event_memo = {}
        self.source_memo = {}
        self.clock_memo = {}
        self.hold_memo = {}

    # NAMES
    def name(self, bit):
        """The register or net name of a bit, without its index."""
        found = [entry for entry in self.names.get(bit, []) if not entry[0].startswith("$")]
        if not found:
            driver = self.driver.get(bit)
            return f"{driver[0]} ({self.cells[driver[0]]['type']})" if driver else f"bit {bit}"
        return min(found, key=lambda entry: (entry[0].count("."), len(entry[0])))[0]

    def cell_name(self, name):
        cell = self.cells[name]
        if cell["type"] in (MEMORY_READ, MEMORY_WRITE):
            return cell["parameters"]["MEMID"].lstrip("\\")
        # Yosys names a register's cell after the variable it was written to,
        # where its output net may carry a shorter alias. An element of an
        # array of registers goes by the array.
        if name.startswith(DRIVER):
            return re.sub(r"(\[\d+(:\d+)?\])+$", "", name[len(DRIVER):])
        bits = [bit for bit in cell["connections"]["Q"] if not isinstance(bit, str)]
        return self.name(bits[0]) if bits else name

    def first_stage(self, name):
        cell = self.cells[name]
        if cell["type"] not in FLOPS or not SYNCHRONIZER_SOURCE.search(cell.get("attributes", {}).get("src", "")):
            return False
        return self.cell_name(name).rpartition(".")[2] == FIRST_STAGE

    # CLOCKS
    def clock(self, name):
        if name not in self.clock_memo:
            bits = self.cells[name]["connections"].get("CLK", [])
            if len(bits) != 1 or isinstance(bits[0], str):
                raise Unchecked(f"register {self.cell_name(name)} has no clock")
            pin = self.pins.get(bits[0])
            if pin is None:
                raise Unchecked(f"register {self.cell_name(name)} is clocked by {self.name(bits[0])}, "
                                "which is not a clock input of the top module")
            found = clock_targets.match(self.targets, pin)
            if not found:
                raise Unchecked(f"clock input {pin} of register {self.cell_name(name)} matches no clock target")
            self.clock_memo[name] = found[0]
        return self.clock_memo[name]

    # CONNECTIVITY
    def connection(self, name, port):
        return self.cells[name]["connections"].get(port, [])

    def register_inputs(self, name, index):
        """Synchronous and asynchronous inputs of one bit of a register."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == MEMORY_READ:
            return [], []
        if kind == MEMORY_WRITE:
            return self.connection(name, "EN") + self.connection(name, "ADDR") + self.connection(name, "DATA"), []
        shared, controls = FLOPS[kind]
        synchronous = [self.connection(name, "D")[index]]
        for port in shared:
            synchronous += self.connection(name, port)
        asynchronous = []
        for port in controls:
            asynchronous += self.connection(name, port)
        for port in BIT_ASYNC.get(kind, ()):
            asynchronous.append(self.connection(name, port)[index])
        return synchronous, asynchronous

    def comb_inputs(self, name, port, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind == MEMORY_READ:
            if number(cell["parameters"]["CLK_ENABLE"]):
                raise Unchecked(f"clocked read port {name} of memory {self.cell_name(name)} is not read by the check")
            return connections.get("ADDR", []) + connections.get("EN", [])
        if kind in BITWISE:
            found = []
            for operand in ("A", "B"):
                bits = connections.get(operand)
                if not bits:
                    continue
                if index < len(bits):
                    found.append(bits[index])
                elif number(cell["parameters"].get(f"{operand}_SIGNED", "0")):
                    found.append(bits[-1])
            return found
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        if kind == "$bmux":
            width = len(connections["Y"])
            return connections["A"][index::width] + connections["S"]
        directions = cell["port_directions"]
        return [bit for other, bits in connections.items() if directions.get(other) != "output" for bit in bits]

    # RESET EVENTS
    # An event is a pin or a register's clocked output taking a value. For
    # every bit and value the check keeps the events that can give the bit
    # that value and those that force it alone. The first decide what can
    # assert a clear, and the second what surely clears a receiver.
    def reset_value(self, name, index):
        """The constant that an asynchronous control loads into a flop bit,
        or None where there is none."""
        cell = self.cells[name]
        if cell["type"] in ("$adff", "$adffe"):
            value = cell["parameters"]["ARST_VALUE"]
            return int(value[::-1][index]) if isinstance(value, str) and value[::-1][index] in "01" else None
        if cell["type"] in ("$aldff", "$aldffe"):
            value = self.connection(name, "AD")[index]
            return int(value) if value in ("0", "1") else None
        return None

    def controls(self, name, index):
        """Each asynchronous control of a flop bit as its bit, its active
        level and the value it loads (None for data)."""
        cell = self.cells[name]
        kind = cell["type"]
        parameters = cell["parameters"]
        found = []
        if kind in ("$adff", "$adffe"):
            found.append((self.connection(name, "ARST")[0], number(parameters["ARST_POLARITY"]),
                          self.reset_value(name, index)))
        elif kind in ("$aldff", "$aldffe"):
            found.append((self.connection(name, "ALOAD")[0], number(parameters["ALOAD_POLARITY"]),
                          self.reset_value(name, index)))
        elif kind in ("$dffsr", "$dffsre"):
            found.append((self.connection(name, "SET")[index], number(parameters["SET_POLARITY"]), 1))
            found.append((self.connection(name, "CLR")[index], number(parameters["CLR_POLARITY"]), 0))
        return found

    def asserting(self, name, index):
        """Events that can clear or load a flop bit asynchronously."""
        found = set()
        for control, active, _ in self.controls(name, index):
            found |= self.events(control)[0][active]
        if self.cells[name]["type"] in ("$aldff", "$aldffe") and self.reset_value(name, index) is None:
            data = self.events(self.connection(name, "AD")[index])[0]
            found |= data[0] | data[1]
        return frozenset(found)

    def clearing(self, name):
        """Events that surely clear every bit of a register at once."""
        cell = self.cells[name]
        if cell["type"] not in FLOPS:
            return frozenset()
        found = None
        for index in range(len(self.connection(name, "Q"))):
            bit = set()
            for control, active, value in self.controls(name, index):
                if value is not None:
                    bit |= self.events(control)[1][active]
            found = bit if found is None else found & bit
        return frozenset(found or ())

    def deassert_only(self, name, index, seen=()):
        """A flop bit whose clocked path can only leave its reset value, as in
        a reset synchronizer or a register copy of its output. Its data is
        the opposite constant, or a flop bit of the same reset value that
        only events clearing this bit can clear."""
        value = self.reset_value(name, index)
        if value is None:
            return False
        data = self.connection(name, "D")[index]
        if isinstance(data, str):
            return data in ("0", "1") and int(data) != value
        driver = self.driver.get(data)
        if driver is None or driver[1] != "Q" or (driver[0], driver[2]) in seen \
                or self.cells[driver[0]]["type"] not in FLOPS or self.reset_value(driver[0], driver[2]) != value:
            return False
        # A driver cleared by the same control nets clears with this bit
        controls = {(control, active) for control, active, loaded in self.controls(name, index) if loaded == value}
        shared = {(control, active) for control, active, _ in self.controls(driver[0], driver[2])} <= controls
        cleared = set()
        for control, active, loaded in self.controls(name, index):
            if loaded == value:
                cleared |= self.events(control)[1][active]
        if not shared and not self.asserting(driver[0], driver[2]) <= cleared:
            return False
        return self.deassert_only(driver[0], driver[2], seen + ((name, index),))

    def events(self, bit):
        """The events that can give a bit each value, and those that force
        it to each value alone, as ((can 0, can 1), (force 0, force 1))."""
        empty = frozenset()
        if isinstance(bit, str):
            return (empty, empty), (empty, empty)
        if bit in self.event_memo:
            if self.event_memo[bit] is None:
                raise Unchecked(f"asynchronous control {self.name(bit)} is in a loop through asynchronous clears")
            return self.event_memo[bit]
        self.event_memo[bit] = None
        if bit in self.pins:
            pin = self.pins[bit]
            result = ((frozenset({("pin", pin, 0)}), frozenset({("pin", pin, 1)})),
                      (frozenset({("pin", pin, 0)}), frozenset({("pin", pin, 1)}))) 
        elif bit not in self.driver:
            result = (empty, empty), (empty, empty)
        elif self.cells[self.driver[bit][0]]["type"] in FLOPS:
            result = self.flop_events(*self.driver[bit])
        else:
            result = self.logic_events(*self.driver[bit])
        self.event_memo[bit] = result
        return result

    def flop_events(self, name, port, index):
        can = [set(), set()]
        force = [set(), set()]
        value = self.reset_value(name, index)
        clocked = (1 - value,) if self.deassert_only(name, index) else (0, 1)
        for level in clocked:
            can[level].add(("register", name, index, level))
            force[level].add(("register", name, index, level))
        for control, active, loaded in self.controls(name, index):
            control_can, control_force = self.events(control)
            if loaded is None:
                data = self.events(self.connection(name, "AD")[index])[0]
                can[0] |= control_can[active] | data[0] | data[1]
                can[1] |= control_can[active] | data[0] | data[1]
            else:
                can[loaded] |= control_can[active]
                force[loaded] |= control_force[active]
        return (frozenset(can[0]), frozenset(can[1])), (frozenset(force[0]), frozenset(force[1]))

    def logic_events(self, name, port, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections.get("Y", []))
        inputs = self.comb_inputs(name, port, index)
        gate = None
        if kind in ("$not", "$pos", "$buf", "$and", "$or") and all(
                index < len(connections[operand]) for operand in ("A", "B") if operand in connections):
            gate = kind
        elif kind in ("$logic_not", "$reduce_and", "$reduce_or", "$reduce_bool") and width == 1:
            gate = {"$logic_not": "$nor", "$reduce_and": "$and", "$reduce_or": "$or", "$reduce_bool": "$or"}[kind]
            inputs = connections["A"]
        elif kind in ("$logic_and", "$logic_or") and width == 1 and len(connections["A"]) == 1 \
                and len(connections["B"]) == 1:
            gate = kind[len("$logic"):].replace("_", "$")
        if gate is None:
            found = set()
            for input_bit in inputs:
                can, _ = self.events(input_bit)
                found |= can[0] | can[1]
            found = frozenset(found)
            return (found, found), (frozenset(), frozenset())

        # Gates of resets: an inversion, or an AND or OR whose controlling
        # value any input forces and whose other value needs all of them.
        invert = gate in ("$not", "$nor")
        controlling = 0 if gate == "$and" else 1
        if gate in ("$not", "$pos", "$buf"):
            can, force = self.events(inputs[0])
            if invert:
                return (can[1], can[0]), (force[1], force[0])
            return can, force
        constants = [bit for bit in inputs if isinstance(bit, str)]
        if any(bit == str(controlling) for bit in constants):
            return (frozenset(), frozenset()), (frozenset(), frozenset())
        live = [self.events(bit) for bit in inputs if not isinstance(bit, str)]
        unknown = any(bit not in ("0", "1") for bit in constants)
        can = [frozenset().union(*(entry[0][level] for entry in live)) for level in (0, 1)]
        force = [None, None]
        force[controlling] = frozenset().union(*(entry[1][controlling] for entry in live))
        other = 1 - controlling
        if live and not unknown:
            force[other] = frozenset.intersection(*(entry[1][other] for entry in live))
        else:
            force[other] = frozenset()
        if invert:
            return (can[1], can[0]), (force[1], force[0])
        return (can[0], can[1]), (force[0], force[1])

    # KEPT STATE
    # A register keeps its contents when it can hold them: a memory write
    # port, a flop with an enable, or a flop whose output feeds its own data.
    def holds(self, name):
        if name in self.hold_memo:
            return self.hold_memo[name]
        cell = self.cells[name]
        kind = cell["type"]
        if kind == MEMORY_WRITE or "EN" in FLOPS.get(kind, ((), ()))[0]:
            self.hold_memo[name] = True
            return True
        outputs = {bit for bit in self.connection(name, "Q") if not isinstance(bit, str)}
        seen = set()
        stack = [bit for bit in self.connection(name, "D") if not isinstance(bit, str)]
        found = False
        while stack and not found:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in outputs:
                found = True
                break
            driver = self.driver.get(bit)
            if driver is None or self.cells[driver[0]]["type"] in FLOPS:
                continue
            stack.extend(input_bit for input_bit in self.comb_inputs(*driver)
                         if not isinstance(input_bit, str) and input_bit not in seen)
        self.hold_memo[name] = found
        return found

    def kept_sources(self, bit):
        """Registers with an asynchronous control whose output reaches a bit
        through logic and through flops that neither hold nor take a clear.
        Such a flop is reloaded every cycle, so it passes a partly cleared
        value on one cycle later."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in seen or current in self.pins:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                continue
            name, port, index = driver
            kind = self.cells[name]["type"]
            if kind in FLOPS:
                if any(not isinstance(control, str) for control in self.register_inputs(name, index)[1]):
                    found.add((name, index))
                elif not self.holds(name):
                    stack.extend(self.register_inputs(name, index)[0])
                continue
            stack.extend(self.comb_inputs(name, port, index))
        return found

    # BLOCKED WRITES
    # The value of a bit with one net held at a constant, as a constant, the
    # bit itself where nothing in its fan-in changes, or None where it
    # changes in a way that the evaluation does not follow.
    def cofactor(self, bit, assignment, memo):
        if isinstance(bit, str):
            return bit if bit in ("0", "1") else UNDEFINED
        if bit in assignment:
            return assignment[bit]
        if bit in memo:
            return memo[bit]
        driver = self.driver.get(bit)
        if driver is None or bit in self.pins or self.cells[driver[0]]["type"] in FLOPS:
            return bit
        memo[bit] = None
        name, port, index = driver
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        value = lambda other: self.cofactor(other, assignment, memo)
        result = None
        if kind == "$mux":
            select = value(connections["S"][0])
            if select in ("0", "1"):
                result = value(connections["B" if select == "1" else "A"][index])
            else:
                # An undefined input, such as the unreachable arm of a full
                # case, is one that synthesis replaces by the other
                known = [other for other in (value(connections["A"][index]), value(connections["B"][index]))
                         if other != UNDEFINED]
                if known and all(other == known[0] for other in known) and known[0] is not None:
                    result = known[0]
        elif kind == "$pmux":
            # Every input that a select not known to be 0 can pass, and the
            # default unless a select is known to be 1
            width = len(connections["A"])
            selects = [value(select) for select in connections["S"]]
            candidates = [] if "1" in selects else [value(connections["A"][index])]
            candidates += [value(connections["B"][number * width + index])
                           for number, select in enumerate(selects) if select != "0"]
            candidates = [candidate for candidate in candidates if candidate != UNDEFINED]
            if selects.count("1") <= 1 and candidates and all(candidate == candidates[0] for candidate in candidates) \
                    and candidates[0] is not None:
                result = candidates[0]
        elif kind in ("$eq", "$ne", "$eqx", "$nex") and len(connections["Y"]) >= 1 and index == 0:
            # Equal when every pair of bits is known equal, different when
            # one pair is known to differ
            width = max(len(connections["A"]), len(connections["B"]))
            pairs = []
            for number in range(width):
                pair = []
                for operand in ("A", "B"):
                    bits = connections[operand]
                    pair.append(value(bits[number]) if number < len(bits) else "0")
                pairs.append(pair)
            if any(a in ("0", "1") and b in ("0", "1") and a != b for a, b in pairs):
                equal = "0"
            elif all(a == b and a not in (None, UNDEFINED) for a, b in pairs):
                equal = "1"
            else:
                equal = None
            if equal is not None:
                result = equal if kind in ("$eq", "$eqx") else {"0": "1", "1": "0"}[equal]
        elif kind in ("$not", "$and", "$or", "$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or",
                      "$reduce_bool"):
            operands = []
            for operand in ("A", "B"):
                if operand in connections:
                    bits = connections[operand]
                    if kind in ("$not", "$and", "$or"):
                        bits = [bits[index]] if index < len(bits) else []
                    operands.append([value(other) for other in bits])
            reduce_and = kind == "$reduce_and"
            truth = []
            for values in operands:
                if reduce_and:
                    truth.append("0" if "0" in values else "1" if all(v == "1" for v in values) else None)
                else:
                    truth.append("1" if "1" in values else "0" if all(v == "0" for v in values) else None)
            if kind in ("$not", "$logic_not"):
                result = {"0": "1", "1": "0"}.get(truth[0])
            elif kind in ("$and", "$logic_and", "$reduce_and"):
                result = "0" if "0" in truth else "1" if all(t == "1" for t in truth) else None
            else:
                result = "1" if "1" in truth else "0" if all(t == "0" for t in truth) else None
        if result is None:
            directions = cell["port_directions"]
            unchanged = all(value(other) == other for other, in_port in
                            ((other, in_port) for in_port, bits in connections.items()
                             if directions.get(in_port) != "output" for other in bits)
                            if not isinstance(other, str))
            result = bit if unchanged else None
        memo[bit] = result
        return result

    def blocked(self, name, assignment, memo):
        """Whether a register or write port holds its contents while the
        assignment stands."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == MEMORY_WRITE:
            return all(self.cofactor(bit, assignment, memo) == "0" for bit in self.connection(name, "EN"))
        if "EN" in FLOPS[kind][0]:
            inactive = "0" if number(cell["parameters"].get("EN_POLARITY", 1)) else "1"
            if all(self.cofactor(bit, assignment, memo) == inactive for bit in self.connection(name, "EN")):
                return True
        return all(self.cofactor(data, assignment, memo) == output
                   for data, output in zip(self.connection(name, "D"), self.connection(name, "Q")))

    # INPUT CONES
    def sources(self, bit):
        """Registers with an asynchronous control in the combinational fan-in
        of a bit, each as the cell and its bit."""
        if isinstance(bit, str) or bit in self.pins:
            return frozenset()
        if bit in self.source_memo:
            return self.source_memo[bit] or frozenset()
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.source_memo and not expanded:
                continue
            driver = self.driver.get(current)
            if driver is None or current in self.pins:
                self.source_memo[current] = frozenset()
                continue
            name, port, index = driver
            kind = self.cells[name]["type"]
            if kind in FLOPS:
                asynchronous = self.register_inputs(name, index)[1]
                clears = any(not isinstance(control, str) for control in asynchronous)
                self.source_memo[current] = frozenset({(name, index)}) if clears else frozenset()
                continue
            fanin = [input_bit for input_bit in self.comb_inputs(name, port, index) if not isinstance(input_bit, str)]
            if not expanded:
                # A combinational loop is cut where it closes.
                self.source_memo[current] = None
                stack.append((current, True))
                stack.extend((input_bit, False) for input_bit in fanin if input_bit not in self.source_memo)
            else:
                found = set()
                for input_bit in fanin:
                    found |= self.source_memo.get(input_bit) or frozenset()
                self.source_memo[current] = frozenset(found)
        return self.source_memo[bit] or frozenset()


def read_domain_resets(path, netlist, clocks):
    """Each clock's own resets, which may clear any register of that clock,
    and for each reset the block that holds the state it keeps."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise Unchecked(f"cannot read the domain resets {path}: {error}")
    if not rows:
        raise Unchecked(f"{path}: no domain resets")
    bits = {}
    for bit, entries in netlist.names.items():
        for name, index, width in entries:
            if width == 1:
                bits.setdefault(name, bit)
    own = collections.defaultdict(set)
    labels = {}
    domains = []
    for number_, row in enumerate(rows, start=2):
        net = (row.get("net") or "").strip()
        clock = (row.get("clock") or "").strip()
        active = {"low": 0, "high": 1}.get((row.get("active") or "").strip())
        if not net or clock not in clocks or active is None:
            raise Unchecked(f"{path}:{number_}: needs a net, one of the clocks {', '.join(sorted(clocks))} "
                            "and an active level (low or high)")
        if net not in bits:
            raise Unchecked(f"{path}:{number_}: net {net} is not a one-bit net of the netlist")
        can, force = netlist.events(bits[net])
        if not force[active]:
            raise Unchecked(f"{path}:{number_}: net {net} is asserted by nothing")
        # An event that can assert a domain reset, alone or with others,
        # belongs to that domain.
        own[clock] |= can[active] | force[active]
        labels[bits[net]] = (net, can[active])
        sequenced = (row.get("sequenced_by") or "").strip()
        if sequenced and sequenced not in clocks:
            raise Unchecked(f"{path}:{number_}: sequenced_by names {sequenced}, which is not one of the clocks "
                            f"{', '.join(sorted(clocks))}")
        domain = {"net": net, "clock": clock, "events": can[active], "force": force[active], "block": None,
                  "sequenced": sequenced}
        # Several blocks of one reset are register copies taken beside their
        # users, which the reset sequence waits for in the same way.
        blocks = (row.get("block") or "").split()
        if blocks:
            found = [read_block(path, number_, block, bits, netlist, clock) for block in blocks]
            domain["block"] = (" ".join(block[0] for block in found), {block[1]: block[2] for block in found})
        domains.append(domain)
    return own, labels, domains


def read_block(path, number_, block, bits, netlist, clock):
    """A write block, given as a net or !net for one active low, which must
    be a flop of the reset's own clock that no asynchronous control reaches."""
    level = "0" if block.startswith("!") else "1"
    net = block.lstrip("!")
    if net not in bits:
        raise Unchecked(f"{path}:{number_}: block {net} is not a one-bit net of the netlist")
    driver = netlist.driver.get(bits[net])
    if driver is None or netlist.cells[driver[0]]["type"] not in FLOPS:
        raise Unchecked(f"{path}:{number_}: block {net} is not driven by a flip-flop")
    name, _, index = driver
    if any(not isinstance(control, str) for control in netlist.register_inputs(name, index)[1]):
        raise Unchecked(f"{path}:{number_}: block {net} takes an asynchronous control")
    if netlist.clock(name) != clock:
        raise Unchecked(f"{path}:{number_}: block {net} is clocked by {netlist.clock(name)}, not {clock}")
    return net, bits[net], level


def carried(netlist, bit, labels, seen=None):
    """The domain resets, pins and registers that assert a control net, found
    through logic and asynchronous clears up to the first domain reset, each
    as its name and the events it stands for."""
    seen = set() if seen is None else seen
    if isinstance(bit, str) or bit in seen:
        return set()
    seen.add(bit)
    if bit in labels:
        return {labels[bit]}
    if bit in netlist.pins:
        pin = netlist.pins[bit]
        return {(f"pin {pin}", frozenset({("pin", pin, 0), ("pin", pin, 1)}))}
    driver = netlist.driver.get(bit)
    if driver is None:
        return set()
    name, port, index = driver
    found = set()
    if netlist.cells[name]["type"] in FLOPS:
        for control, _, _ in netlist.controls(name, index):
            found |= carried(netlist, control, labels, seen)
        found.add((f"{netlist.cell_name(name)} ({netlist.clock(name)})",
                   frozenset({("register", name, index, 0), ("register", name, index, 1)})))
        return found
    for input_bit in netlist.comb_inputs(name, port, index):
        found |= carried(netlist, input_bit, labels, seen)
    return found


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def listing(names, limit):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def read_exemptions(path, netlist):
    """Receiving registers that are left unflagged, each with its reason."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise Unchecked(f"cannot read the exemptions {path}: {error}")
    present = {pattern(netlist.cell_name(name)) for name, cell in netlist.cells.items()
               if cell["type"] in FLOPS or cell["type"] == MEMORY_WRITE}
    exempt = {}
    for number_, row in enumerate(rows, start=2):
        receiver = (row.get("receiver") or "").strip()
        reason = (row.get("reason") or "").strip()
        if not receiver or not reason:
            raise Unchecked(f"{path}:{number_}: needs a receiver and a reason")
        if receiver not in present:
            raise Unchecked(f"{path}:{number_}: no register or memory {receiver} in the netlist")
        exempt[receiver] = reason
    return exempt


def read_handoffs(path, netlist, domains):
    """Registers that carry a transfer between kept state, each with the
    domain reset that must keep it and the reason."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise Unchecked(f"cannot read the kept hand-offs {path}: {error}")
    present = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOPS or cell["type"] == MEMORY_WRITE:
            present[pattern(netlist.cell_name(name))].append(name)
    nets = {domain["net"]: domain for domain in domains}
    handoffs = []
    for number_, row in enumerate(rows, start=2):
        register = (row.get("register") or "").strip()
        reset = (row.get("reset") or "").strip()
        reason = (row.get("reason") or "").strip()
        if not register or not reset or not reason:
            raise Unchecked(f"{path}:{number_}: needs a register, a domain reset and a reason")
        if register not in present:
            raise Unchecked(f"{path}:{number_}: no register or memory {register} in the netlist")
        if reset not in nets:
            raise Unchecked(f"{path}:{number_}: {reset} is not a domain reset of {', '.join(sorted(nets))}")
        handoffs.append((register, present[register], nets[reset]))
    return handoffs


def check(arguments):
    targets = clock_targets.load(arguments.clocks)
    netlist = Netlist(arguments.netlist, arguments.top, targets)
    own, labels, domains = read_domain_resets(arguments.domains, netlist, {target[0] for target in targets})
    exempt = read_exemptions(arguments.exemptions, netlist)
    handoffs = read_handoffs(arguments.handoffs, netlist, domains)

    # RECEIVING REGISTERS
    registers = [name for name, cell in netlist.cells.items()
                 if cell["type"] in FLOPS or cell["type"] == MEMORY_WRITE]
    groups = collections.defaultdict(lambda: {"sources": set(), "receivers": set(), "foreign": set()})
    checked = 0
    receivers = set()
    skipped = set()
    for name in registers:
        if netlist.first_stage(name):
            continue
        if pattern(netlist.cell_name(name)) in exempt:
            skipped.add(pattern(netlist.cell_name(name)))
            continue
        clock = netlist.clock(name)
        cleared = netlist.clearing(name) | own.get(clock, frozenset())
        width = len(netlist.connection(name, "Q")) if netlist.cells[name]["type"] in FLOPS else 1
        sources = set()
        for index in range(width):
            for input_bit in netlist.register_inputs(name, index)[0]:
                sources |= netlist.sources(input_bit)
        checked += 1
        for source, index in sources:
            foreign = netlist.asserting(source, index) - cleared
            if not foreign:
                continue
            for control, active, _ in netlist.controls(source, index):
                if not netlist.events(control)[0][active] & foreign:
                    continue
                group = groups[(control, clock)]
                group["sources"].add(pattern(netlist.cell_name(source)))
                group["receivers"].add(pattern(netlist.cell_name(name)))
                group["foreign"] |= foreign
                receivers.add(netlist.cell_name(name))

    # KEPT STATE UNDER THE OWN CLOCK'S RESETS
    # A reset of the receiver's own clock that does not clear it must not
    # reach its inputs through an asynchronous clear, unless the reset has a
    # block that holds the receiver. The block is asserted before the clear
    # lands, which the reset controller's testbench asserts.
    kept = collections.defaultdict(lambda: {"sources": set(), "receivers": set()})
    blocked = collections.Counter()
    memos = {id(domain): {} for domain in domains}
    for name in registers:
        if netlist.first_stage(name) or pattern(netlist.cell_name(name)) in exempt or not netlist.holds(name):
            continue
        clock = netlist.clock(name)
        width = len(netlist.connection(name, "Q")) if netlist.cells[name]["type"] in FLOPS else 1
        sources = set()
        for index in range(width):
            for input_bit in netlist.register_inputs(name, index)[0]:
                sources |= netlist.kept_sources(input_bit)
        cleared = netlist.clearing(name)
        reaching = collections.defaultdict(set)
        for source, index in sources:
            for control, active, _ in netlist.controls(source, index):
                if not netlist.events(control)[0][active] - cleared:
                    continue
                for label, _ in carried(netlist, control, labels):
                    reaching[label].add(source)
        for domain in domains:
            if domain["clock"] != clock or domain["net"] not in reaching or domain["force"] <= cleared:
                continue
            block = domain["block"]
            if block and netlist.blocked(name, block[1], memos[id(domain)]):
                blocked[domain["net"]] += 1
                continue
            group = kept[domain["net"]]
            group["sources"] |= {pattern(netlist.cell_name(source)) for source in reaching[domain["net"]]}
            group["receivers"].add(pattern(netlist.cell_name(name)))

    # SEQUENCED RESETS
    # A reset that its sequence asserts after the block may be asserted by
    # registers of the sequence's clock alone. A pin, or a register of another
    # clock, that reaches it through logic and asynchronous clears asserts it
    # at a time that no block precedes.
    unsequenced = {}
    for domain in domains:
        if not domain["sequenced"]:
            continue
        sources = set()
        for event in domain["events"]:
            if event[0] == "pin":
                sources.add(f"pin {event[1]}")
            elif netlist.clock(event[1]) != domain["sequenced"]:
                sources.add(f"{netlist.cell_name(event[1])} ({netlist.clock(event[1])})")
        if sources:
            unsequenced[domain["net"]] = sources

    # KEPT HAND-OFFS
    # A register that carries a transfer out of state that a reset keeps,
    # after the sender has let its record go, must be kept by that reset and
    # held by its block until the receiver, also kept, takes the transfer.
    memos = {id(domain): {} for domain in domains}
    lost = collections.defaultdict(set)
    for register, names, domain in handoffs:
        for name in names:
            if netlist.cells[name]["type"] in FLOPS and domain["force"] <= netlist.clearing(name):
                lost[(domain["net"], "clears")].add(register)
            elif netlist.clock(name) != domain["clock"]:
                lost[(domain["net"], "is in another clock than")].add(register)
            elif domain["block"] and not netlist.blocked(name, domain["block"][1], memos[id(domain)]):
                lost[(domain["net"], "has a block that does not hold")].add(register)

    # FINDINGS BY CLEARING NET
    print(f"{checked} registers and memory write ports checked, {len(skipped)} exempt, {len(receivers)} take an "
          "asynchronous clear that another domain's reset asserts and that does not clear them")
    for domain in domains:
        if domain["block"]:
            print(f"{domain['net']}: {blocked[domain['net']]} registers and memory write ports that it does not "
                  f"clear take its asynchronous clear and are held by {domain['block'][0]}")
    report = []
    for (control, clock), group in sorted(groups.items(), key=lambda item: (netlist.name(item[0][0]), item[0][1])):
        by = {label for label, events in carried(netlist, control, labels) if events & group["foreign"]}
        count = len(group["receivers"])
        report.append(f"{netlist.name(control)} ({listing(by, 8)}) clears {listing(group['sources'], 4)} "
                      f"asynchronously and reaches {count} {clock} register{'s' if count > 1 else ''} that it does "
                      f"not clear: {listing(group['receivers'], 1000)}")
    for net, sources in sorted(unsequenced.items()):
        report.append(f"{net} is asserted through asynchronous paths by {listing(sources, 8)}, not by its "
                      "sequence alone, so it can assert with no block")
    print(f"{len(handoffs)} kept hand-off registers checked")
    for (net, fault), registers in sorted(lost.items()):
        count = len(registers)
        report.append(f"{net} {fault} {count} kept hand-off register{'s' if count > 1 else ''}: "
                      f"{listing(registers, 1000)}")
    for net, group in sorted(kept.items()):
        count = len(group["receivers"])
        report.append(f"{net} clears {listing(group['sources'], 4)} asynchronously and reaches {count} kept "
                      f"register{'s' if count > 1 else ''} or memor{'ies' if count > 1 else 'y'} of its own clock "
                      f"that it does not clear and no block holds: {listing(group['receivers'], 1000)}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flattened word-level netlist (Yosys JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--domains", required=True,
                        help="each clock's own resets (net,clock,active,block,sequenced_by)")
    parser.add_argument("--exemptions", required=True, help="receiving registers left unflagged (receiver,reason)")
    parser.add_argument("--handoffs", required=True,
                        help="registers that a domain reset must keep and its block hold (register,reset,reason)")
    arguments = parser.parse_args()
    def run():
        try:
            return check(arguments)
        except RecursionError:
            raise Unchecked("a reset net's fan-in is deeper than the trace can follow")

    sys.setrecursionlimit(20000)
    return conclude("resets", run, "every foreign reset is synchronized or also clears", limit=1000)


if __name__ == "__main__":
    sys.exit(main())
