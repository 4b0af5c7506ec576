#!/usr/bin/env python3
import argparse
import sys

from sdf import CORNERS, Sdf
from verdict import Unchecked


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

    try:
        design = Sdf(arguments.sdf)
    except Unchecked as error:
        sys.exit(str(error))
    arcs = design.fanout()
    data_pin = f"{arguments.capture}/{arguments.pin}"
    holds = [hold for (instance, pin, _), hold in design.holds.items() if (instance, pin) == (arguments.capture, arguments.pin)]
    if not holds:
        sys.exit(f"{arguments.sdf}: no hold check on {data_pin}")

    print(f"{'corner':6} {'launch clock':>12} {'capture clock':>13} {'data':>8} {'hold':>6} {'slack':>8}  (ps)")
    for corner, label in enumerate(CORNERS):
        times = arrivals(arcs, arguments.source, corner)
        needed = [f"{arguments.launch}/CLK", f"{arguments.capture}/CLK", data_pin]
        missing = [node for node in needed if node not in times]
        if missing:
            sys.exit(f"{arguments.sdf}: {', '.join(missing)} not reached from {arguments.source}")
        launch, capture, data = (times[node] for node in needed)
        hold = max(values[corner] for values in holds)
        print(f"{label:6} {launch:12d} {capture:13d} {data:8d} {hold:6d} {data - capture - hold:8d}")


if __name__ == "__main__":
    main()
