#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

import clock_targets
from verdict import Unchecked, conclude

KINDS = ("gray", "handshake", "level", "reset")
BOUNDED = ("gray", "handshake")
NAME = re.compile(r"``([A-Za-z_][\w.\[\]]*)``")

# Launch markers besides clock targets
PIN = "pin"          # a top-level input or a PLL output, no launch edge
UNKNOWN = "unknown"  # the report names only the first of several launch clocks

RESET_PINS = {"LSR"}


def tables(text):
    """Yields every simple table of an RST document as a list of rows, the
    header first, with continuation lines joined to their row."""
    border = re.compile(r"^\s*=+(\s+=+)+\s*$")
    lines = text.split("\n") + [""]
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [found.start() for found in re.finditer(r"=+", lines[index])]
        index += 1
        rows = []
        while index < len(lines):
            line = lines[index]
            if border.match(line):
                index += 1
                if not lines[index].strip():
                    break
                continue
            if line.strip():
                cells = [line[start:spans[number + 1] if number + 1 < len(spans) else len(line)].strip()
                         for number, start in enumerate(spans)]
                if cells[0] or not rows:
                    rows.append(cells)
                else:
                    rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
            index += 1
        yield rows


# Clock words of the crossing tables and the clock targets they name. A row
# end of "several" is left unchecked, and one of "PLL" or "pin" has no launch
# edge at all.
CLOCK_WORDS = {"fabric": "fabric", "core": "core", "observation": "observation", "memory": "sdram",
               "host": "host", "reference": "reference"}
ANY_WORDS = {"several"}
PIN_WORDS = {"pll", "pin"}


def clock_words(cell, names, where):
    words = [word for word in re.split(r"[,\s]+|\band\b", cell.lower()) if word]
    if not words:
        raise Unchecked(f"{where}: empty clock column")
    if all(word in PIN_WORDS for word in words):
        return {"clocks": None, "pin": True}
    if any(word in ANY_WORDS for word in words):
        return {"clocks": None, "pin": False}
    clocks = set()
    for word in words:
        target = CLOCK_WORDS.get(word, word)
        if target not in names:
            raise Unchecked(f"{where}: '{word}' names no clock target")
        clocks.add(target)
    return {"clocks": clocks, "pin": False}


def read_crossings(paths, names):
    crossings = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unchecked(f"cannot read the crossing list {path}: {error}")
        found = 0
        for rows in tables(text):
            header = [cell.lower() for cell in rows[0]] if rows else []
            if not {"net", "from", "to", "kind"} <= set(header):
                continue
            found += 1
            column = {name: header.index(name) for name in ("net", "from", "to", "kind")}
            meaning = header.index("meaning") if "meaning" in header else None
            for cells in rows[1:]:
                where = f"{path}: crossing row '{' | '.join(cells)}'"
                kind = cells[column["kind"]].lower()
                names_listed = NAME.findall(cells[column["net"]])
                if kind not in KINDS or not names_listed:
                    raise Unchecked(f"{where} cannot be read")
                source = clock_words(cells[column["from"]], names, where)
                destination = clock_words(cells[column["to"]], names, where)
                crossings.append({"kind": kind, "names": names_listed, "source": source["clocks"],
                                  "pin": source["pin"], "destination": destination["clocks"],
                                  "reaches": NAME.findall(cells[meaning]) if meaning is not None else []})
        if not found:
            raise Unchecked(f"{path}: no table with the columns Net, From, To and Kind")
    return crossings


def suffixes(names):
    """Every trailing part of the hierarchical names, without a bit index,
    so that a row matches at any depth of hierarchy."""
    found = set()
    for name in names:
        parts = re.sub(r"\[\d+\]$", "", name).split(".")
        found.update(".".join(parts[start:]) for start in range(len(parts)))
    return found


