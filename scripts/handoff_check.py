"""Read-back of the top's hand-off views, each in a fresh session of a tool.

usage: openroad -python -exit scripts/handoff_check.py --netlist-timer PROGRAM [--handoff DIR]
           [--partition-views DIR] [--work DIR] [--jobs N] [--python PYTHON] [--view NAME=FILE ...]
           [--only PART,...]

OpenROAD reads the LEF, KLayout the GDS, OpenSTA the netlist, Liberty,
SPEF and SDC as an integrator would. The boundary paths of the routed
netlist, against which the Liberty's arcs are compared, are timed by
PROGRAM, the timer that wrote the Liberty (the make target names it). Every
item prints one line, ok or FAULT, and the check fails on any fault, on a
view that is missing and on a session that does not finish. --view
replaces one view of the folder, for example a copy of the LEF with one
pin renamed:

    openroad -python -exit scripts/handoff_check.py --netlist-timer PROGRAM --only lef \
        --view mipg.lef=build/own/renamed.lef

The parts are files, lef, gds, liberty, spef, sdc (with the netlist's link)
and timing.
"""

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import subprocess

import levels

LEVEL = "mipg"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
PARTS = ("files", "lef", "gds", "liberty", "spef", "sdc", "timing")

# Outline fixed at RTL freeze (Floorplan, "RTL freeze")
OUTLINE_UM = (362.016, 226.800)

# Pin sides and layers of the floorplan (Floorplan, "Pins"), first match wins
SIDES = [
    (r"mem_.*|clk|rst_n", "north"),
    (r"pt_in_.*", "west"),
    (r"pt_out_.*", "east"),
    (r"ahb_.*|irq|hclk|hresetn|scan_.*", "south"),
]
SIDE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# Inputs that take no port budget: the clocks, the asynchronous core reset
# and the scan enable, which each mode holds by case analysis
UNBUDGETED_INPUTS = {"clk", "hclk", "rst_n", "scan_en"}

# Boundary paths timed on the routed netlist and on the Liberty at SS:
# (port, clock) of each interface, and the mode they are timed in
INTERFACES = [
    ("memory read", "func", [
        ("mem_rd_req_ready", "clk"), ("mem_rd_rsp_valid", "clk"), ("mem_rd_rsp_data[0]", "clk"),
        ("mem_rd_rsp_data[511]", "clk"), ("mem_rd_req_valid", "clk"), ("mem_rd_req_addr0[0]", "clk"),
        ("mem_rd_req_addr1[34]", "clk"), ("mem_rd_req_mask[1]", "clk"), ("mem_rd_rsp_ready", "clk")]),
    ("memory write", "func", [
        ("mem_wr0_ready", "clk"), ("mem_wr1_ready", "clk"), ("mem_wr0_valid", "clk"), ("mem_wr0_addr[0]", "clk"),
        ("mem_wr0_data[0]", "clk"), ("mem_wr0_data[255]", "clk"), ("mem_wr1_valid", "clk"),
        ("mem_wr1_addr[34]", "clk"), ("mem_wr1_data[128]", "clk")]),
    ("pass-through in", "func", [
        ("pt_in_valid", "clk"), ("pt_in_data[0]", "clk"), ("pt_in_data[255]", "clk"), ("pt_in_data[511]", "clk"),
        ("pt_in_side[0]", "clk"), ("pt_in_side[23]", "clk")]),
    ("pass-through out", "func", [
        ("pt_out_valid", "clk"), ("pt_out_data[0]", "clk"), ("pt_out_data[255]", "clk"),
        ("pt_out_data[511]", "clk"), ("pt_out_side[0]", "clk"), ("pt_out_side[23]", "clk")]),
    ("AHB-Lite", "func", [
        ("ahb_hsel", "hclk"), ("ahb_haddr[2]", "hclk"), ("ahb_htrans[1]", "hclk"), ("ahb_hwrite", "hclk"),
        ("ahb_hsize[1]", "hclk"), ("ahb_hwdata[0]", "hclk"), ("ahb_hwdata[31]", "hclk"), ("ahb_hready", "hclk"),
        ("hresetn", "hclk"), ("ahb_hreadyout", "hclk"), ("ahb_hresp", "hclk"), ("ahb_hrdata[0]", "hclk"),
        ("ahb_hrdata[31]", "hclk"), ("irq", "hclk")]),
    ("scan", "shift", [
        ("scan_in[0]", "clk"), ("scan_in[7]", "clk"), ("scan_in[14]", "clk"), ("scan_in[15]", "hclk"),
        ("scan_out[0]", "clk"), ("scan_out[7]", "clk"), ("scan_out[14]", "clk"), ("scan_out[15]", "hclk")]),
]

