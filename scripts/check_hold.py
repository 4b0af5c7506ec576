#!/usr/bin/env python3
import argparse
import collections
import json
import sys

import clock_targets
from sdf import CORNERS, Sdf
from verdict import Unchecked, conclude

# Clock pins of the sequential cells, besides the clock of every hold check
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3"}
GLOBAL_BUFFERS = {("DCCA", "CLKO")}
PADS = {"TRELLIS_IO"}
# Outputs that the SDF gives no arc into and that start no timed path: the
# pins, the clock cells and the I/O logic's own path to its pad
UNTIMED_SOURCES = {"TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", ("IOLOGIC", "IOLDO"),
                   ("IOLOGIC", "IOLTO"), ("SIOLOGIC", "IOLDO"), ("SIOLOGIC", "IOLTO")}
INVERSIONS = {"CLKMUX": "CLK", "CLKIMUX": "CLK", "CLKOMUX": "CLK", "CLKAMUX": "CLKA", "CLKBMUX": "CLKB"}
UNCLOCKED = None     # no driver on the clock pin
NOT_GLOBAL = False   # a clock that the device data give no skew for


def ns(picoseconds):
    return f"{picoseconds / 1000:.3f}"


class Routed:
    """Net names of the routed netlist by the pin that drives them."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                top = json.load(handle)["modules"]["top"]
            cells, nets = top["cells"], top["netnames"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unchecked(f"cannot read the routed netlist {path}: {error}")
        self.path = path
        self.cells = cells
        self.names = {}
        for name, net in nets.items():
            for bit in net.get("bits", []):
                self.names.setdefault(bit, name)

    def net(self, instance, pin):
        try:
            bit = self.cells[instance]["connections"][pin][0]
            return self.names[bit]
        except (KeyError, IndexError) as error:
            raise Unchecked(f"{self.path}: no net on {instance}/{pin} ({error})")

    def inverted(self):
        """Cells that take the falling edge on a connected clock pin."""
        return sorted(name for name, cell in self.cells.items()
                      if any(cell.get("parameters", {}).get(mux) == "INV" and cell.get("connections", {}).get(pin)
                             for mux, pin in INVERSIONS.items()))


class Analysis:
    def __init__(self, design, routed):
        self.design = design
        self.routed = routed
        self.findings = []

        # SEQUENTIAL CELLS
        self.clock_pins = collections.defaultdict(set)
        for instance, _, clock in design.holds:
            self.clock_pins[instance].add(clock)
        for instance, source, _, _ in design.paths:
            if source in CLOCK_PINS:
                self.clock_pins[instance].add(source)
        self.launches = [arc for arc in design.paths if arc[1] in self.clock_pins.get(arc[0], ())]
        self.driver = {}
        for source, sink, delays in design.wires:
            if sink in self.driver:
                raise Unchecked(f"{design.path}: {sink} has two drivers")
            self.driver[sink] = (source, delays)

    def clock_of(self, instance, pin):
        """The global network on a clock pin. Any other clock is a finding."""
        sink = f"{instance}/{pin}"
        if sink not in self.driver:
            return UNCLOCKED
        source, delays = self.driver[sink]
        buffer, _, output = source.rpartition("/")
        if (self.design.cells.get(buffer), output) in GLOBAL_BUFFERS and delays == (0, 0, 0):
            return self.routed.net(buffer, output)
        self.findings.append(f"clock pin {sink} is driven from {source} ({':'.join(map(str, delays))} ps), not by a "
                             f"global network with zero delay, so its skew is unknown and its hold is not checked")
        return NOT_GLOBAL

    def clocks(self):
        self.clock = {}
        for instance in sorted(self.clock_pins):
            for pin in sorted(self.clock_pins[instance]):
                self.clock[(instance, pin)] = self.clock_of(instance, pin)

        # A clock network that also feeds logic or a checked data pin starts
        # a path that no launch covers.
        networks = {self.driver[f"{instance}/{pin}"][0] for (instance, pin), clock in self.clock.items() if clock}
        launched = {(instance, source) for instance, source, _, _ in self.launches}
        data_pins = {f"{instance}/{pin}" for instance, pin, _ in self.design.holds}
        data_pins.update(f"{instance}/{source}" for instance, source, _, _ in self.design.paths
                         if (instance, source) not in launched)
        for source, sink, _ in self.design.wires:
            if source in networks and sink in data_pins:
                self.findings.append(f"clock network {source} reaches the data pin {sink}, which is not timed")

    def propagate(self):
        """Earliest arrival at every pin for each launching clock, in each
        SDF column, with the launch cell and, in the min column, the pin
        before it on the path."""
        fanout = collections.defaultdict(list)
        waiting = collections.Counter()
        for source, sink, delays in self.design.wires:
            fanout[source].append((sink, delays))
            waiting[sink] += 1
        launches = {(instance, source) for instance, source, _, _ in self.launches}
        for instance, source, sink, delays in self.design.paths:
            if (instance, source) not in launches:
                fanout[f"{instance}/{source}"].append((f"{instance}/{sink}", delays))
                waiting[f"{instance}/{sink}"] += 1

        self.arrival = collections.defaultdict(dict)
        self.unclocked_launch = []
        for instance, source, sink, delays in self.launches:
            clock = self.clock[(instance, source)]
            pin = f"{instance}/{sink}"
            if clock is UNCLOCKED:
                if fanout.get(pin):
                    self.unclocked_launch.append(pin)
                continue
            if clock is NOT_GLOBAL:
                continue
            self.merge(pin, clock, delays, (instance,) * 3, None)

        # Every pin is visited once, after all its inputs, so a pin that is
        # never ready lies on or behind a combinational loop.
        nodes = set(fanout) | set(waiting)
        ready = [node for node in nodes if not waiting[node]]
        visited = 0
        while ready:
            node = ready.pop()
            visited += 1
            times = self.arrival.get(node)
            for sink, delays in fanout.get(node, ()):
                if times:
                    for clock, (arrival, launch, _) in times.items():
                        self.merge(sink, clock, tuple(map(sum, zip(arrival, delays))), launch, node)
                waiting[sink] -= 1
                if not waiting[sink]:
                    ready.append(sink)
        if visited != len(nodes):
            loop = sorted(node for node in nodes if waiting[node])[:5]
            raise Unchecked(f"combinational loop: {len(nodes) - visited} pins never settle, such as {', '.join(loop)}")

    def merge(self, pin, clock, arrival, launch, previous):
        times = self.arrival[pin]
        if clock not in times:
            times[clock] = (arrival, launch, previous)
            return
        old_arrival, old_launch, old_previous = times[clock]
        better = [new < old for new, old in zip(arrival, old_arrival)]
        if any(better):
            times[clock] = (tuple(min(pair) for pair in zip(arrival, old_arrival)),
                            tuple(new if take else old for new, old, take in zip(launch, old_launch, better)),
                            previous if better[0] else old_previous)

    def path(self, pin, clock):
        steps = []
        while pin is not None:
            arrival, _, previous = self.arrival[pin][clock]
            steps.append(f"{pin} {ns(arrival[0])}")
            pin = previous
        return steps[::-1]

    def endpoints(self):
        """Hold slack of every checked pin against the launches of its own
        clock, and the count of pins reached from other clocks."""
        self.count = collections.Counter()
        self.worst = {}
        self.columns = {}
        self.crossing = collections.Counter()
        for (instance, data, clock_pin), hold in sorted(self.design.holds.items()):
            capture = self.clock.get((instance, clock_pin))
            times = self.arrival.get(f"{instance}/{data}", {})
            if capture is NOT_GLOBAL:
                continue
            if capture is UNCLOCKED:
                if times:
                    self.findings.append(f"{instance}/{data} is reached from {', '.join(sorted(times))} "
                                         f"but its clock pin {clock_pin} is not driven, so its hold is not checked")
                continue
            self.count.setdefault(capture, 0)
            for launch_clock, (arrival, launch, _) in times.items():
                if launch_clock != capture:
                    self.crossing[(launch_clock, capture)] += 1
                    continue
                self.count[capture] += 1
                slack = arrival[0] - max(hold)
                pin = f"{instance}/{data}"
                if capture not in self.worst or slack < self.worst[capture][0]:
                    self.worst[capture] = (slack, launch[0], pin)
                columns = self.columns.setdefault(capture, [None] * 3)
                for column in range(3):
                    value = arrival[column] - hold[column]
                    if columns[column] is None or value < columns[column][0]:
                        columns[column] = (value, launch[column], pin)


def check(arguments):
    design = Sdf(arguments.sdf)
    routed = Routed(arguments.routed)
    targets = clock_targets.load(arguments.clocks)
    synchronous = {frozenset(pair.split(",")) for pair in arguments.synchronous}
    unknown = {name for pair in synchronous for name in pair} - {target[0] for target in targets}
    if unknown or any(len(pair) != 2 for pair in synchronous):
        raise Unchecked(f"--synchronous needs two clock targets, such as core,fabric: {', '.join(arguments.synchronous)}")
    analysis = Analysis(design, routed)
    analysis.clocks()
    analysis.propagate()
    analysis.endpoints()
    findings = analysis.findings
    for pin in analysis.unclocked_launch:
        findings.append(f"{pin} drives logic but its cell has no clock, so nothing it launches is checked")

    # CLOCKS
    named = {}
    for clock in analysis.count:
        found = clock_targets.match(targets, clock)
        named[clock] = found[0] if found else "-"
    print(f"hold from {arguments.sdf}: {len(design.cells)} cells, {len(design.wires)} wires, "
          f"{len(design.paths)} cell arcs, {len(design.holds)} hold checks")
    print(f"slack is the earliest data arrival (min column) less the largest hold (max column), "
          f"with zero skew on each global network (ns)\n")
    print(f"{'clock':44} {'target':12} {'endpoints':>9} {'slack':>8} {'min':>8} {'typ':>8} {'max':>8}")
    for clock in sorted(analysis.count):
        worst = analysis.worst.get(clock)
        columns = analysis.columns.get(clock, [None] * 3)
        print(f"{clock:44} {named[clock]:12} {analysis.count[clock]:9d} {ns(worst[0]) if worst else '-':>8} "
              + " ".join(f"{ns(column[0]) if column else '-':>8}" for column in columns))
        if not analysis.count[clock]:
            findings.append(f"{clock} has no endpoint that its own launches reach, so it is not checked")
        elif worst[0] < 0:
            findings.append(f"{clock}: hold slack {ns(worst[0])} ns from {worst[1]} to {worst[2]}")

    for name, _, _, reported in targets:
        if reported and list(named.values()).count(name) != 1:
            findings.append(f"clock target '{name}' matches {list(named.values()).count(name)} checked clocks, "
                            f"expected one")

    # WORST PATHS
    print()
    for clock in sorted(analysis.worst):
        slack, launch, pin = analysis.worst[clock]
        print(f"{clock}: worst {ns(slack)} ns, launch {launch}, capture {pin}")
        for step in analysis.path(pin, clock):
            print(f"    {step}")
        for label, column in zip(CORNERS, analysis.columns[clock]):
            print(f"  {label} column: {ns(column[0])} ns, launch {column[1]}, capture {column[2]}")

    # CROSSINGS
    print(f"\n{'launch clock':44} {'capture clock':44} {'endpoints':>9}")
    for (launch, capture), count in sorted(analysis.crossing.items()):
        pair = frozenset((named.get(launch, "-"), named.get(capture, "-")))
        note = "  synchronous" if pair in synchronous else ""
        print(f"{launch:44} {capture:44} {count:9d}{note}")
        if note:
            findings.append(f"{count} endpoints of {capture} are reached from {launch}, a synchronous clock, "
                            f"and hold between the two is not checked")
    if not analysis.crossing:
        print("none")

    # NOT LAUNCH POINTS
    # An output with no arc into it cuts every path through its cell, so one
    # that is neither a constant nor a known untimed source fails.
    pads = sum(1 for source, _, _ in design.wires if design.cells.get(source.rpartition("/")[0]) in PADS)
    timed = {f"{instance}/{sink}" for instance, _, sink, _ in design.paths}
    driven = {sink.rpartition("/")[0] for _, sink, _ in design.wires}
    cut = collections.Counter()
    untimed = collections.Counter()
    for source, _, _ in design.wires:
        instance, _, pin = source.rpartition("/")
        kind = design.cells.get(instance)
        if source in timed or instance not in driven or kind in PADS:
            continue
        if kind in UNTIMED_SOURCES or (kind, pin) in UNTIMED_SOURCES:
            untimed[f"{kind} {pin.rstrip('0123456789')}"] += 1
        else:
            cut[source] += 1
    for source, count in sorted(cut.items()):
        findings.append(f"{source} drives {count} wires but no arc of its cell leads to it, "
                        f"so paths through the cell are not checked")
    unclocked = sorted({instance for (instance, pin), clock in analysis.clock.items() if clock is UNCLOCKED})
    inverted = routed.inverted()
    print(f"\n{pads} wires leave package pins, which launch nothing: pins are asynchronous here, as in nextpnr")
    print("wires from clock and I/O cells that launch nothing: "
          + ", ".join(f"{source} {count}" for source, count in sorted(untimed.items())))
    print(f"{len(unclocked)} sequential cells have an undriven clock pin and launch or capture nothing over it")
    kinds = collections.Counter(design.cells[instance] for instance, source, _, _ in analysis.launches
                                if analysis.clock[(instance, source)])
    print("launch arcs on global clocks: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"{len(inverted)} cells take a falling clock edge and are timed as on the rising one, "
          f"which can only lower their slack")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--routed", required=True, help="routed netlist that the SDF was written from")
    parser.add_argument("--clocks", required=True, help="clock targets")
    parser.add_argument("--synchronous", action="append", default=[], metavar="TARGET,TARGET",
                        help="two clock targets that must not be linked by any path")
    arguments = parser.parse_args()
    return conclude("hold", lambda: check(arguments), "hold met on every clock")


if __name__ == "__main__":
    sys.exit(main())
