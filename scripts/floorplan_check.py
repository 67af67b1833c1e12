"""Floorplan and scan targets of mipg, held against the placed design and the flow's settings.

usage: openroad -python -exit scripts/floorplan_check.py [--stage STAGE] [--top DEF] [--partition DEF] [--floorplan-top DEF] [--floorplan-partition DEF]

Each rule prints one line, ok or FAULT. The check fails on any fault, or
when a DEF, the partition's LEF or a setting cannot be read; for example a
copy of the placed top with pin clk moved to the west edge:

    openroad -python -exit scripts/floorplan_check.py --top build/own/clk_west.def
"""

import argparse
import collections
import re

import odb

import levels
import utilization

# Floorplan targets of the specification
UTILIZATION_PCT = 62.0
HALO_UM = {"mipg": 2.16, "mipg_enc": 1.08}
MAX_SIGNAL_LAYER = {"mipg": "M7", "mipg_enc": "M6"}
SCAN_CHAINS = {"mipg": 16, "mipg_enc": 2}
PARTITION_ABSTRACT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NORTH_STRIP_UM = 15.12
READ_PORT_SPAN_UM = 100.0
PASS_THROUGH_UM = (4.0, 90.0)
MACRO_STEP_UM = 2.16
TOP_PIN_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}

# Sides of the top's ports, first match wins
TOP_SIDES = [
    (r"mem_.*|clk|rst_n", "north"),
    (r"pt_in_.*", "west"),
    (r"pt_out_.*", "east"),
    (r"ahb_.*|irq|hclk|hresetn|scan_.*", "south"),
]
PARTITION_SIDES = [
    (r"wr_(valid|ready|addr|data).*", "north"),
    (r".*", "south"),
]


class Report:
    def __init__(self):
        self.faults = 0

    def rule(self, passed, text):
        print(f"{'ok   ' if passed else 'FAULT'} {text}")
        if not passed:
            self.faults += 1
        return passed


def read_settings(path):
    """Plain 'set NAME VALUE' lines of a layout settings file."""
    settings = {}
    with open(levels.need_file(path)) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match and not match.group(2).startswith("["):
                settings[match.group(1)] = match.group(2)
    return settings


def chain_ranges(value):
    """Chains per clock from a SCAN_CHAINS value such as {clk {0 14} hclk {15 15}}."""
    pairs = re.findall(r"(\w+)\s*\{\s*(\d+)\s+(\d+)\s*\}", value)
    if not pairs:
        raise levels.CheckError(f"cannot read SCAN_CHAINS {value}")
    return {clock: (int(first), int(last)) for clock, first, last in pairs}


def um(block, value):
    return levels.microns(block, value)


def facing(inst):
    """Edge of an instance that its signal pins lie on."""
    box = inst.getBBox()
    sums = collections.Counter()
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        x = (pin.xMin() + pin.xMax()) / 2
        y = (pin.yMin() + pin.yMax()) / 2
        sums["west"] += x - box.xMin()
        sums["east"] += box.xMax() - x
        sums["south"] += y - box.yMin()
        sums["north"] += box.yMax() - y
        count += 1
    if count == 0:
        raise levels.CheckError(f"{inst.getName()} has no signal pins")
    return min(sums, key=sums.get)


def port_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    layers = set()
    centre = None
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layers.add(box.getTechLayer().getName())
            centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            if box.yMax() >= die.yMax():
                sides.add("north")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
    return sides, layers, centre


