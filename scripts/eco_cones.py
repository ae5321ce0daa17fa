# Fan-in cones of an ECO netlist, as changes to a routed database

import argparse
import gzip
import hashlib
import re
import sys

PATTERNS = 256
MASK = (1 << PATTERNS) - 1


def log(text):
    print(f"ECO cones: {text}", flush=True)


def fail(text):
    sys.exit(f"ECO cones: {text}")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clock_pin = None
        self.gate = False


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1).strip()) for match in re.finditer(r"\bcell\s*\(\s*([^)\s]+)\s*\)", text)]
        starts.append((len(text), None))
        for (start, name), (end, _) in zip(starts, starts[1:]):
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, text):
    cell = Cell(name)
    cell.gate = "clock_gating_integrated_cell" in text
    heads = list(re.finditer(r"\b(pin|bus)\s*\(\s*([^)\s]+)\s*\)", text))
    for i, head in enumerate(heads):
        body = text[head.end():heads[i + 1].start() if i + 1 < len(heads) else len(text)]
        pin = head.group(2)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell.inputs.append(pin)
            if re.search(r"\bclock\s*:\s*true", body):
                cell.clock_pin = pin
        elif direction.group(1) == "output":
            cell.outputs.append(pin)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            if function:
                cell.functions[pin] = function.group(1)
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", text)
    if flop:
        cell.state = (flop.group(1), flop.group(2))
        cell.next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
        clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
        if clocked.startswith("!"):
            fail(f"{name} takes the falling edge, which the cone copy does not handle")
        cell.clock_pin = clocked
    if re.search(r"\blatch\s*\(", text) and not cell.gate:
        fail(f"{name} is a latch, which the cone copy does not handle")
    return cell


def compile_function(text):
    # Turn a Liberty expression into Python over integers, with the complement masked at the end
    code = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
    code = re.sub(r"(?<![\w'])1(?![\w'])", "-1", code)
    return compile(code.strip(), text, "eval")


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.alias = {}
        self.parse(tokens(read_text(path)))

    def parse(self, words):
        i = words.index("module")
        while words[i] != ";":
            i += 1
        i += 1
        while i < len(words) and words[i] != "endmodule":
            word = words[i]
            if word in ("input", "output", "inout", "wire"):
                i += 1
                width = None
                if words[i] == "[":
                    width = (int(words[i + 1]), int(words[i + 3]))
                    i += 5
                while words[i] != ";":
                    if words[i] != ",":
                        if width:
                            self.buses[words[i]] = width
                        if word != "wire":
                            self.ports[words[i]] = word
                    i += 1
                i += 1
            elif word == "assign":
                left, i = self.expression(words, i + 1)
                right, i = self.expression(words, i + 1)
                for a, b in zip(left, right):
                    self.alias[a] = b
                i += 1
            else:
                master, name = words[i], words[i + 1]
                i += 3
                pins = {}
                while words[i] != ")":
                    if words[i] == ",":
                        i += 1
                        continue
                    pin = words[i + 1]
                    bits, i = self.expression(words, i + 3)
                    pins[pin] = bits
                    i += 1
                self.instances[name] = (master, pins)
                i += 2

    def expression(self, words, i):
        # Read a net, a bit, a constant or a concatenation, most significant bit first
        if words[i] == ")":
            return [], i
        if words[i] == "{":
            bits = []
            i += 1
            while words[i] != "}":
                if words[i] != ",":
                    part, i = self.expression(words, i)
                    bits.extend(part)
                    i -= 1
                i += 1
            return bits, i + 1
        word = words[i]
        constant = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", word)
        if constant:
            size = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[constant.group(2)])
            return [f"1'b{(value >> k) & 1}" for k in reversed(range(size))], i + 1
        if i + 1 < len(words) and words[i + 1] == "[":
            high = int(words[i + 2])
            if words[i + 3] == ":":
                low = int(words[i + 4])
                step = 1 if low >= high else -1
                return [f"{word}[{k}]" for k in range(high, low + step, step)], i + 6
            return [f"{word}[{high}]"], i + 4
        if word in self.buses:
            high, low = self.buses[word]
            step = 1 if low >= high else -1
            return [f"{word}[{k}]" for k in range(high, low + step, step)], i + 1
        return [word], i + 1

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def port_bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = 1 if low >= high else -1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        return [name]


def pin_bits(pin, bits):
    # Name each bit of a pin, the first bit being the most significant
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - k}]", bit) for k, bit in enumerate(bits)]


# Simulation

def pattern(key):
    digest = b""
    seed = key.encode()
    while len(digest) * 8 < PATTERNS:
        seed = hashlib.sha256(seed).digest()
        digest += seed
    return int.from_bytes(digest, "little") & MASK