# The Liberty condenses each path into table arcs, looked up at the slews
# of its pins, and its pins see a lumped load where the netlist has the RC
# wires of the port nets. Both stay within a few picoseconds. The model's
# checks carry the flow's 5% derate while its delays take the session's,
# and the percentage allows for that being applied per arc rather than per
# cell and wire.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.01

PLATFORM = levels.PLATFORM
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
TIMING_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")
GDS_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_outline.py")


class Report:
    def __init__(self):
        self.faults = 0

    def rule(self, passed, text):
        print(f"{'ok   ' if passed else 'FAULT'} {text}", flush=True)
        if not passed:
            self.faults += 1
        return passed


def kit_liberty(corner):
    """The kit's libraries as the flow reads them, at one corner."""
    kit = corner.upper()
    files = []
    for vt in ("LVT", "SLVT"):
        files += [f"asap7sc7p5t_AO_{vt}_{kit}_nldm_211120.lib.gz", f"asap7sc7p5t_INVBUF_{vt}_{kit}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_{kit}_nldm_211120.lib.gz", f"asap7sc7p5t_SIMPLE_{vt}_{kit}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_{kit}_nldm_220123.lib"]
    files += [f"asap7sc7p5t_SEQ_RVT_{kit}_nldm_220123.lib", "fakeram7_64x256.lib", "fakeram7_256x32.lib"]
    return [os.path.join(LIB_DIR, name) for name in files]


def driver_liberty(corner):
    """The driving cell's library and the SRAMs, whose derates the constraints name."""
    return [os.path.join(LIB_DIR, name) for name in (
        f"asap7sc7p5t_INVBUF_LVT_{corner.upper()}_nldm_220122.lib.gz", "fakeram7_64x256.lib", "fakeram7_256x32.lib")]


# Netlist

def netlist_ports(path):
    """{name: (direction, msb, lsb)} of the top module, lsb and msb None for a single bit."""
    header = []
    with open(path) as text:
        inside = False
        for line in text:
            if re.match(rf"\s*module\s+{LEVEL}\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|endmodule)\b|\s*\w+\s+\\?\S+\s*\(", line):
                break
            if inside:
                header.append(line)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", "".join(header)):
        for name in re.split(r"\s*,\s*", names.strip()):
            ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def port_bits(ports):
    """{bit name: direction}"""
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def compare_bits(report, what, found, wanted):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    turned = sorted(name for name in set(found) & set(wanted) if found[name] != wanted[name])
    detail = "; ".join(f"{label} {' '.join(names[:4])}{' ...' if len(names) > 4 else ''}"
                       for label, names in (("missing", missing), ("not in the netlist", extra),
                                            ("other direction", turned)) if names)
    report.rule(not detail, f"{what}: {len(found)} pin bits against the netlist's {len(wanted)}"
                + (f" ({detail})" if detail else ", names and directions agree"))


# LEF, read by OpenROAD

