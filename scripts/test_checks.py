#!/usr/bin/env python3
import contextlib
import io
import json
import os
import shutil
import subprocess
import sys
import tempfile

import fault_operators
import plant_faults

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases", "flow")
results = []


# A test's name is printed as one word, because the listed misses are matched
# on the first word after the verdict.
def record(name, passed, detail=""):
    results.append(passed)
    label = "_".join(name.split())
    print(f"{'PASS' if passed else 'FAIL'}  {label}{'  ' + detail if detail and not passed else ''}")


def run_checker(name, script, arguments, expect, finding=None):
    process = subprocess.run([sys.executable, os.path.join(HERE, script)] + arguments,
                             capture_output=True, text=True)
    passed = (process.returncode == 0) == (expect == "pass") and (finding is None or finding in process.stdout)
    record(name, passed, f"expected {expect}{' with ' + repr(finding) if finding else ''}, "
                         f"exit {process.returncode}: {process.stdout.strip()[-300:]}")


def optional(path, name):
    file = os.path.join(path, name)
    return open(file).read().strip() if os.path.exists(file) else None


def cases(folder):
    root = os.path.join(CASES, folder)
    for name in sorted(os.listdir(root)):
        path = os.path.join(root, name)
        if os.path.isdir(path):
            yield name, path, open(os.path.join(path, "expect")).read().strip()


# CHECKERS ON RECORDED REPORTS
for name, path, expect in cases("timing"):
    status_file = os.path.join(path, "exit-status")
    status = open(status_file).read().strip() if os.path.exists(status_file) else "0"
    run_checker(f"timing/{name}", "check_timing.py",
                ["--clocks", os.path.join(CASES, "timing", "clocks.csv"), "--report", os.path.join(path, "report.json"),
                 "--log", os.path.join(path, "route.log"), "--exit-status", status], expect)

# A margin case is judged against the committed clock targets unless it
# brings its own.
for name, path, expect in cases("margins"):
    clocks = os.path.join(path, "clocks.csv")
    if not os.path.exists(clocks):
        clocks = os.path.join(os.path.dirname(HERE), "scripts", "clock_targets.csv")
    run_checker(f"margins/{name}", "check_margins.py",
                ["--clocks", clocks, "--report", os.path.join(path, "report.json")], expect, optional(path, "finding"))

# A seed summary case holds the verdict files of four routed seeds, with
# seed 3 committed as in the Makefile.
for name, path, expect in cases("seeds"):
    seeds = sorted(folder for folder in os.listdir(path) if folder.startswith("seed-"))
    run_checker(f"seeds/{name}", "summarize_seeds.py",
                ["--committed", "3"] + [os.path.join(path, seed, "result") for seed in seeds], expect,
                optional(path, "finding"))

# A case may bring its own clocks, several tables and the netlist, and a fail
# case names the finding it must fail on.
for name, path, expect in cases("crossings"):
    files = sorted(os.listdir(path))
    clocks = os.path.join(path if "clocks.csv" in files else os.path.join(CASES, "crossings"), "clocks.csv")
    arguments = ["--clocks", clocks, "--report", os.path.join(path, "report.json")]
    for table in (file for file in files if file.endswith(".rst")):
        arguments += ["--crossings", os.path.join(path, table)]
    if "netlist.json" in files:
        arguments += ["--netlist", os.path.join(path, "netlist.json")]
    finding = open(os.path.join(path, "finding")).read().strip() if "finding" in files else None
    run_checker(f"crossings/{name}", "check_crossings.py", arguments, expect, finding)

# RESET CROSSINGS
# A case is a small design, elaborated with the synchronizer cell as the
# resets stage elaborates the subsystem, or a netlist file. It takes the
# folder's clocks, domain resets and exemptions unless it brings its own.
def elaborate_resets(design, work):
    netlist = os.path.join(work, "netlist.json")
    cell = os.path.join(os.path.dirname(HERE), "cells", "ecp5", "synchronizer.sv")
    process = subprocess.run(["yosys", "-q", "-p", f"read_slang --top top {design} {cell}; hierarchy -check -top top; "
                              f"proc; flatten; opt_clean; write_json {netlist}"], capture_output=True, text=True)
    if process.returncode != 0:
        return None, f"yosys exit {process.returncode}: {process.stderr.strip()[-300:]}"
    return netlist, None


