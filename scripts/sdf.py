import re

from verdict import Unchecked

CORNERS = ("min", "typ", "max")

TRIPLE = r"\((\d+):(\d+):(\d+)\)"
ARC = re.compile(rf"^\((INTERCONNECT|IOPATH)\s+(\S+)\s+(\S+)\s+{TRIPLE}(?:\s+{TRIPLE})?\)$")
CHECK = re.compile(rf"^\(SETUPHOLD\s+\((posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+{TRIPLE}\s+{TRIPLE}\)$")
INSTANCE = re.compile(r"^\(INSTANCE(?:\s+(\S+))?\s*\)$")
CELLTYPE = re.compile(r'^\(CELLTYPE\s+"([^"]+)"\)$')
HEADER = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION|PROCESS|TEMPERATURE|VOLTAGE)(\s+[^()]*)?\)$')
SETTING = re.compile(r"^\((DIVIDER|TIMESCALE)\s+(\S+)\)$")
OPENING = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK"}


def plain(name):
    return name.replace("\\", "")


def earliest(groups):
    """The smaller of the rise and fall delays in each column."""
    values = [int(value) for value in groups if value is not None]
    return tuple(min(values[column::3]) for column in range(3))


class Sdf:
    """Every cell, arc and hold check of an SDF file, with pins named
    instance/pin. A line of any other shape stops the reading, because a
    skipped arc or check would go unseen in the sums."""

    def __init__(self, path):
        self.path = path
        self.cells = {}       # instance: cell type
        self.wires = []       # (source pin, sink pin, delays)
        self.paths = []       # (instance, input pin, output pin, delays)
        self.holds = {}       # (instance, data pin, clock pin): largest hold per column
        try:
            handle = open(path)
        except OSError as error:
            raise Unchecked(f"cannot read {path}: {error}")
        with handle:
            self.read(handle)
        if not self.cells:
            raise Unchecked(f"{path}: no cells")

    def read(self, handle):
        depth = 0
        instance = celltype = None
        scale = None
        closed = False
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{self.path}:{number}"
            if not text:
                continue
            if closed:
                raise Unchecked(f"{where}: text after the end of the file: {text[:120]}")
            if text in OPENING:
                if (text == "(DELAYFILE") != (depth == 0):
                    raise Unchecked(f"{where}: {text} at nesting depth {depth}")
                depth += 1
                if text == "(CELL":
                    instance = celltype = None
                continue
            if text == ")":
                depth -= 1
                closed = depth == 0
                continue
            if depth == 0:
                raise Unchecked(f"{where}: outside the DELAYFILE: {text[:120]}")

            found = ARC.match(text)
            if found:
                delays = earliest(found.groups()[3:])
                if found[1] == "INTERCONNECT":
                    self.wires.append((plain(found[2]), plain(found[3]), delays))
                else:
                    if instance is None:
                        raise Unchecked(f"{where}: IOPATH outside a cell")
                    self.paths.append((instance, plain(found[2]), plain(found[3]), delays))
                continue
            found = CHECK.match(text)
            if found:
                if instance is None or found[3] != "posedge":
                    raise Unchecked(f"{where}: hold check that cannot be placed: {text[:120]}")
                key = (instance, plain(found[2]), plain(found[4]))
                hold = tuple(int(value) for value in found.groups()[7:])
                self.holds[key] = tuple(max(pair) for pair in zip(self.holds.get(key, hold), hold))
                continue
            found = CELLTYPE.match(text)
            if found:
                celltype = found[1]
                continue
            found = INSTANCE.match(text)
            if found:
                if celltype is None:
                    raise Unchecked(f"{where}: INSTANCE without a CELLTYPE before it")
                instance = plain(found[1] or "")
                self.cells[instance] = celltype
                continue
            found = SETTING.match(text)
            if found:
                scale = found[2] if found[1] == "TIMESCALE" else scale
                if (found[1], found[2]) not in (("DIVIDER", "/"), ("TIMESCALE", "1ps")):
                    raise Unchecked(f"{where}: only DIVIDER / and TIMESCALE 1ps are read: {text}")
                continue
            if HEADER.match(text):
                continue
            raise Unchecked(f"{where}: cannot parse: {text[:120]}")

        if not closed:
            raise Unchecked(f"{self.path}: ends inside an open group, so the file is cut short")
        if scale is None:
            raise Unchecked(f"{self.path}: no TIMESCALE")

    def fanout(self):
        """Every arc by its source pin, wires and cell paths alike."""
        arcs = {}
        for source, sink, delays in self.wires:
            arcs.setdefault(source, []).append((sink, delays))
        for instance, source, sink, delays in self.paths:
            arcs.setdefault(f"{instance}/{source}", []).append((f"{instance}/{sink}", delays))
        return arcs