def signal_ports(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def expected_side(rules, name):
    for pattern, side in rules:
        if re.fullmatch(pattern, name):
            return side
    return None


def check_pins(report, level, block):
    rules = TOP_SIDES if level == "mipg" else PARTITION_SIDES
    ports = signal_ports(block)
    report.rule(len(ports) > 0, f"{level}: {len(ports)} signal ports")
    misplaced = []
    wrong_layer = []
    centres = {}
    for bterm in ports:
        name = bterm.getName()
        side = expected_side(rules, name)
        sides, layers, centre = port_side(block, bterm)
        centres[name] = centre
        if side is None or sides != {side}:
            misplaced.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, wanted {side}")
        top_layer = block.getTech().findLayer(MAX_SIGNAL_LAYER[level]).getRoutingLevel()
        if any(block.getTech().findLayer(layer).getRoutingLevel() > top_layer for layer in layers):
            wrong_layer.append(f"{name} on {'/'.join(sorted(layers))}")
        elif level == "mipg" and side in TOP_PIN_LAYERS and not layers <= TOP_PIN_LAYERS[side]:
            wrong_layer.append(f"{name} on {'/'.join(sorted(layers))}")
    report.rule(not misplaced, f"{level}: pin sides ({len(misplaced)} misplaced{': ' + '; '.join(misplaced[:4]) if misplaced else ''})")
    report.rule(not wrong_layer, f"{level}: pin layers ({len(wrong_layer)} wrong{': ' + '; '.join(wrong_layer[:4]) if wrong_layer else ''})")
    return centres


def check_top_pin_places(report, block, centres, partition_boxes):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2

    # Pass-through: bit i of pt_in level with bit i of pt_out, low on the west edge
    unpaired = []
    out_of_range = []
    low, high = (core.yMin() + odb_units(block, value) for value in PASS_THROUGH_UM)
    for name, centre in centres.items():
        if not name.startswith("pt_in_"):
            continue
        partner = centres.get(name.replace("pt_in_", "pt_out_", 1))
        if partner is None or abs(partner[1] - centre[1]) > 1:
            unpaired.append(name)
        if not low <= centre[1] <= high:
            out_of_range.append(name)
    report.rule(not unpaired, f"mipg: pt_in bit i level with pt_out bit i ({len(unpaired)} not{': ' + ', '.join(unpaired[:4]) if unpaired else ''})")
    report.rule(not out_of_range, f"mipg: pt_in from {PASS_THROUGH_UM[0]} to {PASS_THROUGH_UM[1]} um above the core edge ({len(out_of_range)} outside)")

    # North: read port, clock and reset in the middle, each write port above its encoder
    half = odb_units(block, READ_PORT_SPAN_UM) / 2
    regions = [
        (r"mem_rd_.*|clk|rst_n", middle - half, middle + half, f"{READ_PORT_SPAN_UM:.0f} um about the middle"),
        (r"mem_wr1_.*", partition_boxes["u_enc_l23"].xMin(), partition_boxes["u_enc_l23"].xMax(), "above u_enc_l23"),
        (r"mem_wr0_.*", partition_boxes["u_enc_l1"].xMin(), partition_boxes["u_enc_l1"].xMax(), "above u_enc_l1"),
    ]
    for pattern, left, right, where in regions:
        outside = [name for name, centre in centres.items() if re.fullmatch(pattern, name) and not left <= centre[0] <= right]
        report.rule(not outside, f"mipg: {pattern} {where} ({len(outside)} outside)")


def odb_units(block, value_um):
    return value_um * block.getDbUnitsPerMicron()


def check_halos(report, level, block):
    halo = odb_units(block, HALO_UM[level]) - 1
    macros = [inst for inst in block.getInsts() if levels.is_macro(inst.getMaster())]
    report.rule(len(macros) > 0, f"{level}: {len(macros)} macros")
    rows_in = 0
    cells_in = 0
    boxes = []
    for inst in macros:
        box = inst.getBBox()
        boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for row in block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                rows_in += 1
                break
    for inst in block.getInsts():
        master = inst.getMaster()
        if not levels.is_standard_cell(master) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                cells_in += 1
                break
    report.rule(rows_in == 0, f"{level}: no row within {HALO_UM[level]} um of a macro ({rows_in} rows)")
    report.rule(cells_in == 0, f"{level}: no standard cell within {HALO_UM[level]} um of a macro ({cells_in} cells)")


def check_partition_macros(report, block):
    core = block.getCoreArea()
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"),
                   key=lambda inst: inst.getBBox().xMin())
    if not report.rule(len(srams) == 2, f"mipg_enc: two staging SRAMs ({len(srams)})"):
        return None
    west, east = srams
    report.rule(west.getBBox().xMin() == core.xMin(), f"mipg_enc: {west.getName()} flush with the west core edge")
    report.rule(east.getBBox().xMax() == core.xMax(), f"mipg_enc: {east.getName()} flush with the east core edge")
    for inst, side in ((west, "east"), (east, "west")):
        orient = inst.getOrient()
        report.rule(orient in ("R0", "MY"), f"mipg_enc: {inst.getName()} upright ({orient})")
        report.rule(facing(inst) == side, f"mipg_enc: {inst.getName()} pins face {side} ({facing(inst)})")
    return west.getBBox().xMax(), east.getBBox().xMin()