class Design:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.driver = {}
        self.loads = {}
        self.flops = {}
        self.boxes = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            connected = {}
            for pin, bits in pins.items():
                for bit_pin, net in pin_bits(pin, bits):
                    connected[bit_pin] = netlist.resolve(net)
            for bit_pin, net in connected.items():
                base = bit_pin.split("[")[0]
                if base in cell.outputs:
                    self.driver[net] = (name, bit_pin)
                else:
                    self.loads.setdefault(net, []).append((name, bit_pin))
            if cell.state:
                self.flops[name] = (cell, connected)
            elif not cell.gate and not cell.functions and cell.outputs:
                self.boxes[name] = (cell, connected)
        self.instance_pins = {}
        for name, (master, pins) in netlist.instances.items():
            connected = {}
            for pin, bits in pins.items():
                for bit_pin, net in pin_bits(pin, bits):
                    connected[bit_pin] = netlist.resolve(net)
            self.instance_pins[name] = connected
        self.values = {}
        self.compiled = {}

    def start_key(self, net):
        # Name what drives a net from outside the combinational logic, or None for a gate
        if net.startswith("1'b"):
            return ("constant", net)
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.netlist.instances[name][0]
            cell = self.cells[master]
            if cell.state:
                return ("flop", name, pin)
            if cell.gate:
                return ("clock", name, pin)
            if not cell.functions:
                return ("box", name, pin)
            return None
        if self.netlist.ports.get(net.split("[")[0]) == "input" or self.netlist.ports.get(net) == "input":
            return ("port", net)
        return ("undriven", net)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells[master]
            text = cell.next_state if pin is None else cell.functions[pin]
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def flop_value(self, name):
        return pattern(f"flop {name}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            start = self.start_key(current)
            if start is not None:
                self.values[current] = self.start_value(start)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.netlist.instances[name][0]
            inputs = [self.instance_pins[name].get(p) for p in self.cells[master].inputs]
            pending = [n for n in inputs if n is not None and n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            v = {p: self.values[n] for p, n in zip(self.cells[master].inputs, inputs) if n is not None}
            for p in self.cells[master].inputs:
                v.setdefault(p, 0)
            self.values[current] = eval(self.function(master, pin), {}, {"v": v}) & MASK
            stack.pop()
        return self.values[net]

    def start_value(self, start):
        kind = start[0]
        if kind == "constant":
            return MASK if start[1] == "1'b1" else 0
        if kind == "flop":
            cell = self.cells[self.netlist.instances[start[1]][0]]
            state = self.flop_value(start[1])
            v = {cell.state[0]: state, cell.state[1]: MASK ^ state}
            return eval(self.function(cell.name, start[2]), {}, {"v": v}) & MASK
        if kind == "box":
            return pattern(f"box {start[1]}/{start[2]}")
        if kind == "port":
            if start[1] in self.constants:
                return MASK if self.constants[start[1]] else 0
            return pattern(f"port {start[1]}")
        return 0

    def enable(self, name):
        # Follow a flop's clock back to its port, and AND the enables of the clock gates on the way
        cell, pins = self.flops[name]
        net = pins.get(cell.clock_pin)
        enable = MASK
        gates = []
        for _ in range(64):
            if net is None or net not in self.driver:
                return enable, gates
            driver, pin = self.driver[net]
            master = self.netlist.instances[driver][0]
            driver_cell = self.cells[master]
            connected = self.instance_pins[driver]
            if driver_cell.gate:
                terms = [self.value(connected[p]) for p in driver_cell.inputs if p != driver_cell.clock_pin and p in connected]
                gate_enable = 0
                for term in terms:
                    gate_enable |= term
                enable &= gate_enable
                gates.append(driver)
                net = connected.get(driver_cell.clock_pin)
            elif not driver_cell.inputs and driver_cell.functions:
                return (enable if self.value(net) else 0), gates
            elif len(driver_cell.inputs) == 1 and driver_cell.functions:
                net = connected.get(driver_cell.inputs[0])
            else:
                fail(f"the clock of {name} passes {driver} ({master})")
        fail(f"the clock of {name} is too deep")

    def next_state(self, name):
        cell, pins = self.flops[name]
        v = {}
        for p in cell.inputs:
            if p != cell.clock_pin:
                v[p] = self.value(pins[p]) if p in pins else 0
        new = eval(self.function(cell.name, None), {}, {"v": v}) & MASK
        enable, _ = self.enable(name)
        old = self.flop_value(name)
        return (new & enable) | (old & (MASK ^ enable))

    def endpoints(self, skip_ports, spares):
        # Take the next state of each flop, each macro input and each output port, spares left out
        result = {}
        for name in self.flops:
            if spares and re.fullmatch(spares, name):
                continue
            result[f"flop {name}"] = self.next_state(name)
        for name, (cell, pins) in self.boxes.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs and pin != cell.clock_pin:
                    result[f"box {name}/{pin}"] = self.value(net)
        for port, direction in self.netlist.ports.items():
            if direction != "output" or any(re.fullmatch(p, port) for p in skip_ports):
                continue
            for bit in self.netlist.port_bits(port):
                result[f"port {bit}"] = self.value(self.netlist.resolve(bit))
        return result


# Cone copy

class Patch:
    def __init__(self, eco, base):
        self.eco = eco
        self.base = base
        self.cells = {}
        self.nets = {}
        self.count = 0

    def reference(self, net):
        # Refer to a net of the ECO netlist in the database: a pin or port of the base, a new flop's output or a new net
        start = self.eco.start_key(net)
        if start is None:
            self.copy(net)
            return ["new", self.nets[net]]
        kind = start[0]
        if kind == "constant":
            self.count += 1
            name = f"eco_tie_{self.count}"
            master = "TIEHIx1_ASAP7_75t_R" if start[1] == "1'b1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if start[1] == "1'b1" else "L"
            self.cells[name] = {"master": master, "pins": {pin: ["new", f"{name}_net"]}}
            return ["new", f"{name}_net"]
        if kind == "flop":
            name = start[1]
            if name in self.base.flops:
                return ["iterm", name, start[2]]
            return ["new", f"{name}/{start[2]}"]
        if kind == "box":
            return ["iterm", start[1], start[2]]
        if kind == "port":
            return ["port", start[1]]
        fail(f"{net} of the ECO netlist is {kind}")

    def hold(self, name, cell, gates, inputs, outputs):
        # Turn a clock gate of the ECO netlist into a hold loop on a free-running clock: D = enable ? D : !QN
        if len(gates) != 1 or cell.next_state != "!D" or "QN" not in outputs:
            fail(f"{name} is behind the clock gates {', '.join(gates)}, which the cone copy turns into a hold loop only for one gate and a DFFHQN")
        gate_cell = self.eco.cells[self.eco.netlist.instances[gates[0]][0]]
        gate_pins = self.eco.instance_pins[gates[0]]
        enables = [p for p in gate_cell.inputs if p != gate_cell.clock_pin and p in gate_pins]
        live = [p for p in enables if self.eco.value(gate_pins[p]) != 0]
        if len(live) != 1:
            fail(f"the clock gate {gates[0]} of {name} has {len(live)} live enables")
        enable = self.reference(gate_pins[live[0]])
        self.count += 1
        stem = f"eco_hold_{self.count}"
        self.cells[f"{stem}_enable_n"] = {"master": "INVx1_ASAP7_75t_R",
                                          "pins": {"A": enable, "Y": ["new", f"{stem}_enable_n"]}}
        self.cells[f"{stem}_state"] = {"master": "INVx1_ASAP7_75t_R",
                                       "pins": {"A": outputs["QN"], "Y": ["new", f"{stem}_state"]}}
        self.cells[f"{stem}_mux"] = {"master": "AO22x1_ASAP7_75t_R",
                                     "pins": {"A1": enable, "A2": inputs["D"], "B1": ["new", f"{stem}_enable_n"],
                                              "B2": ["new", f"{stem}_state"], "Y": ["new", f"{stem}_d"]}}
        log(f"{name}: clock gate {gates[0]} turned into a hold loop")
        return {**inputs, "D": ["new", f"{stem}_d"]}

    def copy(self, net):
        # Copy the gate that drives net, and its inputs' gates, into new cells and nets
        stack = [net]
        created = []
        while stack:
            current = stack.pop()
            if current in self.nets:
                continue
            name, pin = self.eco.driver[current]
            master, _ = self.eco.netlist.instances[name]
            self.count += 1
            cell_name = f"eco_{self.count}"
            pins = {}
            for p, n in self.eco.instance_pins[name].items():
                if p in self.eco.cells[master].outputs:
                    self.nets.setdefault(n, f"eco_net_{self.count}_{p}")
                    pins[p] = ["new", self.nets[n]]
            for p, n in self.eco.instance_pins[name].items():
                if p in self.eco.cells[master].outputs:
                    continue
                if self.eco.start_key(n) is None and n not in self.nets:
                    stack.append(n)
                pins[p] = n
            self.cells[cell_name] = {"master": master, "pins": pins}
            created.append(cell_name)

        # Resolve the inputs once every gate has its output net
        for cell_name in created:
            pins = self.cells[cell_name]["pins"]
            for p, n in list(pins.items()):
                if isinstance(n, str):
                    pins[p] = ["new", self.nets[n]] if n in self.nets else self.reference(n)


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.\[\]$/:'-]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Copy the changed cones of an ECO netlist into changes for a routed database")
    parser.add_argument("--base", required=True, help="netlist of the base database")
    parser.add_argument("--eco", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, help="file listing the Liberty files, one a line")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports left out, as a regular expression")
    parser.add_argument("--spares", default="", help="names of spare cells, as a regular expression")
    parser.add_argument("--out", required=True, help="Tcl file of the changes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        libraries = [line.strip() for line in handle if line.strip()]
    constants = {name: int(value) for name, value in (item.split("=") for item in args.hold)}

    # Read both netlists and their cells
    netlists = [Netlist(args.base), Netlist(args.eco)]
    wanted = {master for netlist in netlists for master, _ in netlist.instances.values()}
    cells = read_liberty(libraries, wanted)
    for netlist in netlists:
        for name, (master, pins) in netlist.instances.items():
            if master not in cells and pins:
                fail(f"{name} of {netlist.path} is a {master}, which no Liberty file holds")
    unknown = wanted - set(cells)
    if unknown:
        log(f"cells without Liberty and without connections, left out: {', '.join(sorted(unknown))}")
    base, eco = (Design(netlist, cells, constants) for netlist in netlists)
    log(f"base {args.base}: {len(base.netlist.instances)} instances, {len(base.flops)} flops")
    log(f"ECO {args.eco}: {len(eco.netlist.instances)} instances, {len(eco.flops)} flops")

    # Compare the endpoints over random values of the registers, macro outputs and inputs
    base_ends = base.endpoints(args.skip_port, args.spares)
    eco_ends = eco.endpoints(args.skip_port, args.spares)
    changed = sorted(key for key, value in eco_ends.items() if base_ends.get(key) != value)
    removed = sorted(set(base_ends) - set(eco_ends))
    for key in removed:
        if key.startswith("flop "):
            fail(f"{key[5:]} of the base is not in the ECO netlist, and the ECO stage does not remove flops")
    log(f"{len(eco_ends)} endpoints compared over {PATTERNS} random patterns, {len(changed)} changed")

    # Copy the cones of the changed endpoints
    patch = Patch(eco, base)
    flops = {}
    endpoints = []
    for key in changed:
        kind, name = key.split(" ", 1)
        if kind == "flop":
            cell, pins = eco.flops[name]
            enable, gates = eco.enable(name)
            inputs = {p: patch.reference(n) for p, n in pins.items() if p in cell.inputs and p != cell.clock_pin}
            if name in base.flops:
                base_cell, _ = base.flops[name]
                if base_cell.state != cell.state:
                    fail(f"{name} stores the other polarity in the ECO netlist")
                if base.enable(name)[0] != enable:
                    fail(f"{name} has another clock enable in the ECO netlist, which the cone copy does not rebuild")
                for p, reference in inputs.items():
                    endpoints.append(["iterm", name, p, reference])
                continue
            outputs = {p: ["new", f"{name}/{p}"] for p in pins if p in cell.outputs}
            if gates:
                inputs = patch.hold(name, cell, gates, inputs, outputs)
            flops[name] = {"master": cell.name, "pins": {**inputs, **outputs}}
        elif kind == "box":
            instance, pin = name.split("/", 1)
            endpoints.append(["iterm", instance, pin, patch.reference(eco.instance_pins[instance][pin])])
        else:
            endpoints.append(["port", name, patch.reference(eco.netlist.resolve(name))])

    # Write the changes
    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/eco_cones.py from {args.base} and {args.eco}\n")
        handle.write("set eco_flops {\n")
        for name, flop in sorted(flops.items()):
            handle.write(f"  {tcl([name, flop['master'], [item for pin, ref in flop['pins'].items() for item in (pin, ref)]])}\n")
        handle.write("}\nset eco_cells {\n")
        for name, cell in patch.cells.items():
            handle.write(f"  {tcl([name, cell['master'], [item for pin, ref in cell['pins'].items() for item in (pin, ref)]])}\n")
        handle.write("}\nset eco_endpoints {\n")
        for endpoint in endpoints:
            handle.write(f"  {tcl(endpoint)}\n")
        handle.write("}\n")
    with open(args.report, "w") as handle:
        handle.write(f"changed endpoints {len(changed)}\nnew flops {len(flops)}\ncopied cells {len(patch.cells)}\n")
        for key in changed:
            handle.write(f"changed {key}\n")
    log(f"{len(flops)} new flops, {len(patch.cells)} cells copied, {len(endpoints)} endpoints rewired, written to {args.out}")


if __name__ == "__main__":
    main()