def read_lef(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_lef(db, levels.need_file(TECH_LEF))
    lib = odb.read_lef(db, levels.need_file(path))
    if lib is None:
        raise levels.CheckError(f"cannot read {path}")
    master = lib.findMaster(LEVEL)
    if master is None:
        raise levels.CheckError(f"{path} has no macro {LEVEL}")
    units = db.getTech().getDbUnitsPerMicron()

    def boxes(shapes):
        found = []
        for box in shapes:
            layer = box.getTechLayer()
            if layer is None:
                found.append(["via", None, None, None, None])
            else:
                found.append([layer.getName()] + [value / units for value in
                                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
        return found

    pins = {}
    for term in master.getMTerms():
        shapes = []
        for pin in term.getMPins():
            shapes += boxes(pin.getGeometry())
        pins[term.getName()] = {"direction": term.getIoType(), "use": term.getSigType(), "shapes": shapes}
    return {"size": [master.getWidth() / units, master.getHeight() / units], "pins": pins,
            "obstructions": boxes(master.getObstructions())}


def side_of(box, width, height):
    _, x0, y0, x1, y1 = box
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(gaps, key=gaps.get)


def check_lef(report, path, bits):
    lef = read_lef(path)
    width, height = lef["size"]
    report.rule(abs(width - OUTLINE_UM[0]) < 0.001 and abs(height - OUTLINE_UM[1]) < 0.001,
                f"lef: SIZE {width:.3f} x {height:.3f} um, the specification's {OUTLINE_UM[0]:.3f} x {OUTLINE_UM[1]:.3f}")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    compare_bits(report, "lef", {name: directions.get(pin["direction"], pin["direction"])
                                 for name, pin in signals.items()}, bits)

    wrong_side, wrong_layer, shapeless = [], [], []
    for name, pin in sorted(signals.items()):
        shapes = [shape for shape in pin["shapes"] if shape[0] != "via"]
        if not shapes:
            shapeless.append(name)
            continue
        base = name.split("[")[0]
        wanted = next(side for pattern, side in SIDES if re.fullmatch(pattern, base))
        sides = {side_of(shape, width, height) for shape in shapes}
        if sides != {wanted}:
            wrong_side.append(f"{name} {'/'.join(sorted(sides))}")
        if not {shape[0] for shape in shapes} <= SIDE_LAYERS[wanted]:
            wrong_layer.append(f"{name} {'/'.join(sorted({shape[0] for shape in shapes}))}")
    report.rule(not shapeless, f"lef: every signal pin has a shape ({len(shapeless)} without)")
    report.rule(not wrong_side, "lef: mem_*, clk, rst_n north, pt_in_* west, pt_out_* east, ahb_*, irq, hclk, "
                f"hresetn, scan_* south ({len(wrong_side)} elsewhere{': ' + ', '.join(wrong_side[:4]) if wrong_side else ''})")
    report.rule(not wrong_layer, "lef: north and south pins on M5 or M7, west and east pins on M4 or M6 "
                f"({len(wrong_layer)} on other layers{': ' + ', '.join(wrong_layer[:4]) if wrong_layer else ''})")

    blocked = {}
    for layer, x0, y0, x1, y1 in lef["obstructions"]:
        if layer and re.fullmatch(r"M\d+", layer):
            whole = x0 <= 0.0005 and y0 <= 0.0005 and x1 >= width - 0.0005 and y1 >= height - 0.0005
            blocked[layer] = blocked.get(layer, False) or whole
    report.rule(sorted(blocked, key=lambda layer: int(layer[1:])) == BLOCKED_LAYERS and all(blocked.values()),
                f"lef: obstructions over the whole outline on M1 to M7 and no other metal "
                f"(blocked: {' '.join(sorted(blocked, key=lambda layer: int(layer[1:])))}"
                f"{'; not whole: ' + ' '.join(layer for layer, whole in blocked.items() if not whole) if not all(blocked.values()) else ''})")

    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        layers = sorted({shape[0] for shape in pin["shapes"]} if pin else set())
        report.rule(pin is not None and pin["use"] == use and set(layers) == SUPPLY_LAYERS,
                    f"lef: {name} a {use.lower()} pin on M8 and M9 only (found {' '.join(layers) or 'no pin'})")
    return lef


# GDS, read by KLayout in a Python of its own (scripts/gds_outline.py)

def check_gds(report, path, python, work, lef_size):
    log = os.path.join(work, "gds.log")
    with open(log, "w") as out:
        result = subprocess.run([python, GDS_SCRIPT, path],
                                stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    lines = open(log).read().splitlines()
    if result.returncode != 0 or not lines or not lines[-1].startswith("{"):
        report.rule(False, f"gds: KLayout could not read {path} (log {log})")
        return
    found = json.loads(lines[-1])
    report.rule(found["tops"] == [LEVEL], f"gds: top cell {' '.join(found['tops']) or 'none'}, {LEVEL} wanted")
    size = lef_size or list(OUTLINE_UM)
    wanted = [0.0, 0.0, size[0], size[1]]
    for label, box in (("outline (DIEAREA 235/0)", found["outline"]), ("extent of all shapes", found["extent"])):
        same = box is not None and all(abs(a - b) < 0.001 for a, b in zip(box, wanted))
        text = " ".join(f"{value:.3f}" for value in box) if box else "none"
        report.rule(same, f"gds: {label} {text} um, the LEF's SIZE {size[0]:.3f} x {size[1]:.3f} from the origin")


# Liberty, read as text here and linked by OpenSTA in the timing sessions

def liberty_cell(path):
    """Library attributes, bus types and the top cell's pins of a Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";{}\n]*?)"?\s*;')
    stack = []
    library = {"name": None, "attributes": {}, "types": {}, "cells": {}}
    for match in token.finditer(text):
        group, name, close, key, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append([group, name, {}])
            if group == "library":
                library["name"] = name
        elif close:
            if not stack:
                raise levels.CheckError(f"{path}: unbalanced braces")
            group, name, values = stack.pop()
            parent = stack[-1] if stack else None
            if group == "type":
                library["types"][name] = values
            elif group in ("pin", "bus") and parent and parent[0] == "cell":
                parent[2].setdefault("pins", {})[name] = (group, values)
            elif group == "cell":
                library["cells"][name] = values.get("pins", {})
        elif key and stack:
            stack[-1][2][key] = value
            if stack[-1][0] == "library":
                library["attributes"][key] = value
    if stack:
        raise levels.CheckError(f"{path}: ends inside a {stack[-1][0]} group")
    return library


def same_value(first, second):
    try:
        return abs(float(first) - float(second)) < 1e-6
    except (TypeError, ValueError):
        return first is not None and first == second


def check_liberty(report, corner, path, ports):
    library = liberty_cell(path)
    kit = liberty_cell(driver_liberty(corner)[0])
    conditions = [(key, library["attributes"].get(key), kit["attributes"].get(key))
                  for key in ("nom_voltage", "nom_temperature", "time_unit")]
    report.rule(library["name"] == f"{LEVEL}_{corner}" and all(same_value(value, own) for _, value, own in conditions),
                f"liberty {corner}: library {library['name']}, "
                + ", ".join(f"{key} {value}" for key, value, _ in conditions)
                + f", as the kit's {corner.upper()} cells")
    pins = library["cells"].get(LEVEL)
    if pins is None:
        report.rule(False, f"liberty {corner}: no cell {LEVEL}")
        return
    found = {}
    widths = []
    for name, (group, values) in pins.items():
        direction = values.get("direction")
        if group == "pin":
            found[name] = (direction, None, None)
            continue
        kind = library["types"].get(values.get("bus_type"), {})
        try:
            found[name] = (direction, int(kind["bit_from"]), int(kind["bit_to"]))
        except (KeyError, ValueError):
            found[name] = (direction, None, None)
            widths.append(name)
    wanted = {name: port for name, port in ports.items() if name not in SUPPLY_PINS}
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    other = sorted(name for name in set(found) & set(wanted) if found[name] != wanted[name])
    detail = "; ".join(f"{label} {' '.join(names[:4])}" for label, names in (
        ("missing", missing), ("not in the netlist", extra), ("other direction or range", other),
        ("bus without a type", widths)) if names)
    report.rule(not detail, f"liberty {corner}: {len(found)} ports against the netlist's {len(wanted)}"
                + (f" ({detail})" if detail else ", names, directions and bus ranges agree"))


# OpenSTA sessions

def run_sta(work, name, settings, threads, program="sta"):
    """One session of a timer with scripts/handoff_timing.tcl; its log's lines."""
    log = os.path.join(work, f"{name}.log")
    environment = dict(os.environ, **settings)
    with open(log, "w") as out:
        try:
            subprocess.run([program, "-no_init", "-no_splash", "-threads", str(threads), "-exit", TIMING_SCRIPT],
                           env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            out.write("ERROR session timed out\n")
    return open(log).read().splitlines()


def session_faults(lines, name):
    """Faults of a session: an error, or no closing line."""
    faults = [line for line in lines if line.startswith(("ERROR", "Error", "[ERROR"))]
    if not lines or lines[-1] != "session done":
        faults.append(f"session {name} did not finish")
    return faults


def boundary_sdc(source, target, keep_case=True):
    """The hand-off constraints without reference registers, which only the netlist has."""
    text = open(source).read()
    text = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    if not keep_case:
        text = re.sub(r"(?m)^set_case_analysis .*\n", "", text)
    with open(target, "w") as out:
        out.write(text)
    return target


def write_wrapper(path, ports):
    """A netlist that holds the Liberty cell alone, with the top's ports."""
    lines = [f"module {LEVEL}_boundary ({', '.join(ports)});"]
    for name, (direction, msb, lsb) in ports.items():
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
    lines.append(f"  {LEVEL} u_{LEVEL} ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def path_results(lines):
    """{(port, clock): {setup, hold, inside}} from a session's path lines."""
    found = {}
    for line in lines:
        match = re.match(r"path (\S+) (\S+) (.*)$", line)
        if match:
            words = match.group(3).split()
            found[(match.group(1), match.group(2))] = dict(zip(words[::2], words[1::2]))
    return found


def sdc_numbers_only(report, mode, path):
    """No variable, expression, procedure or sourced file: only SDC commands with values."""
    text = re.sub(r"\\\n", " ", open(path).read())
    commands = [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]
    scripted = [line for line in commands if line.split()[0] in (
        "set", "source", "proc", "foreach", "for", "if", "while", "expr", "package", "namespace", "eval", "uplevel")]
    variables = [line for line in commands if "$" in re.sub(r"\{[^{}]*\}", "", line) or "[expr" in line]
    libraries = [line for line in commands if " -library " in line]
    bad = scripted + variables + libraries
    report.rule(commands and not bad, f"sdc {mode}: {len(commands)} commands with numbers only, no library named "
                f"({len(bad)} other{': ' + bad[0][:80] if bad else ''})")


def source_clocks(mode):
    """{clock: (period, port)} of the mode's constraints in the project."""
    text = open(levels.need_file(f"constraints/{LEVEL}_{mode}.sdc")).read()
    return {name: (float(period), port) for name, period, port in re.findall(
        r"create_clock -name (\w+) -period ([\d.]+) \[get_ports (\w+)\]", text)}


def check_sdc_readback(report, mode, sdc, lines, written, ports):
    faults = session_faults(lines, f"sdc {mode}")
    name = os.path.basename(sdc)
    warnings = [line for line in lines if line.startswith("Warning") and name in line]
    report.rule(not faults and not warnings, f"sdc {mode}: reads into OpenSTA on the netlist "
                f"({len(faults)} errors, {len(warnings)} warnings{': ' + (faults + warnings)[0][:100] if faults or warnings else ''})")
    if faults or not os.path.isfile(written):
        return

    clocks = {}
    for line in lines:
        match = re.match(r"clock (\w+) period ([\d.]+) sources (.*)$", line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3).strip())
    wanted = source_clocks(mode)
    same = set(clocks) == set(wanted) and all(
        abs(clocks[clock][0] - period) < 0.001 and clocks[clock][1] == port for clock, (period, port) in wanted.items())
    report.rule(bool(wanted) and same, f"sdc {mode}: clocks " + ", ".join(
        f"{clock} {period:g} ps on {port}" for clock, (period, port) in sorted(clocks.items()))
        + f" ({', '.join(f'{clock} {period:g} ps' for clock, (period, _) in sorted(wanted.items()))} wanted)")

    # Port budgets as the timer holds them, from its own write_sdc
    text = re.sub(r"\\\n", " ", open(written).read())
    budgets = {}
    for kind, clock, options, braced, bare in re.findall(
            r"^set_(input|output)_delay\s+\S+\s+-clock \[get_clocks \{?(\w+)\}?\](.*?)"
            r"\[get_ports (?:\{([^}]+)\}|([^\]\s]+))\]\s*$", text, re.M):
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        for port in (braced or bare).split():
            for side in sides:
                budgets.setdefault((kind, port), set()).add((clock, side))
    bits = port_bits(ports)
    data = {port: direction for port, direction in bits.items()
            if not (direction == "input" and port.split("[")[0] in UNBUDGETED_INPUTS)}
    lacking = []
    per_clock = {}
    for port, direction in data.items():
        found = budgets.get((direction, port), set())
        if {side for _, side in found} != {"max", "min"}:
            lacking.append(port)
        for clock, _ in found:
            per_clock.setdefault(clock, set()).add(port)
    report.rule(not lacking, f"sdc {mode}: {len(data) - len(lacking)} of {len(data)} data ports with both budgets "
                f"({len(lacking)} without{': ' + ' '.join(lacking[:4]) if lacking else ''})")
    report.rule(all(per_clock.get(clock) for clock in wanted),
                f"sdc {mode}: ports budgeted on each clock (" + ", ".join(
                    f"{clock} {len(per_clock.get(clock, ()))}" for clock in sorted(wanted)) + ")")


def spef_design(path):
    with open(path) as text:
        for line in text:
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match.group(1)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    return None


def check_spef(report, corner, path, lines):
    design = spef_design(path)
    unannotated = [int(match.group(1)) for line in lines
                   for match in [re.match(r"Found (\d+) (?:partially )?unannotated drivers", line)] if match]
    report.rule(design == LEVEL and len(unannotated) == 2 and not any(unannotated),
                f"spef {corner}: design {design}, read onto the netlist with "
                + (f"{unannotated[0]} drivers without and {unannotated[1]} partly without parasitics"
                   if len(unannotated) == 2 else "no annotation report"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default=f"build/{LEVEL}/handoff")
    parser.add_argument("--partition-views", default="build/mipg_enc/abstract")
    parser.add_argument("--work", default="build/own/handoff")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("--view", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--only", default=",".join(PARTS))
    parser.add_argument("--netlist-timer", required=True, metavar="PROGRAM",
                        help="the timer that times the routed netlist: the one that wrote the Liberty")
    args = parser.parse_args()
    parts = set(args.only.split(","))
    if not parts <= set(PARTS):
        raise levels.CheckError(f"unknown parts {' '.join(sorted(parts - set(PARTS)))}")
    os.makedirs(args.work, exist_ok=True)
    report = Report()

    names = [f"{LEVEL}.gds", f"{LEVEL}.lef", f"{LEVEL}.v"] + [f"{LEVEL}_{corner}.{kind}" for corner in CORNERS
                                                              for kind in ("lib", "spef")] + [f"{LEVEL}_{mode}.sdc" for mode in MODES]
    views = {name: os.path.join(args.handoff, name) for name in names}
    for replacement in args.view:
        name, _, path = replacement.partition("=")
        if name not in views:
            raise levels.CheckError(f"--view {replacement}: no hand-off view {name}")
        views[name] = path
    partition = {corner: os.path.join(args.partition_views, f"mipg_enc_{corner}.lib") for corner in CORNERS}
    missing = [path for path in list(views.values()) + list(partition.values()) if not os.path.isfile(path)]
    report.rule(not missing, f"files: {len(views)} hand-off views in {args.handoff} and the partition's "
                f"Liberty at SS, TT, FF ({len(missing)} missing{': ' + ' '.join(missing) if missing else ''})")
    if missing:
        print(f"FIGURE handoff_faults {report.faults}")
        return False

    ports = netlist_ports(views[f"{LEVEL}.v"])
    bits = port_bits(ports)
    report.rule(len(ports) > 0, f"netlist: module {LEVEL} with {len(ports)} ports, {len(bits)} bits")

    lef = None
    if "lef" in parts:
        lef = check_lef(report, views[f"{LEVEL}.lef"], bits)
    if "gds" in parts:
        check_gds(report, views[f"{LEVEL}.gds"], args.python, args.work, lef["size"] if lef else None)
    if "liberty" in parts:
        for corner in CORNERS:
            check_liberty(report, corner, views[f"{LEVEL}_{corner}.lib"], ports)

    # Sessions of OpenSTA, run side by side
    wrapper = os.path.join(args.work, f"{LEVEL}_boundary.v")
    write_wrapper(wrapper, ports)
    netlist = {"NETLIST": views[f"{LEVEL}.v"], "TOP": LEVEL}
    sessions = {}
    programs = {}
    if {"sdc", "spef"} & parts:
        # Each mode's constraints as written, on the netlist with the
        # parasitics of TT or FF, which no other session reads
        for mode, corner in zip(MODES, ("tt", "ff")):
            sessions[f"sdc_{mode}"] = dict(netlist, LIBERTY=" ".join(kit_liberty("ss") + [partition["ss"]]),
                                           SPEF=views[f"{LEVEL}_{corner}.spef"], SDC=views[f"{LEVEL}_{mode}.sdc"],
                                           SDC_OUT=os.path.join(args.work, f"sdc_{mode}.written.sdc"))
    if {"timing", "liberty", "spef"} & parts:
        # Plain OpenSTA turns off the rising arc of the kit's clock gates
        # when their test pin is held high, and then no gated flop sees a
        # clock, so the shift mode is timed with scan_en left free. The
        # Liberty was written that way too.
        for mode in MODES:
            path_file = os.path.join(args.work, f"paths_{mode}.txt")
            with open(path_file, "w") as out:
                for _, path_mode, pairs in INTERFACES:
                    if path_mode == mode:
                        out.write("".join(f"{port} {clock}\n" for port, clock in pairs))
            sdc = boundary_sdc(views[f"{LEVEL}_{mode}.sdc"], os.path.join(args.work, f"boundary_{mode}.sdc"),
                               keep_case=(mode == "func"))
            corners = CORNERS if mode == "func" else ("ss",)
            for corner in corners:
                sessions[f"liberty_{corner}_{mode}"] = dict(
                    LIBERTY=" ".join(driver_liberty(corner) + [views[f"{LEVEL}_{corner}.lib"]]),
                    NETLIST=wrapper, TOP=f"{LEVEL}_boundary", SDC=sdc, PATHS=path_file)
            if {"timing", "spef"} & parts:
                # The routed netlist is timed by the timer that wrote the
                # Liberty. Its delay calculation speeds up a gate whose
                # inputs share a net and switch together, where plain
                # OpenSTA takes the single-input arc (10 ps on an AO32x1 at
                # SS): the reference would then differ from the model by the
                # timer, not by the model.
                sessions[f"netlist_ss_{mode}"] = dict(netlist, LIBERTY=" ".join(kit_liberty("ss") + [partition["ss"]]),
                                                      SPEF=views[f"{LEVEL}_ss.spef"], SDC=sdc, PATHS=path_file)
                programs[f"netlist_ss_{mode}"] = args.netlist_timer
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {name: pool.submit(run_sta, args.work, name, settings, args.threads, programs.get(name, "sta"))
                   for name, settings in sessions.items()}
        logs = {name: job.result() for name, job in running.items()}

    if "liberty" in parts:
        for corner in CORNERS:
            lines = logs[f"liberty_{corner}_func"]
            faults = session_faults(lines, f"liberty_{corner}_func") + [
                line for line in lines if re.search(r"module \S+ not found", line)]
            report.rule(not faults, f"liberty {corner}: reads into OpenSTA and links as the cell of the top's ports "
                        f"({len(faults)} errors{': ' + faults[0][:100] if faults else ''})")

        # Each corner's delays, where the slower corner must give the later
        # arrival at every output
        outputs = {corner: {key: value for key, value in path_results(logs[f"liberty_{corner}_func"]).items()
                            if bits.get(key[0]) == "output" and value.get("setup") not in (None, "none")}
                   for corner in CORNERS}
        order = [key for key in outputs["ss"] if not all(key in outputs[corner] for corner in CORNERS)
                 or not float(outputs["ss"][key]["setup"]) < float(outputs["tt"][key]["setup"])
                 < float(outputs["ff"][key]["setup"])]
        report.rule(outputs["ss"] and not order, f"liberty: setup slack of {len(outputs['ss'])} outputs rises "
                    f"from SS to TT to FF ({len(order)} out of order{': ' + ' '.join(k[0] for k in order[:4]) if order else ''})")

    if "spef" in parts:
        check_spef(report, "ss", views[f"{LEVEL}_ss.spef"], logs["netlist_ss_func"])
        check_spef(report, "tt", views[f"{LEVEL}_tt.spef"], logs["sdc_func"])
        check_spef(report, "ff", views[f"{LEVEL}_ff.spef"], logs["sdc_shift"])

    if "sdc" in parts:
        # Fill and tap cells have no timing view, every other cell must link
        unlinked = sorted({match.group(1) for line in logs["sdc_func"]
                           for match in [re.search(r"module (\S+) not found", line)] if match})
        other = [name for name in unlinked if not re.match(r"(FILLER|TAPCELL)", name)]
        report.rule(not session_faults(logs["sdc_func"], "sdc_func") and not other,
                    f"netlist: links in OpenSTA, {len(unlinked)} masters without a library cell, "
                    f"{len(other)} of them other than fill and tap cells{': ' + ' '.join(other[:4]) if other else ''}")
        for mode in MODES:
            sdc_numbers_only(report, mode, views[f"{LEVEL}_{mode}.sdc"])
            check_sdc_readback(report, mode, views[f"{LEVEL}_{mode}.sdc"], logs[f"sdc_{mode}"],
                               os.path.join(args.work, f"sdc_{mode}.written.sdc"), ports)

    if "timing" in parts:
        compared = 0
        worst = 0.0
        for mode in MODES:
            for name in (f"netlist_ss_{mode}", f"liberty_ss_{mode}"):
                faults = session_faults(logs[name], name)
                report.rule(not faults, f"timing {mode}: session {name} ({len(faults)} errors"
                            f"{': ' + faults[0][:100] if faults else ''})")
        results = {mode: (path_results(logs[f"netlist_ss_{mode}"]), path_results(logs[f"liberty_ss_{mode}"]))
                   for mode in MODES}
        for interface, mode, pairs in INTERFACES:
            own, model = results[mode]
            largest = 0.0
            for key in pairs:
                port, clock = key
                a, b = own.get(key, {}), model.get(key, {})
                try:
                    inside = float(a["inside"])
                    pairs_ps = [(float(a[check]), float(b[check])) for check in ("setup", "hold")]
                except (KeyError, ValueError):
                    report.rule(False, f"timing {mode} {port} {clock}: no timed path "
                                f"(netlist {a.get('setup', 'missing')}, Liberty {b.get('setup', 'missing')})")
                    continue
                tolerance = TOLERANCE_PS + TOLERANCE_SHARE * inside
                difference = max(abs(model_ps - own_ps) for own_ps, model_ps in pairs_ps)
                largest = max(largest, difference)
                compared += 1
                report.rule(difference <= tolerance,
                            f"timing {mode} {port} {clock}: setup {pairs_ps[0][0]:.1f} / {pairs_ps[0][1]:.1f}, "
                            f"hold {pairs_ps[1][0]:.1f} / {pairs_ps[1][1]:.1f} ps (netlist / Liberty), "
                            f"apart {difference:.1f} ps, tolerance {tolerance:.1f}")
            worst = max(worst, largest)
            print(f"FIGURE handoff_{interface.replace(' ', '_').replace('-', '_').lower()}_apart_ps {largest:.1f}")
        print(f"FIGURE handoff_paths_compared {compared}")
        print(f"FIGURE handoff_apart_ps {worst:.1f}")

    print(f"FIGURE handoff_faults {report.faults}")
    return report.faults == 0


if __name__ == "__main__":
    levels.run(main)