def check_top_macros(report, block):
    core = block.getCoreArea()
    step = odb_units(block, MACRO_STEP_UM)
    partition_boxes = {}

    # Partitions: u_enc_l23 north-west as drawn, u_enc_l1 north-east mirrored
    for name, orient, corner in (("u_enc_l23", "R0", "west"), ("u_enc_l1", "MY", "east")):
        inst = block.findInst(name)
        if not report.rule(inst is not None, f"mipg: partition {name} present"):
            continue
        box = inst.getBBox()
        partition_boxes[name] = box
        report.rule(inst.getOrient() == orient, f"mipg: {name} orientation {orient} ({inst.getOrient()})")
        gap = core.xMin() <= box.xMin() < core.xMin() + step if corner == "west" else core.xMax() - step < box.xMax() <= core.xMax()
        report.rule(gap, f"mipg: {name} on the {corner} core edge")
        below_strip = core.yMax() - odb_units(block, NORTH_STRIP_UM)
        report.rule(below_strip - step < box.yMax() <= below_strip,
                    f"mipg: {name} directly below the {NORTH_STRIP_UM} um north strip (top at {um(block, box.yMax()):.2f} um)")

    # Metadata SRAMs: pins towards each other, the output metadata SRAM on the west
    metadata = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"),
                      key=lambda inst: inst.getBBox().xMin())
    if report.rule(len(metadata) == 2, f"mipg: two metadata SRAMs ({len(metadata)})"):
        west, east = metadata
        report.rule("u_omd" in west.getName() and "u_rq" in east.getName(),
                    f"mipg: output metadata SRAM west of the source metadata SRAM ({west.getName()}, {east.getName()})")
        report.rule(facing(west) == "east" and facing(east) == "west",
                    f"mipg: metadata SRAM pins face each other ({facing(west)}, {facing(east)})")
        halo = HALO_UM["mipg"]
        west_gap = um(block, west.getBBox().xMin() - partition_boxes["u_enc_l23"].xMax())
        east_gap = um(block, partition_boxes["u_enc_l1"].xMin() - east.getBBox().xMax())
        report.rule(halo <= west_gap < halo + 0.432 and halo <= east_gap < halo + 0.432,
                    f"mipg: metadata SRAMs against the partitions' inner edges ({west_gap:.2f} and {east_gap:.2f} um)")

    # Tile buffer: each slice's SRAMs in columns on the south edge, pins towards the slice's middle
    decoders = {match.group(1) for inst in block.getInsts()
                for match in [re.match(r"g_dec\\?\[(\d+)\\?\]", inst.getName())] if match}
    slices = len(decoders)
    tile = [inst for inst in block.getInsts()
            if inst.getMaster().getName() == "fakeram7_64x256" and re.search(r"g_slot\\?\[\d\\?\]", inst.getName())]
    if report.rule(slices in (2, 4) and len(tile) == 8, f"mipg: {len(tile)} tile-buffer SRAMs in {slices} slices"):
        width = (core.xMax() - core.xMin()) / slices
        wrong = []
        for inst in tile:
            slot = int(re.search(r"g_slot\\?\[(\d)\\?\]", inst.getName()).group(1))
            slice_index = slot % slices
            left = core.xMin() + slice_index * width
            right = left + width
            box = inst.getBBox()
            centre = (box.xMin() + box.xMax()) / 2
            towards = "east" if centre < (left + right) / 2 else "west"
            inside = left - 1 <= box.xMin() and box.xMax() <= right + 1
            if not inside or facing(inst) != towards or inst.getOrient() not in ("R0", "MY"):
                wrong.append(f"{inst.getName()} {inst.getOrient()} facing {facing(inst)}")
        report.rule(not wrong, f"mipg: tile-buffer SRAMs in their slices, upright, pins towards the slice's logic{': ' + '; '.join(wrong[:3]) if wrong else ''}")
        lowest = min(inst.getBBox().yMin() for inst in tile)
        report.rule(core.yMin() <= lowest < core.yMin() + step, "mipg: tile-buffer columns stand on the south core edge")
    return partition_boxes


def check_partition_abstract(report, partition_lef_db):
    master = partition_lef_db.findMaster("mipg_enc")
    if not report.rule(master is not None, "mipg: partition abstract read"):
        return
    covered = set()
    for box in master.getObstructions():
        if box.xMin() <= 0 and box.yMin() <= 0 and box.xMax() >= master.getWidth() and box.yMax() >= master.getHeight():
            covered.add(box.getTechLayer().getName())
    missing = [layer for layer in PARTITION_ABSTRACT_LAYERS if layer not in covered]
    report.rule(not missing, f"mipg: partition abstract blocks M1 to M7 over its outline (missing {missing or 'none'})")