builds = tempfile.mkdtemp()
try:
    for name, path, expect in cases("resets"):
        files = sorted(os.listdir(path))
        netlist = os.path.join(path, "netlist.json")
        if "design.sv" in files:
            work = os.path.join(builds, name)
            os.makedirs(work)
            netlist, error = elaborate_resets(os.path.join(path, "design.sv"), work)
            if netlist is None:
                record(f"resets/{name}", False, error)
                continue
        arguments = ["--netlist", netlist, "--top", "top"]
        for option, table in (("--clocks", "clocks.csv"), ("--domains", "domains.csv"),
                              ("--exemptions", "exemptions.csv"), ("--handoffs", "handoffs.csv")):
            arguments += [option, os.path.join(path if table in files else os.path.join(CASES, "resets"), table)]
        run_checker(f"resets/{name}", "check_resets.py", arguments, expect, optional(path, "finding"))
finally:
    shutil.rmtree(builds)

for name, path, expect in cases("constraints"):
    run_checker(f"constraints/{name}", "check_constraints.py",
                ["--netlist", os.path.join(CASES, "constraints", "netlist.json"), "--top", "top",
                 "--lpf", os.path.join(path, "top.lpf"), "--clocks", os.path.join(CASES, "constraints", "clocks.csv")],
                expect)

for name, path, expect in cases("settings"):
    output = ["--output", os.path.join(path, "stdout.txt")] if os.path.exists(os.path.join(path, "stdout.txt")) else []
    run_checker(f"settings/{name}", "check_flow.py",
                ["--command", os.path.join(path, "command.txt"), "--log", os.path.join(path, "pack.log")] + output,
                expect)

for name, path, expect in cases("pll"):
    table = os.path.join(path if os.path.exists(os.path.join(path, "clocks.rst")) else os.path.join(CASES, "pll"),
                         "clocks.rst")
    run_checker(f"pll/{name}", "check_pll.py", ["--spec", table, "--routed", os.path.join(path, "routed.json")], expect)

# HOLD PROBES, ROUTED NOW
# The probes are routed by the installed nextpnr on every run, so the timing
# check is judged against that tool's own hold report and not a stored log.
routes = tempfile.mkdtemp()
try:
    for name, path, expect in cases("hold"):
        routed = os.path.join(routes, name)
        process = subprocess.run([os.path.join(CASES, "hold", "route.sh"), path, routed], capture_output=True, text=True)
        if process.returncode != 0:
            record(f"hold/{name}", False, f"route.sh exit {process.returncode}: {process.stderr.strip()[-300:]}")
            continue
        run_checker(f"hold/{name}", "check_timing.py",
                    ["--clocks", os.path.join(CASES, "hold", "clocks.csv"), "--report", os.path.join(routed, "report.json"),
                     "--log", os.path.join(routed, "route.log"),
                     "--exit-status", open(os.path.join(routed, "exit-status")).read().strip()],
                    expect, optional(path, "finding"))
        run_checker(f"hold/{name}/sdf", "check_hold.py",
                    ["--sdf", os.path.join(routed, "routed.sdf"), "--routed", os.path.join(routed, "routed.json"),
                     "--clocks", os.path.join(CASES, "hold", "clocks.csv")],
                    optional(path, "expect-sdf"), optional(path, "finding-sdf"))
finally:
    shutil.rmtree(routes)

# HOLD FROM WRITTEN SDF
for name, path, expect in cases("hold_sdf"):
    root = os.path.join(CASES, "hold_sdf")
    run_checker(f"hold_sdf/{name}", "check_hold.py",
                ["--sdf", os.path.join(path, "routed.sdf"), "--routed", os.path.join(root, "routed.json"),
                 "--clocks", os.path.join(root, "clocks.csv")] + (optional(path, "arguments") or "").split(),
                expect, optional(path, "finding"))

