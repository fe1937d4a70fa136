#!/usr/bin/env python3
# =============================================================================
# scan_shift_tb.py: trace scan chains and write the shift testbench
# =============================================================================

import argparse
import collections
import pathlib
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|DH|DL|SDF|ASYNC|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")


class Failure(Exception):
    pass


def tokens(text, source):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{source}:{line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped" and re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", value):
            value = value[1:]
        found.append(value)
    return found


# An escaped name keeps its backslash, so that an escaped "a[3]" stays apart
# from bit 3 of a bus a.
def emit_name(name):
    return name + " " if name.startswith("\\") else name


def plain(text):
    return text.replace("\\", "")


def split_bit(key):
    match = re.fullmatch(r"([^\\].*)\[(\d+)\]", key)
    if match:
        return match.group(1), int(match.group(2))
    return key, None


def direction_of(directions, label):
    return directions[label if label in directions else split_bit(label)[0]][0]


# -----------------------------------------------------------------------------
# Netlist modules
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def bits(self, base):
        declared = self.ports.get(base) or self.wires.get(base)
        if declared is None or declared[1] is None:
            return [base]
        msb, lsb = declared[1], declared[2]
        step = -1 if msb >= lsb else 1
        return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, words, source):
        self.words = words
        self.index = 0
        self.source = source

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise Failure(f"{self.source}: file ends early")
        if expected is not None and word != expected:
            raise Failure(f"{self.source}: expected {expected!r} near token {self.index}, found {word!r}")
        self.index += 1
        return word

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def names_until_semicolon(self):
        names = []
        while True:
            names.append(self.take())
            if self.take() == ";":
                return names

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.append(self.take())
                if self.take() == "}":
                    return parts
        if self.peek() == ")":
            return []
        return [self.take()]