def check_layers(report, level, block, settings):
    tech = block.getTech()
    lowest = tech.findLayer(settings.get("MIN_ROUTING_LAYER", ""))
    highest = tech.findLayer(settings.get("MAX_ROUTING_LAYER", ""))
    limit = tech.findLayer(MAX_SIGNAL_LAYER[level])
    if not report.rule(lowest is not None and highest is not None, f"{level}: routing layers set"):
        return
    report.rule(lowest.getRoutingLevel() >= 1 and highest.getRoutingLevel() <= limit.getRoutingLevel(),
                f"{level}: signals on {lowest.getName()} to {highest.getName()}, within M1 to {limit.getName()}")

    # Routed wires, when the DEF has them
    above = collections.Counter()
    wired = 0
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit.getRoutingLevel():
                above[net.getName()] += 1
    if wired == 0:
        print(f"note  {level}: no routed wires in this DEF, so only settings and pins are held to the layers")
    else:
        report.rule(not above, f"{level}: {wired} routed nets, {len(above)} with wires above {limit.getName()}")


def clock_root(block, liberty, net, cache):
    """Clock port behind a clock net, through clock gates, buffers and inverters."""
    start = net
    while net is not None:
        if net.getId() in cache:
            cache[start.getId()] = cache[net.getId()]
            return cache[net.getId()]
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            cache[start.getId()] = ports[0]
            return ports[0]
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        master = driver.getInst().getMaster().getName()
        if master in liberty.gates:
            net = driver.getInst().findITerm(liberty.gates[master]["clock"]).getNet()
        elif master in liberty.buffers:
            net = driver.getInst().findITerm(liberty.buffers[master][0]).getNet()
        else:
            break
    cache[start.getId()] = None
    return None


def scan_sinks(net, liberty):
    """Scan inputs and scan ports fed by a net, through buffers and inverters."""
    sinks = []
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                sinks.append(("port", bterm))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master in liberty.flops and pin == "SI":
                sinks.append(("flop", iterm))
            elif master == "mipg_enc" and pin.startswith("scan_in"):
                sinks.append(("partition", iterm))
            elif master in liberty.buffers and pin == liberty.buffers[master][0]:
                output = iterm.getInst().findITerm(liberty.buffers[master][1]).getNet()
                if output is not None:
                    pending.append(output)
    return sinks