# A case without its own netlist or routed design takes the landed case's.
landed = os.path.join(CASES, "io_registers", "landed")
for name, path, expect in cases("io_registers"):
    inputs = [os.path.join(path if os.path.exists(os.path.join(path, file)) else landed, file)
              for file in ("netlist.json", "routed.json")]
    finding_file = os.path.join(path, "finding")
    finding = open(finding_file).read().strip() if os.path.exists(finding_file) else None
    run_checker(f"io_registers {name}", "check_io_registers.py", ["--netlist", inputs[0], "--routed", inputs[1]],
                expect, finding)

for name, path, expect in cases("figures"):
    run_checker(f"figures {name}", "full_length_figures.py",
                ["--results", os.path.join(path, "results"), "--trace", os.path.join(path, "trace.log"),
                 "--started", os.path.join(path, "started")], expect)

for name, path, expect in cases("host_pins"):
    finding = open(os.path.join(path, "finding")).read().strip() if os.path.exists(os.path.join(path, "finding")) else None
    run_checker(f"host pins {name}", "check_host_pins.py",
                ["--routed", os.path.join(path, "routed.json"), "--report", os.path.join(path, "report.json")],
                expect, finding)

# REGISTER COPIES
# A case with a synthesize file is built from the out-of-context transmit
# path, which has the subsystem's instance names, each keep attribute of the
# copy cell that the file names being dropped first.
COPY_PLACES = {"port": "output", "process": "always_ff"}


def synthesize_copies(path, work):
    places = open(os.path.join(path, "synthesize")).read().split()
    root = os.path.dirname(HERE)
    cell = os.path.join(root, "rtl", "ports", "register_copy.sv")
    lines = open(cell).read().split("\n")
    for place in places:
        found = [index for index in range(len(lines) - 1)
                 if lines[index].strip() == "(* keep *)" and lines[index + 1].strip().startswith(COPY_PLACES[place])]
        if len(found) != 1:
            return None, f"no keep attribute in front of the {place} of register_copy.sv"
        del lines[found[0]]
    os.makedirs(work)
    with open(os.path.join(work, "register_copy.sv"), "w") as handle:
        handle.write("\n".join(lines))
    return synthesize_transmit_path(work, {"register_copy.sv": os.path.join(work, "register_copy.sv")})


# The kept read is the one of the Makefile's synthesis: each kept module read
# on its own, imported as a cell and flattened after mapping.
KEPT_SOURCES = ("cells/ecp5/kept_select.sv", "rtl/ports/pointer_match.sv")


def synthesize_transmit_path(work, replaced=None, kept=False):
    root = os.path.dirname(HERE)
    ports = sorted(os.path.join(root, "rtl", "ports", name) for name in os.listdir(os.path.join(root, "rtl", "ports"))
                   if name.endswith(".sv"))
    cells = sorted(os.path.join(root, "cells", "ecp5", name) for name in os.listdir(os.path.join(root, "cells", "ecp5"))
                   if name.endswith(".sv"))
    sources = [os.path.join(root, "rtl", "dpd_pkg.sv"), *ports, os.path.join(root, "rtl", "schedule", "timebase.sv"),
               *cells, os.path.join(root, "fpga", "ooc", "transmit_path.sv")]
    sources = [(replaced or {}).get(os.path.basename(source), source) for source in sources]
    modules = [os.path.basename(source)[:-3] for source in KEPT_SOURCES]
    netlist = os.path.join(work, "netlist.json")
    read = f"read_slang --top transmit_path {' '.join(sources)}"
    synthesize = "synth_ecp5 -nowidelut -top transmit_path"
    if kept:
        read = "".join(f"read_slang {os.path.join(root, source)} --top {module}; "
                       for source, module in zip(KEPT_SOURCES, modules)) \
            + read.replace("--top", " ".join(f"--blackboxed-module {module}" for module in modules) + " --top", 1)
        synthesize += f"; setattr -mod -unset keep_hierarchy {' '.join(modules)}; flatten -noscopeinfo; opt_clean"
    process = subprocess.run(["yosys", "-q", "-p", f"{read}; {synthesize}; write_json {netlist}"],
                             capture_output=True, text=True)
    if process.returncode != 0:
        return None, f"yosys exit {process.returncode}: {process.stderr.strip()[-300:]}"
    return netlist, None


