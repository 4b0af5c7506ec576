#!/usr/bin/env python3
import argparse
import re
import sys

ARC = re.compile(r"\((INTERCONNECT|IOPATH)\s+(\S+)\s+(\S+)\s+\((\d+):(\d+):(\d+)\)")
INSTANCE = re.compile(r"\(INSTANCE\s*(\S*)\)")
HOLD = re.compile(r"\(SETUPHOLD\s+\(posedge\s+(\S+)\)\s+\(posedge\s+(\S+)\)\s+\(\d+:\d+:\d+\)\s+\((\d+):(\d+):(\d+)\)\)")
CORNERS = ("min", "typ", "max")


def plain(name):
    return name.replace("\\", "")


def read_sdf(path):
    arcs, holds = {}, {}
    instance = ""
    with open(path) as handle:
        for line in handle:
            found = INSTANCE.search(line)
            if found:
                instance = plain(found[1])
                continue
            found = ARC.search(line)
            if found:
                kind, source, sink = found[1], plain(found[2]), plain(found[3])
                if kind == "IOPATH":
                    source, sink = f"{instance}/{source}", f"{instance}/{sink}"
                arcs.setdefault(source, []).append((sink, [int(value) for value in found.groups()[3:]]))
                continue
            found = HOLD.search(line)
            if found:
                holds[f"{instance}/{found[1]}"] = [int(value) for value in found.groups()[2:]]
    return arcs, holds


# Earliest arrival from the clock pad at one corner, through every arc that the
# file lists. Only the pad is a source, so data from other pins is left out.
def arrivals(arcs, source, corner):
    times = {source: 0}
    pending = [source]
    while pending:
        node = pending.pop()
        for sink, delays in arcs.get(node, []):
            time = times[node] + delays[corner]
            if time < times.get(sink, time + 1):
                times[sink] = time
                pending.append(sink)
    return times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--source", required=True, help="clock pad output, such as clock$tr_io/O")
    parser.add_argument("--launch", required=True, help="launch flip-flop instance")
    parser.add_argument("--capture", required=True, help="capture flip-flop instance")
    parser.add_argument("--pin", default="M", help="data pin of the capture flip-flop")
    arguments = parser.parse_args()

    arcs, holds = read_sdf(arguments.sdf)
    data_pin = f"{arguments.capture}/{arguments.pin}"
    if data_pin not in holds:
        sys.exit(f"{arguments.sdf}: no hold check on {data_pin}")

    print(f"{'corner':6} {'launch clock':>12} {'capture clock':>13} {'data':>8} {'hold':>6} {'slack':>8}  (ps)")
    for corner, label in enumerate(CORNERS):
        times = arrivals(arcs, arguments.source, corner)
        needed = [f"{arguments.launch}/CLK", f"{arguments.capture}/CLK", data_pin]
        missing = [node for node in needed if node not in times]
        if missing:
            sys.exit(f"{arguments.sdf}: {', '.join(missing)} not reached from {arguments.source}")
        launch, capture, data = (times[node] for node in needed)
        hold = holds[data_pin][corner]
        print(f"{label:6} {launch:12d} {capture:13d} {data:8d} {hold:6d} {data - capture - hold:8d}")


if __name__ == "__main__":
    main()