def read_netlist(path):
    words = tokens(pathlib.Path(path).read_text(), path)
    reader = Reader(words, path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            word = reader.take()
            if word != ",":
                module.port_order.append(word)
        reader.take(")")
        reader.take(";")
        while True:
            word = reader.take()
            if word == "endmodule":
                break
            if word in DIRECTIONS:
                msb, lsb = reader.range()
                for name in reader.names_until_semicolon():
                    module.ports[name] = (word, msb, lsb)
            elif word == "wire":
                msb, lsb = reader.range()
                for name in reader.names_until_semicolon():
                    module.wires[name] = ("wire", msb, lsb)
            elif word in ("reg", "always", "initial", "parameter", "supply0", "supply1", "generate"):
                raise Failure(f"{path}: {module.name} holds a {word} statement, which is not a netlist")
            elif word == "assign":
                left = reader.take()
                reader.take("=")
                right = reader.expression()
                reader.take(";")
                if len(right) != 1:
                    raise Failure(f"{path}: assign to {left} from {right} is not a plain alias")
                module.assigns.append((left, right[0]))
            else:
                cell = word
                name = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.expression()
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, name, pins))
        modules[module.name] = module
    return modules


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def read_models(path):
    """Port directions and widths of every module in a model file."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.DOTALL)
    words = re.findall(r"\\\S+|[A-Za-z_$][\w$]*|\d+|\S", text)
    models = {}
    index = 0
    while index < len(words):
        if words[index] == "module":
            name = words[index + 1]
            ports = {}
            direction = None
            width = 1
            index += 2
            while words[index] != "endmodule":
                word = words[index]
                if word in DIRECTIONS:
                    direction = word
                    width = 1
                elif word in (";", ")"):
                    direction = None
                elif word == "[" and direction:
                    width = abs(int(words[index + 1]) - int(words[index + 3])) + 1
                    index += 4
                elif direction and word not in (",", "wire", "reg", "logic"):
                    ports[word] = (direction, width)
                index += 1
            models[name] = ports
        index += 1
    return models


class Library:
    def __init__(self, files, gate_model):
        self.gate = pathlib.Path(gate_model).stem
        self.models = {}
        self.origin = {}
        for path in [gate_model] + files:
            for name, ports in read_models(path).items():
                self.models.setdefault(name, ports)
                self.origin.setdefault(name, path)
        self.netlist = {}

    def ports(self, cell):
        if cell in self.netlist:
            module = self.netlist[cell]
            return {name: (kind, 1 if msb is None else abs(msb - lsb) + 1)
                    for name, (kind, msb, lsb) in module.ports.items()}
        if cell in self.models:
            return self.models[cell]
        match = THRESHOLD.match(cell)
        if match and match.group(1) + "R" in self.models:
            return self.models[match.group(1) + "R"]
        if CLOCK_GATE.match(cell):
            return self.models[self.gate]
        raise Failure(f"no model gives the pins of cell {cell}")


def kind_of(cell, library):
    if cell in library.netlist:
        return "block"
    if PHYSICAL.match(cell):
        return "physical"
    if SCAN_FLOP.match(cell):
        return "flop"
    if CLOCK_GATE.match(cell):
        return "gate"
    if SEQUENTIAL.match(cell):
        return "state"
    if PASS_THROUGH.match(cell):
        return "pass"
    if not THRESHOLD.match(cell):
        return "macro"
    return "logic"


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Design:
    """One module with its pins resolved to single-bit nets."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.cells = []
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.alias_of = {}
        for left, right in module.assigns:
            self.alias_of[left] = right
            self.drivers[left] = ("assign", right)
            self.loads[right].append(("assign", left))
        for cell_index, (cell, name, pins) in enumerate(module.instances):
            kind = kind_of(cell, library)
            if kind == "physical":
                self.cells.append(None)
                continue
            directions = library.ports(cell)
            nets = {}
            for pin, expression in pins.items():
                if pin not in directions:
                    raise Failure(f"{module.name}: {name} ({cell}) has no pin {pin}")
                direction, width = directions[pin]
                bits = []
                for part in expression:
                    bits.extend(module.bits(part) if not re.match(r"\d+'", part) else [part])
                if bits and len(bits) != width:
                    raise Failure(f"{module.name}: {name}.{pin} has {len(bits)} bits for {width}")
                labels = [pin] if width == 1 else [f"{pin}[{width - 1 - offset}]" for offset in range(width)]
                for label, net in zip(labels, bits):
                    nets[label] = net
                    if re.match(r"\d+'", net):
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            raise Failure(f"{module.name}: net {net} has two drivers")
                        self.drivers[net] = ("pin", cell_index, label)
                    else:
                        self.loads[net].append(("pin", cell_index, label))
            self.cells.append((cell, name, kind, nets, directions))
        for port, (direction, msb, lsb) in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))

    def cell(self, index):
        return self.cells[index]

    def output_of(self, index):
        cell, name, kind, nets, directions = self.cells[index]
        for label, net in nets.items():
            if direction_of(directions, label) == "output":
                return net
        return None

    def clock_root(self, net):
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, name, kind, nets, directions = self.cells[driver[1]]
            if kind == "pass":
                net = nets.get("A")
            elif kind == "gate":
                net = nets.get("CLK")
            else:
                return f"{name}/{driver[2]}"
        return None


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

Chain = collections.namedtuple("Chain", "start end length parity clocks first last fault")