builds = tempfile.mkdtemp()
try:
    for name, path, expect in cases("copies"):
        netlist = os.path.join(path, "netlist.json")
        if os.path.exists(os.path.join(path, "synthesize")):
            netlist, error = synthesize_copies(path, os.path.join(builds, name))
            if netlist is None:
                record(f"copies/{name}", False, error)
                continue
        run_checker(f"copies/{name}", "check_copies.py", ["--netlist", netlist, "--top", "transmit_path", "--instance", ""],
                    expect, optional(path, "finding"))
finally:
    shutil.rmtree(builds)

# KEPT SELECTS
# The transmit path is synthesized once with the kept read and once with the
# kept cell read in the design's own read. An edit case then changes one
# select of the kept netlist the way logic mapping could have.
def lut_of(module, path):
    bit = module["netnames"][f"{path}.selected"]["bits"][0]
    return next(name for name, cell in module["cells"].items()
                if cell["type"] == "LUT4" and cell["connections"]["Z"] == [bit])


def edit_select(source, target, edit, path, twin=None):
    netlist = json.load(open(source))
    module = netlist["modules"]["transmit_path"]
    names = module["netnames"]
    cell = module["cells"][lut_of(module, path)]
    pins = cell["connections"]
    free = next(pin for pin in "ABCD" if not isinstance(pins[pin][0], int))
    if edit == "drop":
        del names[f"{path}.selected"]
    elif edit == "merge":
        bridge = path[:path.index(".bridge") + len(".bridge")]
        pins[free] = names[f"{bridge}.buffer_read"]["bits"]
    elif edit == "split":
        # when_high passes through a LUT of its own before the select
        high = names[f"{path}.when_high"]["bits"]
        pin = next(pin for pin in "ABCD" if pins[pin] == high)
        buffered = max(bit for net in names.values() for bit in net["bits"] if isinstance(bit, int)) + 1
        module["cells"][f"{path}.split"] = {
            "hide_name": 0, "type": "LUT4", "parameters": {"INIT": "1111111100000000"}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": high, "Z": [buffered]}}
        pins[pin] = [buffered]
    elif edit == "share":
        for port in ("select", "when_low", "when_high", "selected"):
            names[f"{twin}.{port}"]["bits"] = names[f"{path}.{port}"]["bits"]
    elif edit == "swap":
        cell["parameters"]["INIT"] = cell["parameters"]["INIT"][::-1]
    else:
        return f"unknown edit '{edit}'"
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    return None


builds = tempfile.mkdtemp()
try:
    built = {}
    for form in ("kept", "one_read"):
        os.makedirs(os.path.join(builds, form))
        built[form] = synthesize_transmit_path(os.path.join(builds, form), kept=form == "kept")
    for name, path, expect in cases("kept"):
        netlist = os.path.join(path, "netlist.json")
        form = optional(path, "synthesize")
        if form is not None:
            netlist, error = built.get(form, (None, f"no synthesis form '{form}'"))
            if netlist is None:
                record(f"kept/{name}", False, error)
                continue
        edit = optional(path, "edit")
        if edit is not None:
            edited = os.path.join(builds, f"{name}.json")
            try:
                error = edit_select(netlist, edited, *edit.split())
            except (KeyError, StopIteration, ValueError) as failure:
                error = f"edit '{edit}' cannot be applied: {failure!r}"
            if error is not None:
                record(f"kept/{name}", False, error)
                continue
            netlist = edited
        run_checker(f"kept/{name}", "check_kept.py", ["--netlist", netlist, "--top", "transmit_path", "--instance", ""],
                    expect, optional(path, "finding"))
finally:
    shutil.rmtree(builds)

# FAULT OPERATORS
operator_cases = [
    ("invert_condition", "    if (count == 4'd9)", "    if (!(count == 4'd9))"),
    ("invert_condition", "  assign full = level == DEPTH;", "  assign full = level != DEPTH;"),
    ("off_by_one", "      if (count == 6'd47)", "      if (count == 6'd48)"),
    ("off_by_one", "  localparam int OFFSET = 672;", "  localparam int OFFSET = 673;"),
    ("swap_operands", "  assign gap = limit - used;", "  assign gap = used - limit;"),
    ("swap_operands", "  assign word = {high, low};", "  assign word = {low, high};"),
    ("flip_bit", "      ready <= 1'b0;", "      ready <= 1'b1;"),
    ("lpf_frequency", 'FREQUENCY PORT "host_clock" 60.00 MHz;', 'FREQUENCY PORT "host_clock" 54.00 MHz;'),
    ("lpf_io_type", 'IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;', 'IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS25;'),
    ("remove_constraint", 'LOCATE COMP "host_oe_n" SITE "A10";', '# LOCATE COMP "host_oe_n" SITE "A10";'),
    ("remove_option", "DEVICE := --85k --package CABGA381 --speed 8", "DEVICE := --85k --package CABGA381"),
    ("lower_target", "core,53.76,core_clock", "core,52.76,core_clock"),
]
for operator, line, expected in operator_cases:
    mutations = fault_operators.OPERATORS[operator](line, [])
    record(f"operator {operator} on '{line.strip()}'", expected in mutations, f"gave {mutations}")

nonblocking = fault_operators.swap_operands("      level <= level + 1;", [])
record("operator swap_operands leaves a nonblocking assignment alone", nonblocking == [], f"gave {nonblocking}")
reset_block = ["  always_ff @(posedge clock or negedge reset_n) begin", "    if (!reset_n) begin"]
dropped = fault_operators.drop_reset("      count <= '0;", reset_block)
record("operator drop_reset inside a reset branch", dropped == ["      // count <= '0;"], f"gave {dropped}")
kept = fault_operators.drop_reset("      count <= next;", reset_block[:1] + ["    end else begin"])
record("operator drop_reset outside a reset branch", kept == [], f"gave {kept}")

# FOLLOWING A FAULT
original = ["module counter;", "  always_comb begin", "    if (count == 4'd9)", "      wrap = 1'b1;", "  end",
            "endmodule", ""]
row = {"kind": "rtl", "file": "rtl/counter.sv", "operator": "off_by_one", "line": "if (count == 4'd9)",
       "above": "always_comb begin", "below": "wrap = 1'b1;", "mutated": "if (count == 4'd10)"}
scratch = tempfile.mkdtemp()
try:
    os.makedirs(os.path.join(scratch, "rtl"))
    with open(os.path.join(scratch, "rtl", "counter.sv"), "w") as handle:
        handle.write("\n".join(original))
    found, _ = plant_faults.locate(scratch, row)
    record("fault found at its line", found is not None and found["mutated"].strip() == row["mutated"])

    moved = original[:1] + ["  logic wrap;", ""] + original[1:2] + ["    wrap = 1'b0;"] + original[2:]
    moved[moved.index("    if (count == 4'd9)")] = "    if (unit_count == 4'd9)"
    os.rename(os.path.join(scratch, "rtl", "counter.sv"), os.path.join(scratch, "rtl", "unit_counter.sv"))
    with open(os.path.join(scratch, "rtl", "unit_counter.sv"), "w") as handle:
        handle.write("\n".join(moved))
    found, _ = plant_faults.locate(scratch, row)
    record("fault follows a renamed and moved line",
           found is not None and found["followed"] and found["mutated"].strip() == "if (unit_count == 4'd10)",
           f"gave {found and found['mutated']}")

    with open(os.path.join(scratch, "rtl", "unit_counter.sv"), "w") as handle:
        handle.write("module counter;\n  assign wrap = 1'b0;\nendmodule\n")
    found, reason = plant_faults.locate(scratch, row)
    record("fault of deleted logic is reported, not applied", found is None, f"gave {found}")
finally:
    shutil.rmtree(scratch)

# MULTIPLIER FLOORPLAN
# The pre-place script runs inside nextpnr, so it is run here against a
# stand-in for nextpnr's context with the device's multiplier sites and the
# design's multiplier names, whole and with one fault each.
FLOORPLAN_SCRIPT = os.path.join(os.path.dirname(HERE), "fpga", "multiplier_floorplan.py")
FLOORPLAN_COLUMNS = [4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54,
                     58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106,
                     109, 110, 114, 115, 118, 119]


class FloorplanCell:
    def __init__(self, name, cell_type):
        self.name, self.type, self.bel = name, cell_type, None


class FloorplanItem:
    def __init__(self, cell):
        self.first, self.second = cell.name, cell


class FloorplanContext:
    def __init__(self, names, rejected=()):
        self.cell_list = [FloorplanCell(name, "MULT18X18D") for name in names] + [FloorplanCell("lut", "TRELLIS_COMB")]
        self.rejected = set(rejected)
        self.bound = {}

    class Location:
        def __init__(self, x, y):
            self.x, self.y = x, y

    @property
    def cells(self):
        return [FloorplanItem(cell) for cell in self.cell_list]

    def getBels(self):
        return [f"X{x}/Y{y}/MULT18" for y in (10, 34, 58) for x in FLOORPLAN_COLUMNS] + ["X1/Y1/SLICEA"]

    def getBelType(self, bel):
        return "MULT18X18D" if bel.endswith("MULT18") else "TRELLIS_SLICE"

    def getBelLocation(self, bel):
        x, y = bel.split("/")[:2]
        return self.Location(int(x[1:]), int(y[1:]))

    def bindBel(self, bel, cell, strength):
        if bel in self.bound:
            raise RuntimeError(f"{bel} bound twice")
        self.bound[bel] = cell.name

    def isBelLocationValid(self, bel, explicit):
        return bel not in self.rejected


def floorplan_names(extra=(), actuator_1=18):
    names = [f"subsystem.path_actuator[0].actuator.product_{i}" for i in range(17)]
    names += [f"subsystem.path_actuator[1].actuator.product_{i}" for i in range(actuator_1)]
    names += [f"subsystem.path_actuator[{k}].actuator.product_{i}" for k in (2, 3) for i in range(18)]
    names += [f"subsystem.path_tracker.multiplier.product_{i}" for i in range(16)]
    names += [f"subsystem.bank.interpolator.product_{i}" for i in range(8)]
    names += ["subsystem.sensor.axis_product_MULT18X18D_P9", "subsystem.probe_groups_MULT18X18D_B17"]
    return names + list(extra)


def run_floorplan(context):
    source = open(FLOORPLAN_SCRIPT).read()
    report = io.StringIO()
    try:
        with contextlib.redirect_stdout(report):
            exec(compile(source, FLOORPLAN_SCRIPT, "exec"),
                 {"ctx": context, "STRENGTH_USER": "user", "__name__": "floorplan"})
    except RuntimeError as error:
        return str(error)
    return None if "97 of 97 multipliers fixed" in report.getvalue() else "no report of 97 fixed"


whole = FloorplanContext(floorplan_names())
error = run_floorplan(whole)
rows = {}
for bel, name in whole.bound.items():
    unit = name.rsplit(".", 1)[0]
    rows.setdefault(unit, set()).add(int(bel.split("/")[1][1:]))
columns = [int(bel.split("/")[0][1:]) for bel, name in whole.bound.items() if "path_actuator[3]" in name]
record("floorplan/whole", error is None and len(whole.bound) == 97 and all(len(r) == 1 for r in rows.values())
       and min(columns) == 40 and max(columns) == 79, f"error {error}, {len(whole.bound)} bound")
for name, context, finding in [
        ("unassigned_multiplier", FloorplanContext(floorplan_names(["subsystem.observation.product_0"])),
         "belong to no unit"),
        ("unit_over_its_sites", FloorplanContext(floorplan_names(actuator_1=19)), "has 19 multipliers for 18 sites"),
        ("site_rejected", FloorplanContext(floorplan_names(), rejected=["X96/Y58/MULT18"]), "not valid at X96/Y58")]:
    error = run_floorplan(context)
    record(f"floorplan/{name}", error is not None and finding in error, f"expected {finding!r}, gave {error!r}")

print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) and results else 1)
