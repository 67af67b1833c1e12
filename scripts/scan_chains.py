"""Scan chains of a routed netlist, traced from scan_in to scan_out, and a testbench that shifts through them."""

import argparse
import glob
import os
import re
import sys

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
KIT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
SYNCHRONIZER_FIRST = re.compile(r"_sync\.stage1\b")
RESET_CYCLES = 4
FIT_BITS = 64

TOKEN = re.compile(r"""\s*(?:
    (//[^\n]*|/\*.*?\*/)
  | (\\\S+)
  | (\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d+)
  | (\S))""", re.S | re.X)


class TraceError(Exception):
    pass


# Netlist reader

def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, constant, word, number, mark = match.groups()
        if comment:
            continue
        if escaped:
            name = escaped[1:]
            yield "id", name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else escaped
        elif constant:
            yield "const", constant.replace(" ", "")
        elif word:
            yield "id", word
        elif number:
            yield "num", number
        elif mark:
            yield "mark", mark


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = list(bin(int(digits))[2:]) if digits.isdigit() else ["x"]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * width
            else:
                bits += list(format(int(digit, 16), f"0{width}b"))
    size = int(size) if size else max(len(bits), 32)
    bits = ["0"] * max(0, size - len(bits)) + bits[-size:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.range:
            return [port]
        high, low = self.range[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise TraceError(f"netlist: expected '{value}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item[1]

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                result[module.name] = module
            else:
                self.position += 1
        return result

    def statement(self):
        items = []
        while True:
            item = self.peek()
            if item[0] == "end":
                raise TraceError("netlist: statement without ';'")
            self.position += 1
            if item == ("mark", ";"):
                return items
            items.append(item)

    def module(self):
        self.take("module")
        module = Module(self.take())
        header = self.statement()
        module.ports = [value for kind, value in header if kind == "id"]
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise TraceError(f"netlist: module {module.name} has no endmodule")
            if value == "endmodule":
                self.position += 1
                return module
            items = self.statement()
            if not items:
                continue
            word = items[0][1]
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, items)
            elif word == "assign":
                equal = items.index(("mark", "="))
                module.assigns.append((items[1:equal], items[equal + 1:]))
            else:
                self.instance(module, items)

    def declaration(self, module, items):
        word = items[0][1]
        rest = items[1:]
        if rest and rest[0][1] in ("wire", "reg", "logic"):
            rest = rest[1:]
        span = None
        if rest and rest[0][1] == "[":
            close = rest.index(("mark", "]"))
            high, low = rest[1][1], rest[3][1]
            span = (int(high), int(low))
            rest = rest[close + 1:]
        for kind, value in rest:
            if kind == "id":
                if span:
                    module.range[value] = span
                if word in ("input", "output", "inout"):
                    module.direction[value] = word

    def instance(self, module, items):
        cell = items[0][1]
        index = 1
        if items[index][1] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(items[index][1], 0)
                index += 1
                if depth == 0:
                    break
        name = items[index][1]
        body = items[index + 2:-1]
        connections = {}
        position = 0
        while position < len(body):
            if body[position] == ("mark", ","):
                position += 1
                continue
            if body[position] != ("mark", "."):
                raise TraceError(f"netlist: {cell} {name} is connected by position")
            pin = body[position + 1][1]
            depth = 0
            start = position + 2
            end = start
            while True:
                depth += {"(": 1, ")": -1}.get(body[end][1], 0) if body[end][0] == "mark" else 0
                end += 1
                if depth == 0:
                    break
            connections[pin] = body[start + 1:end - 1]
            position = end
        module.instances.append(Instance(cell, name, connections))


def expand(module, items):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0

    def term():
        nonlocal position
        kind, value = items[position]
        if value == "{" and kind == "mark":
            position += 1
            if items[position][0] == "num" and items[position + 1][1] == "{":
                count = int(items[position][1])
                position += 1
                inner = term()
                position += 1
                return inner * count
            result = []
            while True:
                result += term()
                mark = items[position][1]
                position += 1
                if mark == "}":
                    return result
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind == "num":
            position += 1
            return constant_bits(f"32'd{value}")
        position += 1
        if position < len(items) and items[position][1] == "[":
            high = int(items[position + 1][1])
            if items[position + 2][1] == ":":
                low = int(items[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{value}[{high}]"]
        return module.port_bits(value)

    while position < len(items):
        bits += term()
        if position < len(items) and items[position][1] == ",":
            position += 1
    return bits


def read_netlist(path):
    with open(path) as text:
        return Parser(text.read()).modules()


# Connectivity and trace

def cell_kind(cell):
    match = KIT_SUFFIX.match(cell)
    base = match.group(1) if match else cell
    for pattern, kind in ((r"BUF|HB", "buffer"), (r"INV|CKINVDC", "inverter"), (r"SDFH", "scan_flop"),
                          (r"SDFL", "scan_flop_falling"), (r"DHL|DLL", "latch"), (r"ICG", "clock_gate"),
                          (r"DFF", "flop")):
        if re.match(pattern, base):
            return kind
    return "other"


class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                self.join(a, b)
        self.loads = {}
        self.drivers = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                if module.direction.get(port) == "input":
                    self.drivers[self.net(bit)] = ("port", bit)
        self.flops = []
        for inst in module.instances:
            inst.kind = "partition" if inst.cell in partitions else cell_kind(inst.cell)
            if inst.kind == "partition":
                sub = partitions[inst.cell].module
                for port, items in inst.connections.items():
                    for bit, net in zip(sub.port_bits(port), expand(module, items)):
                        inst.pins[bit] = self.net(net)
                        if sub.direction.get(port) == "input":
                            self.loads.setdefault(inst.pins[bit], []).append((inst, bit))
                        else:
                            self.drivers[inst.pins[bit]] = (inst, bit)
                continue
            for pin, items in inst.connections.items():
                bits = expand(module, items)
                if bits:
                    inst.pins[pin] = self.net(bits[0])
            if inst.kind in ("scan_flop", "scan_flop_falling", "flop"):
                self.flops.append(inst)
            inputs = {"buffer": ["A"], "inverter": ["A"], "scan_flop": ["SI"], "scan_flop_falling": ["SI"],
                      "latch": ["D"]}.get(inst.kind, [])
            outputs = {"buffer": ["Y"], "inverter": ["Y"], "clock_gate": ["GCLK"], "latch": ["Q"],
                       "scan_flop": ["QN"], "scan_flop_falling": ["QN"]}.get(inst.kind, [])
            for pin in inputs:
                if pin in inst.pins:
                    self.loads.setdefault(inst.pins[pin], []).append((inst, pin))
            for pin in outputs:
                if pin in inst.pins:
                    self.drivers[inst.pins[pin]] = (inst, pin)
        self.clock_memo = {}
        self.entered = {}

    def join(self, a, b):
        a, b = self.net(a), self.net(b)
        if a != b:
            self.parent[b] = a

    def net(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        return root

    def scan_ports(self, prefix, direction):
        bits = []
        for port in self.module.ports:
            if port == prefix and self.module.direction.get(port) == direction:
                bits = self.module.port_bits(port)
        return bits

    def clock(self, net):
        """Port behind a clock net through buffers, inverters and clock gates, and whether it is inverted."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        start, inverted = net, 0
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                break
            inst, pin = driver
            if inst == "port":
                self.clock_memo[start] = (pin, inverted)
                return self.clock_memo[start]
            if inst.kind in ("buffer", "inverter"):
                inverted ^= inst.kind == "inverter"
                net = inst.pins.get("A")
            elif inst.kind == "clock_gate":
                net = inst.pins.get("CLK")
            else:
                break
        self.clock_memo[start] = None
        return None

    def scan_loads(self, net):
        """Scan inputs and scan output ports fed by a net, through buffers and inverters."""
        outputs = set(self.scan_ports(SCAN_OUT, "output"))
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in outputs:
                if self.net(bit) == net:
                    found.append(("port", bit, inverted))
            for inst, pin in self.loads.get(net, []):
                if inst.kind in ("buffer", "inverter") and "Y" in inst.pins:
                    stack.append((inst.pins["Y"], inverted ^ (inst.kind == "inverter")))
                elif inst.kind in ("scan_flop", "scan_flop_falling", "latch"):
                    found.append((inst, pin, inverted))
                elif inst.kind == "partition" and pin.startswith(SCAN_IN + "["):
                    found.append((inst, pin, inverted))
        return found

    def trace(self, start):
        """The chain that starts on input port bit start."""
        chain = {"start": start, "length": 0, "inverted": 0, "clocks": [], "lockups": 0,
                 "partitions": [], "first": None, "last": None, "flops": set(), "entered": []}
        net = self.net(start)
        where = start
        visited = set()
        while True:
            if net in visited:
                raise TraceError(f"the chain loops back after {where}")
            visited.add(net)
            loads = self.scan_loads(net)
            if not loads:
                raise TraceError(f"the trace stops after {where}: no scan input or scan output is fed")
            if len(loads) > 1:
                names = ", ".join(load[0] if load[0] == "port" else f"{load[0].name}/{load[1]}" for load in loads[:4])
                raise TraceError(f"the chain forks after {where} into {names}")
            inst, pin, inverted = loads[0]
            chain["inverted"] ^= inverted
            if inst == "port":
                chain["end"] = pin
                return chain
            if inst.kind == "partition":
                sub = self.partitions[inst.cell]
                inner = sub.entered.get(pin)
                if inner is None:
                    raise TraceError(f"{inst.name}/{pin} leads into no chain of {inst.cell}")
                if (inst.name, pin) in chain["entered"]:
                    raise TraceError(f"the chain enters {inst.name}/{pin} twice")
                chain["entered"].append((inst.name, pin))
                chain["length"] += inner["length"]
                chain["inverted"] ^= inner["inverted"]
                chain["lockups"] += inner["lockups"]
                chain["partitions"].append(f"{inst.name}/{pin}")
                for clock in inner["clocks"]:
                    outer = self.clock(inst.pins.get(clock[0])) if clock and clock[0] in inst.pins else None
                    chain["clocks"].append((outer[0], outer[1] ^ clock[1]) if outer else None)
                chain["first"] = chain["first"] or f"{inst.name}/{inner['first']}"
                chain["last"] = f"{inst.name}/{inner['last']}"
                where = f"{inst.name}/{inner['end']}"
                net = inst.pins.get(inner["end"])
            elif inst.kind == "latch":
                chain["lockups"] += 1
                where = inst.name
                net = inst.pins.get("Q")
            else:
                if inst.name in chain["flops"]:
                    raise TraceError(f"the chain reaches {inst.name} twice")
                chain["flops"].add(inst.name)
                chain["length"] += 1
                chain["inverted"] ^= 1
                clock = self.clock(inst.pins.get("CLK"))
                if clock and inst.kind == "scan_flop_falling":
                    clock = (clock[0], clock[1] ^ 1)
                chain["clocks"].append(clock)
                chain["first"] = chain["first"] or inst.name
                chain["last"] = inst.name
                where = inst.name
                net = inst.pins.get("QN")
            if net is None:
                raise TraceError(f"the output of {where} is open")

    def trace_all(self):
        chains = []
        errors = []
        for bit in self.scan_ports(SCAN_IN, "input"):
            try:
                chain = self.trace(bit)
                self.entered[bit] = chain
                chains.append(chain)
            except TraceError as error:
                errors.append(f"{self.module.name} {bit}: {error}")
        return chains, errors

    def off_chain(self, chains):
        on = set()
        for chain in chains:
            on |= chain["flops"]
        count = sum(1 for flop in self.flops if flop.name not in on)
        entered = {entry for chain in chains for entry in chain["entered"]}
        for inst in self.module.instances:
            if inst.kind != "partition":
                continue
            sub = self.partitions[inst.cell]
            count += sub.flops_off
            for pin, inner in sub.entered.items():
                if (inst.name, pin) not in entered:
                    count += inner["length"]
        return count

    def flop_count(self):
        count = len(self.flops)
        for inst in self.module.instances:
            if inst.kind == "partition":
                count += self.partitions[inst.cell].flop_total
        return count


def clock_label(clock):
    if clock is None:
        return "?"
    return ("~" if clock[1] else "") + clock[0]


def chain_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    if not match:
        raise TraceError(f"{bit} is not a bit of a vector port")
    return int(match.group(1))


# Shift mode from the constraints

def tcl_words(text):
    words = []
    word = ""
    depth = 0
    for char in text:
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        depth += {"[": 1, "{": 1, "]": -1, "}": -1}.get(char, 0)
        word += char
    if word:
        words.append(word)
    return words


def port_names(word):
    match = re.match(r"\[\s*get_ports\s+(.*)\]$", word.strip())
    if not match:
        return []
    names = match.group(1).strip()
    if names.startswith("{") and names.endswith("}"):
        names = names[1:-1]
    return names.split()


def read_shift_sdc(path):
    clocks = []
    constants = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        words = tcl_words(line)
        if not words:
            continue
        if words[0] == "create_clock":
            name = period = None
            ports = []
            index = 1
            while index < len(words):
                if words[index] == "-name":
                    name = words[index + 1]
                    index += 2
                elif words[index] == "-period":
                    period = float(words[index + 1])
                    index += 2
                elif words[index].startswith("-"):
                    index += 2
                else:
                    ports += port_names(words[index])
                    index += 1
            for port in ports:
                clocks.append({"name": name or port, "port": port, "period_ps": period})
        elif words[0] == "set_case_analysis" and len(words) >= 3:
            for port in port_names(words[2]):
                constants[port] = words[1]
    return clocks, constants


# Generated files

def kit_ports(kit_dir):
    ports = {}
    for path in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))):
        with open(path) as text:
            name = None
            for line in text:
                match = re.match(r"\s*module\s+(\w+)\s*\(", line)
                if match:
                    name = match.group(1)
                    ports[name] = []
                    continue
                match = re.match(r"\s*(input|output)\s+([^;]+);", line)
                if match and name:
                    for port in match.group(2).split(","):
                        ports[name].append((match.group(1), port.strip()))
                if re.match(r"\s*(endmodule|specify)", line):
                    name = None
    return ports


def write_cells(path, cells, kit):
    """Each L and SL cell as a shell around the kit's RVT model, and empty physical cells."""
    text = ["`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(cells):
        match = KIT_SUFFIX.match(cell)
        if not match:
            continue
        base, flavour = match.groups()
        model = f"{base}_ASAP7_75t_R"
        if model in kit:
            if flavour == "R":
                continue
            ports = kit[model]
            text.append(f"module {cell} ({', '.join(port for _, port in ports)});")
            text += [f"  {direction} {port};" for direction, port in ports]
            delayed = SEQUENTIAL.match(base)
            # Flops and latches switch 10 ps after the clock, so that a deeper
            # branch of the zero-delay clock tree never takes the new state.
            outputs = {port for direction, port in ports if direction == "output"}
            if delayed:
                text += [f"  wire {port}_base;" for port in sorted(outputs)]
            pins = ", ".join(f".{port}({port}_base)" if delayed and port in outputs else f".{port}({port})"
                             for _, port in ports)
            text.append(f"  {model} base ({pins});")
            if delayed:
                text += [f"  assign #0.01 {port} = {port}_base;" for port in sorted(outputs)]
            text += ["endmodule", ""]
        elif PHYSICAL.match(base):
            text += [f"module {cell};", "endmodule", ""]
        else:
            missing.append(cell)
    with open(path, "w") as out:
        out.write("\n".join(text))
    return missing


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_bench(path, module, chains, clocks, constants, resets, margin):
    names = [chain["index"] for chain in chains]
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + margin
    in_range = module.range.get(SCAN_IN)
    out_range = module.range.get(SCAN_OUT)
    used_clocks = []
    for chain in chains:
        for key in ("drive", "sample"):
            if chain[key] not in used_clocks:
                used_clocks.append(chain[key])
    clock_of = {clock["port"]: clock for clock in clocks}
    longest = max(clock_of[port]["period_ps"] for port in clock_of) / 1000.0
    reset_time = RESET_CYCLES * longest + longest / 10

    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines += [f"  localparam int CHAINS = {count};",
              f"  localparam int CYCLES = {cycles};",
              f"  localparam int CHAIN [CHAINS] = {sv_list(names)};",
              f"  localparam int LENGTH [CHAINS] = {sv_list(chain['length'] for chain in chains)};",
              f"  localparam bit INVERTED [CHAINS] = {sv_list(chain['inverted'] for chain in chains)};",
              f"  localparam string CLOCK [CHAINS] = {sv_list(chr(34) + chain['clock'] + chr(34) for chain in chains)};",
              ""]
    for port in clock_of:
        lines.append(f"  logic {port} = 1'b0;")
    for port, asserted in resets.items():
        lines.append(f"  logic {port} = 1'b{asserted};")
    lines += [f"  logic [{in_range[0]}:{in_range[1]}] {SCAN_IN} = '0;",
              f"  wire [{out_range[0]}:{out_range[1]}] {SCAN_OUT};",
              "  bit pattern [CHAINS][CYCLES];",
              "  logic observed [CHAINS][CYCLES];",
              "  int failures = 0;",
              ""]

    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in clock_of or port in resets or port in (SCAN_IN, SCAN_OUT):
            connections.append(f".{port}({port})")
        elif direction == "input" and port in constants:
            connections.append(f".{port}(1'b{constants[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    # Every clock after the first trails it by a quarter period, so that a
    # link from an earlier clock to a later one without a lockup latch races
    # and shows as a short chain.
    lines.append("  // Clocks")
    for order, port in enumerate(clock_of):
        half = clock_of[port]["period_ps"] / 2000.0
        offset = order * half / 2
        if offset:
            lines.append(f"  initial begin #{offset:g}; forever #{half:g} {port} = ~{port}; end")
        else:
            lines.append(f"  initial forever #{half:g} {port} = ~{port};")
    lines.append("")

    lines += ["  // Shift on each chain's own clock"]
    for port in used_clocks:
        drive = [index for index, chain in enumerate(chains) if chain["drive"] == port]
        sample = [index for index, chain in enumerate(chains) if chain["sample"] == port]
        lines += [f"  task automatic shift_{port};",
                  "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
                  f"      @(negedge {port});"]
        lines += [f"      observed[{index}][cycle] = {SCAN_OUT}[CHAIN[{index}]];" for index in sample]
        lines += [f"      {SCAN_IN}[CHAIN[{index}]] = pattern[{index}][cycle];" for index in drive]
        lines += ["    end", "  endtask", ""]

    lines += ["  function automatic string fit(int chain);",
              f"    for (int delay = 0; delay + {FIT_BITS} <= CYCLES; delay++) begin",
              "      for (int inverted = 0; inverted < 2; inverted++) begin",
              "        bit fits = 1'b1;",
              "        for (int cycle = delay; cycle < CYCLES && fits; cycle++) begin",
              "          fits = observed[chain][cycle] === (pattern[chain][cycle - delay] ^ inverted[0]);",
              "        end",
              "        if (fits) return $sformatf(\"the output fits length %0d inverted %0d\", delay, inverted);",
              "      end",
              "    end",
              "    return \"no length fits the output\";",
              "  endfunction",
              "",
              "  task automatic check(int chain);",
              "    int unknown = 0;",
              "    int wrong = 0;",
              "    int first = -1;",
              "    for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin",
              "      logic expected;",
              "      expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];",
              "      if ($isunknown(observed[chain][cycle])) unknown++;",
              "      else if (observed[chain][cycle] !== expected) wrong++;",
              "      if (first < 0 && observed[chain][cycle] !== expected) first = cycle;",
              "    end",
              "    $display(\"FIGURE chain %0d length %0d inverted %0d clock %s\", CHAIN[chain], LENGTH[chain],",
              "             INVERTED[chain], CLOCK[chain]);",
              "    if (LENGTH[chain] == 0) begin",
              "      $display(\"ERROR chain %0d has no flop\", CHAIN[chain]);",
              "      failures++;",
              "    end else if (unknown > 0 || wrong > 0) begin",
              "      $display(\"ERROR chain %0d: %0d unknown and %0d wrong bits of %0d, first at cycle %0d, %s\",",
              "               CHAIN[chain], unknown, wrong, CYCLES - LENGTH[chain], first, fit(chain));",
              "      failures++;",
              "    end",
              "  endtask",
              "",
              "  initial begin",
              "    foreach (pattern[chain, cycle]) pattern[chain][cycle] = 1'($urandom());"]
    if resets:
        lines.append(f"    #{reset_time:g};")
        lines += [f"    {port} = 1'b{1 - int(asserted)};" for port, asserted in resets.items()]
    lines.append("    fork")
    lines += [f"      shift_{port}();" for port in used_clocks]
    lines += ["    join",
              "    for (int chain = 0; chain < CHAINS; chain++) check(chain);",
              "    $display(\"FIGURE scan_cycles %0d\", CYCLES);",
              "    if (failures == 0) $display(\"PASS\");",
              "    else $display(\"FAIL\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_table(path, level_name, chains, flops, off):
    rows = [("chain", "length", "inverted", "clock", "lockups", "partition_chains", "first", "last")]
    for chain in chains:
        rows.append((chain["index"], chain["length"], chain["inverted"], chain["clock"], chain["lockups"],
                     "+".join(chain["partitions"]) or "-", chain["first"] or "-", chain["last"] or "-"))
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]) - 1)]
    with open(path, "w") as out:
        out.write(f"# {level_name}: {len(chains)} chains, {flops} flops, {off} off the chains\n")
        for row in rows:
            out.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)) + f"  {row[-1]}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition it instantiates")
    parser.add_argument("--sdc", required=True, help="shift-mode constraints: clocks and case analysis")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=LEVEL",
                        help="reset port and its asserted level, pulsed before the shift")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="further model files, such as the SRAMs")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--out", required=True, help="folder for the table, testbench and file list")
    args = parser.parse_args()

    for path in [args.netlist, args.sdc] + args.partition + args.model:
        if not os.path.isfile(path):
            print(f"ERROR missing {path}")
            print("FAIL")
            return 1
    if args.margin < FIT_BITS:
        print(f"ERROR margin {args.margin} is below {FIT_BITS} cycles")
        print("FAIL")
        return 1

    try:
        partitions = {}
        cells = set()
        for path in args.partition:
            for name, module in read_netlist(path).items():
                level = Level(module, {})
                chains, errors = level.trace_all()
                if errors:
                    raise TraceError("; ".join(errors))
                level.flops_off = level.off_chain(chains)
                level.flop_total = level.flop_count()
                partitions[name] = level
                cells |= {inst.cell for inst in module.instances}
        modules = read_netlist(args.netlist)
        tops = [module for name, module in modules.items() if name not in partitions]
        if len(tops) != 1:
            raise TraceError(f"{args.netlist} holds {len(tops)} modules besides the partitions")
        top = Level(tops[0], partitions)
        cells |= {inst.cell for inst in top.module.instances if inst.kind != "partition"}
        chains, errors = top.trace_all()
    except TraceError as error:
        print(f"ERROR {error}")
        print("FAIL")
        return 1

    clocks, constants = read_shift_sdc(args.sdc)
    clock_ports = {clock["port"] for clock in clocks}
    resets = {}
    for item in args.reset:
        port, _, level = item.partition("=")
        resets[port] = level
    for port in list(clock_ports) + list(resets) + list(constants):
        if port not in top.module.direction:
            errors.append(f"{port} of the constraints or resets is no port of {top.module.name}")
    if not clocks:
        errors.append(f"{args.sdc} creates no clock")

    for chain in chains:
        try:
            chain["index"] = chain_index(chain["start"])
        except TraceError as error:
            print(f"ERROR {error}")
            print("FAIL")
            return 1
        if chain["end"] != f"{SCAN_OUT}[{chain['index']}]":
            errors.append(f"chain {chain['index']} ends on {chain['end']}")
        labels = sorted({clock_label(clock) for clock in chain["clocks"]})
        chain["clock"] = "+".join(labels) if labels else "-"
        if "?" in labels:
            errors.append(f"chain {chain['index']}: a flop's clock is not traced to a port")
        ends = [chain["clocks"][0], chain["clocks"][-1]] if chain["clocks"] else []
        for key, clock in zip(("drive", "sample"), ends):
            if clock and clock[0] in clock_ports:
                chain[key] = clock[0]
            elif clock:
                errors.append(f"chain {chain['index']}: clock {clock[0]} is none of the constraints' clocks")
        if len(labels) > 1:
            print(f"WARNING chain {chain['index']} crosses clocks {', '.join(labels)}")
        if chain["last"] and SYNCHRONIZER_FIRST.search(chain["last"]):
            print(f"WARNING chain {chain['index']} ends on a synchronizer's first stage, {chain['last']}")
    chains.sort(key=lambda chain: chain["index"])
    if not chains:
        errors.append(f"{top.module.name} has no {SCAN_IN} port")
    for chain in chains:
        for key in ("drive", "sample"):
            chain.setdefault(key, clocks[0]["port"] if clocks else None)
    off = top.off_chain(chains)
    flops = top.flop_count()
    if off:
        errors.append(f"{off} of {flops} flops are on no chain")

    os.makedirs(args.out, exist_ok=True)
    write_table(os.path.join(args.out, "chains.txt"), top.module.name, chains, flops, off)
    missing = write_cells(os.path.join(args.out, "cells.v"), cells, kit_ports(args.kit))
    if missing:
        errors.append(f"no model for {', '.join(missing[:6])}")
    print(open(os.path.join(args.out, "chains.txt")).read(), end="")
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        print("FAIL")
        return 1

    write_bench(os.path.join(args.out, "scan_tb.sv"), top.module, chains, clocks, constants, resets, args.margin)
    kit_files = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v")))
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in [os.path.join(args.out, "cells.v")] + args.model + args.partition + [args.netlist]:
            out.write(path + "\n")
        out.write(os.path.join(args.out, "scan_tb.sv") + "\n")
        for path in kit_files:
            out.write(f"-v {path}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
