"""Changed logic of the patched netlist against the routed base, by register name, as a patch on base nets."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--base", required=True, help="netlist of the routed base")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--spare-cells", nargs="+", required=True, help="cells that the patch may be mapped onto")
parser.add_argument("--dont-use", required=True, help="every other cell of the Liberty, for the mapping")
parser.add_argument("--logic", required=True, help="the patch as a module of the new netlist's cells")
parser.add_argument("--report", required=True)
parser.add_argument("--words", type=int, default=8192, help="random patterns")
parser.add_argument("--inserted", nargs="*", default=["scan_out"], help="output ports that scan added, not compared")
args = parser.parse_args()

WIDTH = args.words
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en", "test_mode"}


def fail(message):
    print(f"[ERROR ECO] {message}")
    sys.exit(1)


# Liberty functions
def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    """Yields (name, text) for every cell group, by brace matching."""
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), text[match.start():index], match.start()


def tokens(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[!()'*&+|^]|[01]", expression)


def compile_function(expression, verilog=None):
    """Liberty function to a Python expression over pin values (bit vectors), or with verilog, a map of
    pins to nets, to a Verilog expression."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        invert = "(~{})" if verilog is not None else "(MASK ^ {})"
        if token == "!":
            return invert.format(primary())
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(expression)
        elif token == "0":
            value = "1'b0" if verilog is not None else "0"
        elif token == "1":
            value = "1'b1" if verilog is not None else "MASK"
        else:
            value = verilog[token] if verilog is not None else f"v[{token!r}]"
        while peek() == "'":
            take()
            value = invert.format(value)
        return value

    def both():
        value = primary()
        while peek() is not None and (peek() in ("*", "&") or peek() in ("!", "(", "0", "1")
                                      or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = either()
    if position != len(items):
        raise ValueError(f"unparsed function {expression}")
    return result


functions = {}
function_text = {}
spare_blocks = {}
cell_names = []
for path in args.liberty:
    text = liberty_text(path)
    for name, block, start in cell_blocks(text):
        cell_names.append(name)
        if name in args.spare_cells:
            spare_blocks[name] = block
        outputs = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
            body = block[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body.split("pin (")[0])
            if direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
        if outputs and not re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", name):
            functions[name] = {pin: compile(compile_function(text_), name, "eval")
                               for pin, text_ in outputs.items()}
            function_text[name] = outputs

missing = [name for name in args.spare_cells if name not in spare_blocks]
if missing:
    fail(f"no Liberty for spare cells {missing}")
with open(args.dont_use, "w") as handle:
    handle.write("\n".join(sorted(set(cell_names) - set(args.spare_cells))) + "\n")


# netlists
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.cells = {}
        self.assigns = []
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse(statement)

    @staticmethod
    def statements(body):
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end + 1])
                index = end + 1
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1

    @staticmethod
    def name(token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in self.split(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.match(r"^(\d+)'([hbd])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits.replace("x", "0").replace("z", "0"), {"h": 16, "b": 2, "d": 10}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]
        if expression.startswith("\\"):
            return [self.name(expression)]
        select = re.match(r"^([\w$.]+)\s*\[(\d+)\]$", expression)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        part = re.match(r"^([\w$.]+)\s*\[(\d+):(\d+)\]$", expression)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.buses:
            high, low = self.buses[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]

    @staticmethod
    def split(text):
        parts, depth, current, index = [], 0, [], 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end + 1])
                index = end + 1
                continue
            if char in "({":
                depth += 1
            elif char in ")}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        if "".join(current).strip():
            parts.append("".join(current))
        return parts

    def parse(self, statement):
        if not statement:
            return
        declaration = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for item in self.split(declaration.group(5)):
                name = self.name(item)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    self.buses[name] = (high, low)
                    names = self.bits(name)
                else:
                    names = [name]
                if kind == "input":
                    self.inputs.extend(names)
                elif kind == "output":
                    self.outputs.extend(names)
            return
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(self.bits(left), self.bits(right)):
                self.assigns.append((target, source))
            return
        instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unparsed statement: {statement[:120]}")
        master, name, pins = instance.group(1), self.name(instance.group(2)), instance.group(3)
        connections = {}
        for pin in self.split(pins):
            found = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", pin, re.S)
            if not found:
                fail(f"unparsed connection {pin[:80]} of {name}")
            if found.group(2).strip():
                bits = self.bits(found.group(2))
                if len(bits) == 1:
                    connections[found.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{found.group(1)}[{index}]"] = bit
        self.cells[name] = (master, connections)


def normal(name):
    return name.replace("\\", "")


def vector(name):
    """Random patterns of one source, the same in both netlists: a quarter each uniform, sparse, dense
    and uniform again, so that wide decodes such as an APB address are seen both ways."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    quarter = WIDTH // 4
    value = generator.getrandbits(quarter)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    value |= (sparse << quarter) | (dense << (2 * quarter)) | (generator.getrandbits(quarter) << (3 * quarter))
    return value & MASK


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")


UNNAMED = re.compile(r"^_\d+_$")


def register_key(netlist, name):
    """A register's name, or for one that synthesis left unnamed, its rank among the unnamed ones, which
    the two netlists share since both come from one script on nearly the same RTL."""
    key = normal(name)
    if UNNAMED.match(key):
        return f"unnamed {netlist.unnamed.index(name)}"
    return key


def simulate(netlist):
    """Signature of every net, with registers, macro outputs and inputs as random sources."""
    driver = {}
    for name, (master, pins) in netlist.cells.items():
        if master in functions:
            for pin in functions[master]:
                if pin in pins:
                    driver[pins[pin]] = (name, pin)
    values = {"1'b0": 0, "1'b1": MASK}
    for port in netlist.inputs:
        values[port] = 0 if port in HELD_LOW else vector(f"port {port}")
    registers = {}
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            key = register_key(netlist, name)
            state = vector(f"register {key}")
            registers[key] = (name, master, pins)
            for pin, net in pins.items():
                if pin == "QN":
                    values[net] = MASK ^ state
                elif pin == "Q":
                    values[net] = state
        elif CLOCK_GATE.match(master):
            values[pins["GCLK"]] = vector(f"clock {normal(name)}")
        elif master.startswith("TIELO"):
            values[pins["L"]] = 0
        elif master.startswith("TIEHI"):
            values[pins["H"]] = MASK
        elif master not in functions:
            # A macro pin whose net nothing else drives is an output, and a source of its own.
            for pin, net in pins.items():
                if net not in driver and net not in values and not net.startswith("1'b"):
                    values[net] = vector(f"macro {normal(name)}/{pin}")
    aliases = dict(netlist.assigns)
    undriven = set()

    def value_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values and values[current] is not None:
                stack.pop()
                continue
            if current in aliases:
                source = aliases[current]
                if source in values and values[source] is not None:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current in driver:
                name, pin = driver[current]
                master, pins = netlist.cells[name]
                needed = [source for key, source in pins.items()
                          if key not in functions[master] and (source not in values or values[source] is None)]
                if needed:
                    stack.extend(needed)
                    continue
                inputs = {key: values[source] for key, source in pins.items() if key not in functions[master]}
                for output, code in functions[master].items():
                    if output in pins:
                        inputs_all = defaultdict(int, inputs)
                        values[pins[output]] = eval(code, {"MASK": MASK}, {"v": inputs_all})
                stack.pop()
                continue
            undriven.add(current)
            values[current] = 0
            stack.pop()
        return values[net]

    return values, value_of, registers, driver, undriven


new = Netlist(args.new)
base = Netlist(args.base)
for netlist in (new, base):
    netlist.unnamed = [name for name, (master, _) in netlist.cells.items()
                       if SEQUENTIAL.match(master) and UNNAMED.match(normal(name))]
if len(new.unnamed) != len(base.unnamed):
    fail(f"{len(new.unnamed)} unnamed registers in the new netlist against {len(base.unnamed)} in the base")
new_values, new_value, new_registers, new_driver, _ = simulate(new)
base_values, base_value, base_registers, base_driver, base_undriven = simulate(base)

# every base net by signature
for name, (master, pins) in base.cells.items():
    for net in pins.values():
        base_value(net)
for port in base.outputs:
    base_value(port)
by_signature = {}
for net, value in base_values.items():
    if value is None or net.startswith("1'b") or value in (0, MASK):
        continue
    by_signature.setdefault(value, net)


# endpoints: register next states, clock gate enables, macro inputs and outputs
def endpoints(netlist, registers):
    points = {}
    for key, (name, master, pins) in registers.items():
        if "D" in pins:
            points[f"register {key}"] = pins["D"]
    for name, (master, pins) in netlist.cells.items():
        if CLOCK_GATE.match(master):
            points[f"gate {normal(name)}"] = pins["ENA"]
        elif master not in functions and not SEQUENTIAL.match(master) and not master.startswith("TIE"):
            for pin, net in pins.items():
                points[f"macro {normal(name)}/{pin}"] = net
    for port in netlist.outputs:
        if not any(port.startswith(prefix) for prefix in args.inserted):
            points[f"port {port}"] = port
    return points


new_points = endpoints(new, new_registers)
base_points = endpoints(base, base_registers)
changed = []
for key, net in sorted(new_points.items()):
    value = new_value(net)
    if key.startswith("macro") and key not in base_points:
        continue
    if key not in base_points:
        if not key.startswith("register"):
            fail(f"{key} is new, and only registers may be new")
        changed.append((key, net, None))
    elif base_value(base_points[key]) != value:
        changed.append((key, net, base_points[key]))

for key, net, old in changed:
    print(f"[INFO ECO] changed: {key}" + ("" if old else " (new)"))

new_flops = {key.split(" ", 1)[1] for key, _, old in changed if key.startswith("register") and old is None}


def clock_gate(netlist, pins):
    """The clock gate that a register's clock pin hangs on, if any, with its pins."""
    for name, (master, gate_pins) in netlist.cells.items():
        if CLOCK_GATE.match(master) and gate_pins.get("GCLK") == pins.get("CLK"):
            return normal(name), gate_pins
    return None, None


def clock_source(netlist, pins):
    """The clock that a register's spare must have: the gate's own clock for a gated register, whose
    gate becomes a hold mux at D."""
    name, gate_pins = clock_gate(netlist, pins)
    return gate_pins["CLK"] if name else pins.get("CLK")


# A gated register on a spare of the free clock: D takes the new value while the gate's enable is high
# and the register's own value (QN inverted) otherwise.
function_text["ECO_HOLD"] = {"Y": "(E * D) + (!E * !QN)"}


# The patch: XOR at the D pin where one base net is the whole difference, else the new cone down to
# base nets and new registers.
report = []
logic_cells = {}
patch_inputs = {}
patch_outputs = {}
connections = []


def input_for(net):
    if net in patch_inputs:
        return patch_inputs[net]
    name = f"eco_in{len(patch_inputs)}"
    patch_inputs[net] = name
    return name


def cone(net, wires):
    """Collects the cells behind net that have no equal in the base, and returns the patch's name for net."""
    if net in wires:
        return wires[net]
    if net.startswith("1'b"):
        return net
    driving = new_driver.get(net)
    register = None
    for key, (name, master, pins) in new_registers.items():
        if net in (pins.get("QN"), pins.get("Q")):
            register = (key, "QN" if pins.get("QN") == net else "Q")
            break
    value = new_value(net)
    if register and register[0] in new_flops:
        name = input_for(f"flop {register[0]} {register[1]}")
        wires[net] = name
        return name
    if value in by_signature:
        name = input_for(f"base {by_signature[value]}")
        wires[net] = name
        return name
    if (MASK ^ value) in by_signature:
        name = input_for(f"base {by_signature[MASK ^ value]}")
        local = f"eco_w{len(wires)}"
        wires[net] = local
        logic_cells[f"eco_c{len(logic_cells)}"] = ("INVx1_ASAP7_75t_L", {"A": name, "Y": local})
        return local
    if driving is None:
        fail(f"net {net} of the new netlist has no equal in the base and no driver in the patch")
    cell, pin = driving
    master, pins = new.cells[cell]
    local = f"eco_w{len(wires)}"
    wires[net] = local
    mapped = {}
    for key, source in pins.items():
        mapped[key] = local if key == pin else (source if source.startswith("1'b") else cone(source, wires))
    logic_cells[f"eco_c{len(logic_cells)}"] = (master, mapped)
    return local


wires = {}
for key, net, old in changed:
    value = new_value(net)
    if old is not None and key.startswith("register"):
        difference = value ^ base_value(old)
        if difference in by_signature:
            report.append(f"{key}: next state = base D net {old} XOR base net {by_signature[difference]}")
            source = input_for(f"base {old}")
            other = input_for(f"base {by_signature[difference]}")
            output = f"eco_out{len(patch_outputs)}"
            patch_outputs[output] = (key, old)
            logic_cells[f"eco_c{len(logic_cells)}"] = ("XOR2x1_ASAP7_75t_L", {"A": source, "B": other, "Y": output})
            continue
        if (MASK ^ difference) in by_signature:
            report.append(f"{key}: next state = base D net {old} XNOR base net {by_signature[MASK ^ difference]}")
            source = input_for(f"base {old}")
            other = input_for(f"base {by_signature[MASK ^ difference]}")
            output = f"eco_out{len(patch_outputs)}"
            patch_outputs[output] = (key, old)
            logic_cells[f"eco_c{len(logic_cells)}"] = ("XNOR2x1_ASAP7_75t_L", {"A": source, "B": other, "Y": output})
            continue
    result = cone(net, wires)
    output = f"eco_out{len(patch_outputs)}"
    patch_outputs[output] = (key, old)
    gate = None
    if key.startswith("register") and old is None:
        register = new_registers[key.split(" ", 1)[1]]
        gate, gate_pins = clock_gate(new, register[2])
    if gate:
        enable = cone(gate_pins["ENA"], wires)
        state = input_for(f"flop {key.split(' ', 1)[1]} QN")
        logic_cells[f"eco_c{len(logic_cells)}"] = ("ECO_HOLD", {"E": enable, "D": result, "QN": state, "Y": output})
    else:
        logic_cells[f"eco_c{len(logic_cells)}"] = ("BUFx2_ASAP7_75t_L", {"A": result, "Y": output})
    if key.startswith("register") and old is None:
        where = f"behind gate {gate}, as a hold mux from its enable" if gate else "ungated"
        report.append(f"{key}: new register on {clock_source(new, register[2])} ({where}), next state from the new netlist's cone")
    else:
        report.append(f"{key}: from the new netlist's cone")

with open(args.logic, "w") as handle:
    handle.write("// generated by flow/eco_diff.py: the patch as a module of the new netlist's cells\n")
    ports = list(patch_inputs.values()) + list(patch_outputs)
    handle.write(f"module eco_patch ({', '.join(ports)});\n")
    for name in patch_inputs.values():
        handle.write(f"  input {name};\n")
    for name in patch_outputs:
        handle.write(f"  output {name};\n")
    local = sorted({net for _, pins in logic_cells.values() for net in pins.values()
                    if net.startswith("eco_w")})
    for name in local:
        handle.write(f"  wire {name};\n")
    # each cell as its Liberty function, so that the mapping needs no cell models
    for name, (master, pins) in logic_cells.items():
        for output, expression in function_text[master].items():
            if output in pins:
                handle.write(f"  assign {pins[output]} = {compile_function(expression, pins)};  // {name} {master}\n")
    handle.write("endmodule\n")

with open(args.report, "w") as handle:
    handle.write("# generated by flow/eco_diff.py\n")
    handle.write(f"patterns\t{WIDTH}\n")
    for key, net, old in changed:
        handle.write(f"changed\t{key}\t{old or '-'}\n")
    for key in sorted(new_flops):
        register = new_registers[key]
        handle.write(f"flop\t{key}\t{clock_source(new, register[2])}\t{register[1]}\n")
    for net, name in patch_inputs.items():
        handle.write(f"input\t{name}\t{net}\n")
    for name, (key, old) in patch_outputs.items():
        handle.write(f"output\t{name}\t{key}\t{old or '-'}\n")
    for line in report:
        handle.write(f"note\t{line}\n")

print(f"[INFO ECO] {len(changed)} changed endpoints, {len(new_flops)} new registers, "
      f"{len(logic_cells)} cells before mapping, {len(patch_inputs)} patch inputs")
for line in report:
    print(f"[INFO ECO] {line}")
if base_undriven:
    print(f"[INFO ECO] {len(base_undriven)} undriven base nets read as 0, for example {sorted(base_undriven)[:3]}")