def check_scan(report, level, block, liberty, settings):
    ranges = chain_ranges(settings.get("SCAN_CHAINS", ""))
    configured = sum(last - first + 1 for first, last in ranges.values())
    report.rule(configured == SCAN_CHAINS[level], f"{level}: {configured} chains set, {SCAN_CHAINS[level]} wanted")

    cache = {}
    chains = []
    on_chain = set()
    faults = []
    for index in range(SCAN_CHAINS[level]):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            faults.append(f"scan_in[{index}] missing or unconnected")
            continue
        net = start.getNet()
        clocks = set()
        links = []
        ended = None
        while ended is None and len(links) < 200000:
            sinks = scan_sinks(net, liberty)
            if len(sinks) != 1:
                faults.append(f"chain {index}: {len(sinks)} scan loads after {links[-1] if links else 'scan_in'}")
                break
            kind, term = sinks[0]
            if kind == "port":
                ended = term.getName()
                break
            inst = term.getInst()
            if inst.getName() in on_chain:
                faults.append(f"chain {index}: {inst.getName()} twice")
                break
            master = inst.getMaster().getName()
            if kind == "flop":
                on_chain.add(inst.getName())
                clock = inst.findITerm(liberty.flops[master]).getNet()
                clocks.add(clock_root(block, liberty, clock, cache) if clock else None)
                output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
                net = output[0].getNet() if len(output) == 1 else None
            else:
                link = term.getMTerm().getName().replace("scan_in", "scan_out")
                clock = inst.findITerm("clk").getNet()
                clocks.add(clock_root(block, liberty, clock, cache) if clock else None)
                net = inst.findITerm(link).getNet()
            links.append(inst.getName())
            if net is None:
                faults.append(f"chain {index}: open after {inst.getName()}")
                break
        if ended is None:
            continue
        chains.append(index)
        if ended != f"scan_out[{index}]":
            faults.append(f"chain {index} ends on {ended}")
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {index} crosses clocks {sorted(str(clock) for clock in clocks)}")
        if links and "stage1" in links[-1]:
            faults.append(f"chain {index} ends on a synchronizer's first stage {links[-1]}")
        print(f"      {level}: chain {index}, {len(links)} links, clock {'/'.join(sorted(str(clock) for clock in clocks))}")

    flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in liberty.flops]
    off = [name for name in flops if name not in on_chain]
    report.rule(len(chains) == SCAN_CHAINS[level], f"{level}: {len(chains)} of {SCAN_CHAINS[level]} chains stitched from scan_in to scan_out")
    report.rule(not faults, f"{level}: chains each in one clock domain, unbroken ({len(faults)} faults{': ' + '; '.join(faults[:4]) if faults else ''})")
    report.rule(not off, f"{level}: every flop on a chain ({len(off)} of {len(flops)} off{': ' + ', '.join(off[:3]) if off else ''})")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--top")
    parser.add_argument("--partition")
    parser.add_argument("--floorplan-top", default=levels.level_paths("floorplan")["mipg"])
    parser.add_argument("--floorplan-partition", default=levels.level_paths("floorplan")["mipg_enc"])
    args = parser.parse_args()
    paths = levels.level_paths(args.stage)
    top_def = args.top or paths["mipg"]
    partition_def = args.partition or paths["mipg_enc"]
    print(f"top {top_def}")
    print(f"partition {partition_def}")
    report = Report()
    liberty = levels.Liberty("TT")
    settings = {level: read_settings(f"flow/{level}.cfg") for level in ("mipg_enc", "mipg")}

    # Settings against the targets
    for level in ("mipg_enc", "mipg"):
        value = settings[level].get("CORE_UTILIZATION")
        report.rule(value is not None and float(value) == UTILIZATION_PCT, f"{level}: CORE_UTILIZATION {value}, {UTILIZATION_PCT:.0f} wanted")
        value = settings[level].get("MACRO_PLACE_HALO")
        report.rule(value is not None and abs(float(value) - HALO_UM[level]) < 1e-6, f"{level}: MACRO_PLACE_HALO {value}, {HALO_UM[level]} wanted")

    # Starting utilization on the netlist at the floorplan, each flop at the
    # area of its scan twin, at both levels alike
    floorplan_partition = levels.load("mipg_enc", args.floorplan_partition)
    floorplan_top = levels.load("mipg", args.floorplan_top)
    partition_cells, partition_macros, _ = utilization.contents(floorplan_partition[1], scan_twins=True)
    top_cells, top_macros, found = utilization.contents(
        floorplan_top[1], {"mipg_enc": (partition_cells, partition_macros)}, scan_twins=True)
    report.rule(found == len(levels.PARTITION_INSTANCES),
                f"all levels: {found} partition instances in the floorplan, {len(levels.PARTITION_INSTANCES)} wanted")
    starting = {
        "mipg_enc": 100.0 * (partition_cells + partition_macros) / utilization.core_area(floorplan_partition[1]),
        "all levels": 100.0 * (top_cells + top_macros) / utilization.core_area(floorplan_top[1]),
    }
    print(f"mipg_enc at the floorplan: cells {partition_cells:.0f} um2, SRAMs {partition_macros:.0f} um2")
    print(f"all levels at the floorplan: cells {top_cells:.0f} um2, SRAMs {top_macros:.0f} um2")
    print(f"FIGURE utilization_floorplan_mipg_enc_pct {starting['mipg_enc']:.1f}")
    print(f"FIGURE utilization_floorplan_pct {starting['all levels']:.1f}")
    for level, value in starting.items():
        report.rule(utilization.LOW_PCT <= value <= utilization.HIGH_PCT,
                    f"{level}: starting utilization {value:.1f}%, {utilization.LOW_PCT}% to {utilization.HIGH_PCT}% wanted")
    del floorplan_partition, floorplan_top

    # Placed partition
    _, partition = levels.load("mipg_enc", partition_def)
    check_halos(report, "mipg_enc", partition)
    channel = check_partition_macros(report, partition)
    centres = check_pins(report, "mipg_enc", partition)
    if channel:
        outside = [name for name, centre in centres.items() if not channel[0] <= centre[0] <= channel[1]]
        report.rule(not outside, f"mipg_enc: pins within the channel between the SRAMs ({len(outside)} outside)")
    check_layers(report, "mipg_enc", partition, settings["mipg_enc"])
    check_scan(report, "mipg_enc", partition, liberty, settings["mipg_enc"])

    # Placed top
    top_db, top = levels.load("mipg", top_def)
    check_halos(report, "mipg", top)
    partition_boxes = check_top_macros(report, top)
    check_partition_abstract(report, top_db)
    centres = check_pins(report, "mipg", top)
    if len(partition_boxes) == 2:
        check_top_pin_places(report, top, centres, partition_boxes)
    check_layers(report, "mipg", top, settings["mipg"])
    check_scan(report, "mipg", top, liberty, settings["mipg"])

    print(f"FIGURE floorplan_faults {report.faults}")
    return report.faults == 0


if __name__ == "__main__":
    levels.run(main)