class Netlist:
    """The synthesized netlist that was routed. It gives every name that a
    routed bit had before synthesis merged or renamed it, and the clocks that
    launch the logic in front of it."""

    REGISTERED = {"TRELLIS_FF": ("CLK",), "DP16KD": ("CLKA", "CLKB"), "IDDRX1F": ("SCLK",),
                  "IDDRX2F": ("SCLK",)}
    CLOCK_SOURCES = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCSC", "OSCG", "ECLKBRIDGECS"}
    BUFFERS = {"DCCA"}  # a global buffer carries a clock or a high-fanout signal alike
    CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "SCLK", "ECLK", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "CLKI", "CLKFB"}

    def __init__(self, path, targets):
        try:
            with open(path) as handle:
                design = json.load(handle)
            modules = design["modules"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unchecked(f"cannot read netlist {path}: {error}")
        tops = [module for module in modules.values()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") not in ("", ".")]
        if len(tops) != 1:
            raise Unchecked(f"{path}: {len(tops)} top modules, expected one")
        top = tops[0]
        self.targets = targets

        self.names = collections.defaultdict(list)
        self.bit = {}
        for name, net in top.get("netnames", {}).items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            for number, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if len(bits) == 1:
                    full = name
                else:
                    full = f"{name}[{offset + (len(bits) - 1 - number if net.get('upto') else number)}]"
                self.names[bit].append(full)
                self.bit.setdefault(full, bit)

        self.pins = set()
        for port in top.get("ports", {}).values():
            if port.get("direction") in ("input", "inout"):
                self.pins.update(bit for bit in port["bits"] if not isinstance(bit, str))

        self.cells = top.get("cells", {})
        self.driver = {}
        self.clock_bits = set()
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise Unchecked(f"{path}: cell '{name}' has no port directions")
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    elif port in self.CLOCK_PORTS and cell["type"] not in self.BUFFERS:
                        self.clock_bits.add(bit)
        self.launch_memo = {}
        self.clock_memo = {}
        self.all_suffixes = None

    def clock(self, bit):
        if bit not in self.clock_memo:
            found = {target[0] for target in (clock_targets.match(self.targets, name)
                                              for name in self.names.get(bit, [])) if target}
            driver = self.driver.get(bit)
            if not found and driver and self.cells[driver[0]]["type"] in self.BUFFERS:
                found = {self.clock(input_bit) for _, input_bit in self.inputs(driver[0])} - {UNKNOWN}
            self.clock_memo[bit] = found.pop() if len(found) == 1 else UNKNOWN
        return self.clock_memo[bit]

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) != "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        yield port, bit

    def start(self, bit):
        """The launch of a bit that starts a timing path, or None for a bit
        driven through logic."""
        if bit in self.pins:
            return {PIN}
        if bit in self.clock_bits:
            return {self.clock(bit)}
        if bit not in self.driver:
            return set()
        name, _ = self.driver[bit]
        kind = self.cells[name]["type"]
        if kind in self.CLOCK_SOURCES:
            return {PIN}
        if kind in self.REGISTERED:
            return {self.clock(clock) for port, clock in self.inputs(name) if port in self.REGISTERED[kind]}
        return None

    def launches(self, bit):
        """Every clock that launches a path ending in this bit."""
        if bit in self.launch_memo:
            return self.launch_memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.launch_memo and not expanded:
                continue
            begun = self.start(current)
            if begun is not None:
                self.launch_memo[current] = frozenset(begun)
                continue
            fanin = [input_bit for _, input_bit in self.inputs(self.driver[current][0])]
            if not expanded:
                # A combinational loop is cut where it closes.
                self.launch_memo[current] = frozenset()
                stack.append((current, True))
                stack.extend((input_bit, False) for input_bit in fanin if input_bit not in self.launch_memo)
            else:
                self.launch_memo[current] = frozenset().union(*(self.launch_memo.get(input_bit, frozenset())
                                                                 for input_bit in fanin))
        return self.launch_memo[bit]

    def sources(self, bit, clocks):
        """Names of the launching bits in front of this bit whose clock is one
        of the given clocks."""
        found = set()
        seen = {bit}
        stack = [bit]
        while stack:
            current = stack.pop()
            if not (self.launches(current) & clocks):
                continue
            if self.start(current) is not None:
                found.update(self.names.get(current, []))
                continue
            for _, input_bit in self.inputs(self.driver[current][0]):
                if input_bit not in seen:
                    seen.add(input_bit)
                    stack.append(input_bit)
        return found

    def suffixes(self):
        if self.all_suffixes is None:
            self.all_suffixes = suffixes(self.bit)
        return self.all_suffixes

    def owners(self, cell_name):
        """Names that place a cell in an instance: those of its outputs and,
        for a flip-flop, of its data input, since synthesis can name the
        second flop of a synchronizer after a neighbour."""
        cell = self.cells.get(cell_name)
        if cell is None:
            return set()
        directions = cell.get("port_directions", {})
        ports = {port for port in cell.get("connections", {}) if directions.get(port) == "output"}
        if cell["type"] == "TRELLIS_FF":
            ports |= {"DI", "M"}
        return {name for port in ports for bit in cell["connections"].get(port, [])
                if not isinstance(bit, str) for name in self.names.get(bit, [])}


def clock_of(event):
    if event == "<async>":
        return PIN
    found = re.match(r"^(posedge|negedge) (.+)$", event or "")
    return found.group(2) if found else None


def routed_arcs(report, targets, netlist):
    """Every routed arc that may cross clocks: one per endpoint and foreign
    launch clock, with the names of its net and of the launching bits."""
    known = {PIN: PIN, UNKNOWN: UNKNOWN, None: None}

    def target(clock):
        if clock not in known:
            found = clock_targets.match(targets, clock)
            known[clock] = found[0] if found else clock
        return known[clock]

    arcs = []
    for net in report["detailed_net_timings"]:
        # nextpnr renames a net that it promotes to a global network.
        bit = netlist.bit.get(re.sub(r"^\$glbnet\$", "", net.get("net", ""))) if netlist else None
        launches = {target(clock_of(net.get("event")))} - {None}
        if bit is not None:
            launches |= netlist.launches(bit)
        else:
            sinks = collections.Counter((endpoint.get("cell"), endpoint.get("port"))
                                        for endpoint in net.get("endpoints", []))
            # nextpnr lists one entry per launch clock at each sink but names
            # only the first launch clock on the net.
            if sinks and max(sinks.values()) > 1:
                launches.add(UNKNOWN)
        names = None
        cones = {}
        for endpoint in net.get("endpoints", []):
            destination = target(clock_of(endpoint.get("event")))
            if destination in (None, PIN):
                continue
            foreign = frozenset(launches - {destination})
            if not foreign:
                continue
            try:
                low, high = (float(value) for value in endpoint["delay"])
            except (KeyError, TypeError, ValueError):
                raise Unchecked(f"cannot parse the delay of net '{net.get('net')}'")
            if names is None:
                names = suffixes({net["net"]} | set(netlist.names.get(bit, []) if bit is not None else []))
            owners = {endpoint.get("cell", "")} | (netlist.owners(endpoint.get("cell")) if netlist else set())
            for source in sorted(foreign):
                if source not in cones:
                    cones[source] = names | suffixes(netlist.sources(bit, {source})) if bit is not None else names
                arcs.append({"net": net["net"], "driver_port": net.get("port"), "cell": endpoint.get("cell", ""),
                             "port": endpoint.get("port"), "source": source, "destination": destination,
                             "low": low, "high": high, "names": cones[source], "owners": owners})
    return arcs


def fits(arc, crossing):
    if arc["source"] == PIN:
        clocked = crossing["pin"]
    else:
        clocked = not crossing["pin"] and (crossing["source"] is None or arc["source"] in crossing["source"])
    return clocked and (crossing["destination"] is None or arc["destination"] in crossing["destination"])


def check(arguments):
    targets = clock_targets.load(arguments.clocks)
    periods = {target[0]: 1000 / target[1] for target in targets}
    crossings = read_crossings(arguments.crossings, set(periods))
    netlist = Netlist(arguments.netlist, targets) if arguments.netlist else None
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unchecked(f"{arguments.report}: cannot read report: {error}")
    if "detailed_net_timings" not in report:
        raise Unchecked(f"{arguments.report}: no detailed_net_timings (route with --detailed-timing-report)")
    arcs = routed_arcs(report, targets, netlist)

    # Rows match by any name of the routed net or of a register in front of
    # it. A row whose names synthesis dropped altogether is matched where its
    # net lands instead: at the synchronizers named in its Meaning column and,
    # for a reset row, at those directly inside its own instance.
    index = collections.defaultdict(list)
    for arc in arcs:
        for name in arc["names"]:
            index[name].append(arc)
    members = {}
    for number, crossing in enumerate(crossings):
        members[number] = list({id(arc): arc for name in crossing["names"] for arc in index.get(name, [])}.values())

    landing = {}
    for number, crossing in enumerate(crossings):
        dropped = not any(name in netlist.suffixes() for name in crossing["names"]) if netlist else not members[number]
        if not dropped:
            continue
        patterns = [re.escape(name) + r"\.[^.]+$" for name in crossing["reaches"]]
        if crossing["kind"] == "reset" and not patterns and "." in crossing["names"][0]:
            patterns.append(re.escape(crossing["names"][0].rpartition(".")[0]) + r"\.[^.]+\.[^.]+$")
        if patterns:
            landing[number] = re.compile(r"(^|\.)(" + "|".join(patterns) + ")")
    for arc in arcs:
        for number, pattern in landing.items():
            if (arc["port"] in RESET_PINS) == (crossings[number]["kind"] == "reset") \
                    and any(pattern.search(owner) for owner in arc["owners"]):
                members[number].append(arc)

    findings = []
    covered = set()
    print(f"{'crossing':56} {'kind':9} {'clocks':24} {'bits':>4} {'min':>6} {'max':>6} {'spread':>6} {'bound':>6}")
    for number, crossing in enumerate(crossings):
        label = crossing["names"][0][:56]
        rows = [arc for arc in members[number] if fits(arc, crossing)]
        covered.update(id(arc) for arc in rows)
        if not rows:
            if crossing["pin"] and netlist and set(crossing["names"]) & netlist.suffixes() and not members[number]:
                print(f"{label:56} {crossing['kind']:9} {'pin or PLL, untimed':24}")
                continue
            routed = sorted({f"{arc['source']}>{arc['destination']}" for arc in members[number]})
            findings.append(f"listed {crossing['kind']} crossing {', '.join(crossing['names'])} has no routed "
                            "cross-domain net" + (f" with its clocks (routed {', '.join(routed)})" if routed else ""))
            continue

        # Gray codes and toggles must settle within one source period. Data
        # held behind a toggle or pointer has two destination periods. Each
        # pair of clocks of a row is bounded on its own.
        groups = collections.defaultdict(list)
        for arc in rows:
            groups[(arc["source"], arc["destination"])].append(arc)
        for (source, destination), group in sorted(groups.items()):
            low = min(arc["low"] for arc in group)
            high = max(arc["high"] for arc in group)
            spread = high - low
            bits = len({arc["net"] for arc in group})
            clocks = f"{source}>{destination}"[:24]
            if source == PIN:
                print(f"{label:56} {crossing['kind']:9} {clocks:24} {bits:4d} {low:6.2f} {high:6.2f} {spread:6.2f}  untimed")
                continue
            if source not in periods or destination not in periods:
                unknown = "unknown launch clock (the report names only the first one, give --netlist)" \
                    if source == UNKNOWN else f"clock without a target ({source if source not in periods else destination})"
                findings.append(f"{label} ({clocks}): {unknown}")
                continue
            if crossing["kind"] in BOUNDED:
                bound, value, what = periods[source], spread, "delay spread"
            else:
                bound, value, what = 2 * periods[destination], high, "longest delay"
            print(f"{label:56} {crossing['kind']:9} {clocks:24} {bits:4d} {low:6.2f} {high:6.2f} {spread:6.2f} {bound:6.2f}")
            if value >= bound:
                findings.append(f"{label} ({clocks}): {what} {value:.2f} ns is not below {bound:.2f} ns")
        if crossing["kind"] in BOUNDED:
            for arc in rows:
                if arc["driver_port"] != "Q":
                    findings.append(f"{label}: bit '{arc['net']}' leaves through logic, not straight from a flip-flop")
                    break

    unbounded = 0
    listed = {id(arc): number for number in members for arc in members[number]}
    for arc in arcs:
        if id(arc) in covered:
            continue
        if arc["source"] == PIN:
            unbounded += 1
            continue
        where = f"net '{arc['net']}' from {arc['source']} to {arc['destination']} (cell {arc['cell']} port {arc['port']})"
        if id(arc) in listed:
            findings.append(f"listed crossing {crossings[listed[id(arc)]]['names'][0]} with other clocks: {where}")
        else:
            findings.append(f"unlisted crossing: {where}")
    if unbounded:
        print(f"{unbounded} arcs from pins and PLL outputs are left to the I/O budgets")
    return list(dict.fromkeys(findings))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--crossings", required=True, action="append",
                        help="specification file with a crossing table, once per file")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="synthesized netlist that was routed, for the names synthesis dropped")
    arguments = parser.parse_args()
    return conclude("crossings", lambda: check(arguments), "crossings bounded")


if __name__ == "__main__":
    sys.exit(main())