class Tracer:
    def __init__(self, designs):
        self.designs = designs
        self.results = {}
        self.faults = collections.defaultdict(list)

    def stops(self, design, net):
        """Scan loads reached from a net through buffers, inverters and aliases."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in design.loads.get(net, []):
                if load[0] == "assign":
                    queue.append((load[1], parity))
                    continue
                if load[0] == "port":
                    if load[1].startswith("scan_out["):
                        found.append(("port", load[1], parity))
                    continue
                cell, name, kind, nets, directions = design.cell(load[1])
                pin = load[2]
                if kind == "flop" and pin == "SI":
                    found.append(("flop", load[1], parity))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", load[1], pin, parity))
                elif kind == "pass" and pin == "A":
                    output = design.output_of(load[1])
                    if output is not None:
                        queue.append((output, parity ^ bool(INVERTING.match(cell))))
        return found

    def trace(self, module_name):
        if module_name in self.results:
            return self.results[module_name]
        design = self.designs[module_name]
        module = design.module
        chains = {}
        on_chain = {}
        used_blocks = set()
        starts = [bit for port, (direction, _, _) in module.ports.items()
                  if port == "scan_in" and direction == "input" for bit in module.bits(port)]
        for start in sorted(starts, key=lambda bit: split_bit(bit)[1] or 0):
            net, length, parity = start, 0, 0
            clocks, first, last, fault, end = set(), None, None, None, None
            while fault is None and end is None:
                stops = self.stops(design, net)
                after = last or start
                if len(stops) != 1:
                    fault = f"{len(stops)} scan loads after {after}"
                    break
                stop = stops[0]
                if stop[0] == "port":
                    parity ^= stop[2]
                    end = stop[1]
                    break
                if stop[0] == "flop":
                    cell, name, kind, nets, directions = design.cell(stop[1])
                    if name in on_chain:
                        fault = f"{name} is already on the chain from {on_chain[name]}"
                        break
                    on_chain[name] = start
                    length += 1
                    parity ^= stop[2] ^ 1
                    clocks.add(design.clock_root(nets.get("CLK")))
                    first = first or name
                    last = name
                    net = nets.get("QN")
                    if net is None:
                        fault = f"{name} has no QN net"
                    continue
                cell, name, kind, nets, directions = design.cell(stop[1])
                inner = self.trace(cell).get(stop[2])
                key = (name, stop[2])
                if inner is None or inner.fault:
                    fault = f"{name}/{stop[2]} leads into a broken chain of {cell}"
                    break
                if key in used_blocks:
                    fault = f"{name}/{stop[2]} is entered twice"
                    break
                used_blocks.add(key)
                length += inner.length
                parity ^= stop[3] ^ inner.parity
                for clock in inner.clocks:
                    outer = nets.get(clock) if clock else None
                    clocks.add(design.clock_root(outer) if outer else None)
                first = first or f"{name}/{inner.first}"
                last = f"{name}/{inner.last}"
                net = nets.get(inner.end)
                if net is None:
                    fault = f"{name}/{inner.end} is not connected"
            if fault is None:
                if split_bit(end)[1] != split_bit(start)[1]:
                    fault = f"ends on {end}"
                elif length == 0:
                    fault = "holds no scan flop"
                elif None in clocks or len(clocks) != 1:
                    fault = f"clocked from {sorted(str(clock) for clock in clocks)}"
            chains[start] = Chain(start, end, length, parity, clocks, first, last, fault)

        flops = sum(1 for entry in design.cells if entry and entry[2] == "flop")
        missing = [entry[1] for entry in design.cells
                   if entry and entry[2] == "flop" and entry[1] not in on_chain]
        if missing:
            self.faults[module_name].append(f"{len(missing)} of {flops} scan flops lie on no chain, first {missing[0]}")
        for entry in design.cells:
            if entry and entry[2] == "block":
                for start, inner in self.trace(entry[0]).items():
                    if (entry[1], start) not in used_blocks:
                        self.faults[module_name].append(f"{entry[1]}/{start} is on no chain")
            if entry and entry[2] == "state" and "first_stage" not in entry[1]:
                self.faults[module_name].append(f"{entry[1]} ({entry[0]}) is not a scan flop")
        if not starts:
            self.faults[module_name].append("no scan_in port")
        self.results[module_name] = chains
        return chains

    def total_flops(self, module_name):
        design = self.designs[module_name]
        total = 0
        for entry in design.cells:
            if entry and entry[2] == "flop":
                total += 1
            elif entry and entry[2] == "block":
                total += self.total_flops(entry[0])
        return total


# -----------------------------------------------------------------------------
# Shift cone
# -----------------------------------------------------------------------------

def shift_cone(design, needed_outputs, block_inputs):
    """Cells that can reach a scan, enable or clock pin, or a needed output.

    Every flop, clock gate and block is kept. Only the functional logic
    behind the D pins is cut. The D pins are left undriven and read as a
    constant, so a flop that takes D during shift breaks the pattern.
    """
    kept = set()
    assigns = set()
    inputs = set()
    block_outputs = collections.defaultdict(set)
    queue = list(needed_outputs)
    for index, entry in enumerate(design.cells):
        if entry is None:
            continue
        cell, name, kind, nets, directions = entry
        if kind in ("flop", "gate", "block"):
            kept.add(index)
        if kind == "flop":
            queue += [nets[pin] for pin in ("SI", "SE", "CLK") if pin in nets]
        elif kind == "gate":
            queue += [net for pin, net in nets.items() if direction_of(directions, pin) == "input"]
        elif kind == "block":
            queue += [nets[pin] for pin in block_inputs.get(cell, ()) if pin in nets]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or re.match(r"\d+'", net):
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            inputs.add(net)
        elif driver[0] == "assign":
            assigns.add(net)
            queue.append(driver[1])
        else:
            cell, name, kind, nets, directions = design.cell(driver[1])
            kept.add(driver[1])
            if kind == "block":
                block_outputs[cell].add(driver[2])
            elif kind not in ("flop", "gate"):
                queue += [net for pin, net in nets.items() if direction_of(directions, pin) == "input"]
    return kept, assigns, inputs, block_outputs


def prune(designs, top):
    order = []

    def visit(name):
        for entry in designs[name].cells:
            if entry and entry[2] == "block" and entry[0] not in order:
                visit(entry[0])
        if name not in order:
            order.append(name)

    visit(top)
    needs = {name: set() for name in order}
    block_inputs = {}
    while True:
        cones = {}
        grown = False
        for name in order:
            design = designs[name]
            outputs = [bit for port, (direction, _, _) in design.module.ports.items()
                       if direction == "output" and port == "scan_out"
                       for bit in design.module.bits(port)]
            cone = shift_cone(design, set(outputs) | needs[name], block_inputs)
            cones[name] = cone
            block_inputs[name] = cone[2]
            for block, pins in cone[3].items():
                if not pins <= needs[block]:
                    needs[block] |= pins
                    grown = True
        if not grown:
            return order, cones


# -----------------------------------------------------------------------------
# Output files
# -----------------------------------------------------------------------------

def declaration(kind, name, msb, lsb):
    width = "" if msb is None else f" [{msb}:{lsb}]"
    return f"  {kind}{width} {emit_name(name)};"


def write_netlist(path, designs, order, cones):
    lines = ["`timescale 1ns/10ps", ""]
    for name in order:
        design = designs[name]
        module = design.module
        kept, assigns, _, _ = cones[name]
        lines.append(f"module {emit_name(name)} ({', '.join(emit_name(port) for port in module.port_order)});")
        for port in module.port_order:
            direction, msb, lsb = module.ports[port]
            lines.append(declaration(direction, port, msb, lsb))
        used = set()
        body = []
        for index in sorted(kept):
            cell, instance, pins = module.instances[index]
            connections = []
            for pin, expression in pins.items():
                parts = [emit_name(part) for part in expression]
                used.update(expression)
                used.update(split_bit(part)[0] for part in expression)
                value = parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"
                connections.append(f".{pin}({value if parts else ''})")
            body.append(f"  {cell} {emit_name(instance)} ({', '.join(connections)});")
        for left, right in module.assigns:
            if left in assigns:
                used.update((left, right, split_bit(left)[0], split_bit(right)[0]))
                body.append(f"  assign {emit_name(left)} = {emit_name(right)};")
        for wire, (_, msb, lsb) in module.wires.items():
            if wire in used and wire not in module.ports:
                lines.append(declaration("wire", wire, msb, lsb))
        lines += body
        lines.append("endmodule")
        lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def write_cells(path, designs, order, cones, library):
    """Shift models of the sequential cells and threshold aliases."""
    used = set()
    for name in order:
        design = designs[name]
        for index in cones[name][0]:
            used.add(design.cell(index)[0])
    lines = ["`timescale 1ns/10ps", ""]
    files = set()
    for cell in sorted(used):
        kind = kind_of(cell, library)
        if kind == "block":
            continue
        if kind == "state":
            raise Failure(f"no shift model for the sequential cell {cell}")
        ports = library.ports(cell)
        inputs = [pin for pin, (direction, _) in ports.items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in ports.items() if direction == "output"]
        if kind == "flop":
            # The flop samples through a nonblocking assignment, so that the
            # zero-delay clock tree and gates cannot race its data.
            lines += [f"module {cell} (QN, D, SE, SI, CLK);",
                      "  output reg QN;",
                      "  input D, SE, SI, CLK;",
                      "  always @(posedge CLK)",
                      "    QN <= SE ? ~SI : ~D;",
                      "endmodule", ""]
            continue
        if kind == "gate":
            files.add(library.origin[library.gate])
            if cell == library.gate:
                continue
            target = library.gate
        elif cell in library.models:
            files.add(library.origin[cell])
            continue
        else:
            target = THRESHOLD.match(cell).group(1) + "R"
            files.add(library.origin[target])
        pins = inputs + outputs
        lines += [f"module {cell} ({', '.join(pins)});"]
        for pin, (direction, width) in ports.items():
            size = f" [{width - 1}:0]" if width > 1 else ""
            lines.append(f"  {direction}{size} {pin};")
        lines += [f"  {target} base ({', '.join(f'.{pin}({pin})' for pin in pins)});",
                  "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))
    return sorted(files)


def write_bench(path, design, chains, clocks, cycles, seed):
    module = design.module
    chain_list = sorted(chains.values(), key=lambda chain: split_bit(chain.start)[1])
    count = len(chain_list)
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam CYCLES = {cycles};")
    lines.append(f"  localparam CHAINS = {count};")
    lines.append("")
    lines.append("  reg clock = 1'b0;")
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        width = "" if msb is None else f" [{msb}:{lsb}]"
        if direction == "output":
            if port == "scan_out":
                lines.append(f"  wire{width} scan_out;")
                connections.append(".scan_out(scan_out)")
            continue
        if port in clocks:
            connections.append(f".{emit_name(port)}(clock)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            lines.append(f"  reg{width} scan_in = 0;")
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{emit_name(port)}({1 if msb is None else abs(msb - lsb) + 1}'d0)")
    lines += ["",
              f"  {emit_name(module.name)} dut (",
              "    " + ",\n    ".join(connections),
              "  );",
              "",
              "  // Every clock port shifts on one 10 ns clock, in phase, since",
              "  // no chain crosses between clocks.",
              "  always #5 clock = ~clock;",
              "",
              "  reg [CYCLES-1:0] applied [0:CHAINS-1];",
              "  reg [31:0]       pattern [0:CHAINS-1];",
              "  integer          wrong   [0:CHAINS-1];",
              "  integer          first   [0:CHAINS-1];",
              "  integer          checked [0:CHAINS-1];",
              "  integer          cycle;",
              "  integer          chain;",
              "",
              "  task compare(input integer index, input actual, input expected);",
              "    begin",
              "      checked[index] = checked[index] + 1;",
              "      if (actual !== expected) begin",
              "        if (wrong[index] == 0)",
              "          first[index] = cycle;",
              "        wrong[index] = wrong[index] + 1;",
              "      end",
              "    end",
              "  endtask",
              "",
              "  initial begin",
              "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
              f"      pattern[chain] = 32'h{seed:08x} ^ (chain * 32'h9e3779b9);",
              "      wrong[chain]   = 0;",
              "      first[chain]   = -1;",
              "      checked[chain] = 0;",
              "    end",
              "    #1;",
              "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin"]
    lines.append("      // Compare before the next edge")
    for index, chain in enumerate(chain_list):
        bit_in = split_bit(chain.start)[1]
        bit_out = split_bit(chain.end)[1]
        lines.append(f"      if (cycle >= {chain.length})")
        lines.append(f"        compare({index}, scan_out[{bit_out}], applied[{index}][cycle - {chain.length}] ^ 1'b{chain.parity:d});")
    lines.append("")
    lines.append("      // Next pattern bit")
    lines.append("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);")
    lines.append("        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);")
    lines.append("        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);")
    lines.append("        applied[chain][cycle] = pattern[chain][0];")
    lines.append("      end")
    for index, chain in enumerate(chain_list):
        lines.append(f"      scan_in[{split_bit(chain.start)[1]}] = applied[{index}][cycle];")
    lines.append("      @(negedge clock);")
    lines.append("    end")
    lines.append("")
    for index, chain in enumerate(chain_list):
        label = f"chain {split_bit(chain.start)[1]:2d} {chain.start} to {chain.end} length {chain.length}"
        lines.append(f"    if (wrong[{index}] == 0 && checked[{index}] > 0)")
        lines.append(f"      $display(\"scan_shift_tb: pass {label}, %0d bits checked\", checked[{index}]);")
        lines.append("    else")
        lines.append(f"      $display(\"scan_shift_tb: FAIL {label}, %0d of %0d bits wrong, first at cycle %0d\","
                     f" wrong[{index}], checked[{index}], first[{index}]);")
    lines += ["    $display(\"scan_shift_tb: finished %0d cycles\", CYCLES);",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    pathlib.Path(path).write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--gate-model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", type=int, default=200)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x5eed1e55)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)

    try:
        library = Library(arguments.models, arguments.gate_model)
        modules = {}
        for path in arguments.netlist:
            modules.update(read_netlist(path))
        library.netlist = modules
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in {arguments.netlist}")
        designs = {}
        pending = [arguments.top]
        while pending:
            name = pending.pop()
            if name in designs:
                continue
            designs[name] = Design(modules[name], library)
            pending += [entry[0] for entry in designs[name].cells if entry and entry[2] == "block"]

        tracer = Tracer(designs)
        chains = tracer.trace(arguments.top)
    except Failure as error:
        print(f"scan_shift_tb: FAIL {error}")
        return 1

    failed = False
    for name in designs:
        for fault in tracer.faults[name]:
            print(f"scan_shift_tb: FAIL {name}: {plain(fault)}")
            failed = True
    for chain in sorted(chains.values(), key=lambda chain: split_bit(chain.start)[1]):
        clock = ", ".join(sorted(str(clock) for clock in chain.clocks))
        if chain.fault:
            print(f"scan_shift_tb: FAIL trace {chain.start}: {plain(chain.fault)} ({chain.length} flops traced)")
            failed = True
        else:
            print(f"scan_shift_tb: trace {chain.start} to {chain.end}: {chain.length} flops, "
                  f"{'inverting' if chain.parity else 'non-inverting'}, clock {clock}, "
                  f"first {plain(chain.first)}, last {plain(chain.last)}")
    total = tracer.total_flops(arguments.top)
    traced = sum(chain.length for chain in chains.values())
    print(f"scan_shift_tb: {len(chains)} chains, {traced} of {total} scan flops traced")
    if failed or not chains or traced == 0:
        return 1

    order, cones = prune(designs, arguments.top)
    for name in order:
        kept = len(cones[name][0])
        print(f"scan_shift_tb: {name}: {kept} of {len(designs[name].module.instances)} instances in the shift cone")
    try:
        files = write_cells(out / "shift_cells.v", designs, order, cones, library)
    except Failure as error:
        print(f"scan_shift_tb: FAIL {error}")
        return 1
    write_netlist(out / "shift_netlist.v", designs, order, cones)
    clocks = {split_bit(clock)[0] for chain in chains.values() for clock in chain.clocks}
    longest = max(chain.length for chain in chains.values())
    write_bench(out / "shift_tb.v", designs[arguments.top], chains, clocks,
                longest + arguments.extra, arguments.seed)
    (out / "shift_files.txt").write_text("\n".join(files) + "\n")
    (out / "shift_chains.txt").write_text(f"{len(chains)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
