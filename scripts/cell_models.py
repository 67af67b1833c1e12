"""Zero-delay Verilog models of the kit's cells, written from their Liberty functions.

usage: python3 scripts/cell_models.py OUT.v NETLIST.v [NETLIST.v ...]

Only the cells that the netlists instantiate are written. Flops update
through nonblocking assignments and clock gates through a latch on the low
phase, so that gated clocks in a zero-delay simulation do not race their
data. The script fails when a cell of a netlist is missing from the kit's
Liberty, or when a function or flop cannot be translated, for example a
netlist that names a cell the kit does not have:

    printf 'module m;\\n  NOSUCHx1_ASAP7_75t_L u ();\\nendmodule\\n' > /tmp/bad.v
    python3 scripts/cell_models.py /tmp/out.v /tmp/bad.v
"""

import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
VTS = ("LVT", "SLVT", "RVT")


def used_cells(netlists):
    cells = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S")
    for path in netlists:
        with open(path) as text:
            for line in text:
                match = pattern.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cell = {"pins": {}, "ff": None, "gate": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][match.group(1)] = pin
                    continue
                match = re.match(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                    pin = None
                    continue
                if line.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                match = re.match(r"(clocked_on|next_state|clear|preset)\s*:\s*\"(.*)\"", line)
                if match and cell["ff"] is not None:
                    cell["ff"][match.group(1)] = match.group(2)
                    continue
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", line)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"", line)
                    if match:
                        pin["function"] = match.group(1)
                    if re.match(r"clock\s*:\s*true", line):
                        pin["clock"] = True
    return cells


def expression(text, cell_name):
    """A Liberty function as a Verilog expression."""
    result = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[\w)]\s+[\w(~]", result) or re.search(r"[^\w\s&|^~()]", result):
        raise ValueError(f"{cell_name}: cannot translate function '{text}'")
    return result


def model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    ports = outputs + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]

    if cell["gate"]:
        clocks = [pin for pin in inputs if pins[pin]["clock"]]
        enables = [pin for pin in inputs if not pins[pin]["clock"]]
        if len(clocks) != 1 or len(outputs) != 1 or not enables:
            raise ValueError(f"{name}: clock gate with clocks {clocks} and outputs {outputs}")
        clock = clocks[0]
        lines.append("  reg enabled;")
        lines.append(f"  always @({' or '.join([clock] + enables)}) if (!{clock}) enabled = {' | '.join(enables)};")
        lines.append(f"  assign {outputs[0]} = {clock} & enabled;")
    elif cell["ff"] is not None:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            raise ValueError(f"{name}: flops with clear or preset are not modelled")
        clock = ff.get("clocked_on", "")
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!")
        if clock not in inputs or "next_state" not in ff:
            raise ValueError(f"{name}: flop clocked on '{ff.get('clocked_on')}'")
        lines.append(f"  reg {ff['state']};")
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
        lines.append(f"  always @({edge} {clock}) {ff['state']} <= {expression(ff['next_state'], name)};")
        for pin in outputs:
            lines.append(f"  assign {pin} = {expression(pins[pin]['function'], name)};")
    else:
        for pin in outputs:
            function = pins[pin]["function"]
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 1
    target, netlists = argv[1], argv[2:]
    wanted = used_cells(netlists)
    if not wanted:
        print(f"FAIL: no cells of the kit in {', '.join(netlists)}")
        return 1
    paths = []
    for family in FAMILIES:
        for vt in VTS:
            paths += sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*")))
    cells = read_liberty(paths, wanted)

    # Physical cells have no Liberty and no function
    physical = {name for name in wanted - set(cells) if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    missing = sorted(wanted - set(cells) - physical)
    if missing:
        print(f"FAIL: no Liberty for {', '.join(missing[:8])}")
        return 1
    try:
        text = [model(name, cells[name]) for name in sorted(cells)]
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    text += [f"module {name};\nendmodule" for name in sorted(physical)]
    with open(target, "w") as out:
        out.write("`timescale 1ns/1ps\n\n" + "\n\n".join(text) + "\n")
    print(f"{len(cells)} cell models and {len(physical)} physical cells written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
