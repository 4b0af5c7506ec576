import csv
import math
import re

OUT_OF_CONTEXT_MARGIN = 4 / 3


from verdict import Unchecked


def load(path, out_of_context=False, mapping=""):
    scale = OUT_OF_CONTEXT_MARGIN if out_of_context else 1.0
    targets = []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Unchecked(f"{path}: no clock targets")
    for number, row in enumerate(rows, start=2):
        try:
            frequency = float(row["frequency_mhz"]) * scale
            pattern = re.compile(row["pattern"])
            name = row["clock"].strip()
            reported = row.get("reported", "yes").strip()
        except (KeyError, TypeError, ValueError, re.error) as error:
            raise Unchecked(f"{path}:{number}: cannot parse row ({error})")
        if not name or frequency <= 0 or reported not in ("yes", "no"):
            raise Unchecked(f"{path}:{number}: empty name, frequency or reported flag")
        targets.append((name, frequency, pattern, reported == "yes"))

    # A unit whose clock port has a plain name gets its clock by name.
    for pair in filter(None, mapping.split(",")):
        port, _, clock = pair.partition("=")
        known = [target for target in targets if target[0] == clock]
        if not known:
            raise Unchecked(f"the clock map names '{clock}', which has no target")
        targets.append((clock, known[0][1], re.compile(f"^{re.escape(port)}$"), True))
    return targets


def match(targets, net):
    found = [target for target in targets if target[2].search(net)]
    if len(found) != 1:
        return None
    return found[0]


# Only reported clocks carry a setup margin, and every one of them must.
def margins(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise Unchecked(f"cannot read clock targets {path}: {error}")
    bars = {}
    for number, row in enumerate(rows, start=2):
        name = (row.get("clock") or "").strip()
        reported = (row.get("reported") or "").strip()
        margin = (row.get("margin_ns") or "").strip()
        if reported == "no" and not margin:
            continue
        try:
            value = float(margin)
        except ValueError:
            raise Unchecked(f"{path}:{number}: clock '{name}' has no setup margin, or it is not a number")
        if reported != "yes" or not name or not math.isfinite(value) or value < 0:
            raise Unchecked(f"{path}:{number}: a margin needs a named, reported clock and a value of 0 ns or more")
        bars[name] = value
    if not bars:
        raise Unchecked(f"{path}: no clock has a setup margin")
    return bars
