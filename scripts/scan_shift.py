# ----------------------------------------------------------------------------
# scan_shift.py  Scan chain lengths traced through a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*", re.S)
SIZED = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")
DECLARATION = {"input", "output", "inout", "wire"}

# Cells that pass the scan data on unchanged, and those that invert it
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
FLOP = re.compile(r"^sg13g2_s?df\w*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


# ============================================================================
# Netlist reading
# ============================================================================

def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word in ("endmodule", "endprimitive", "specify", "endspecify", "table", "endtable"):
            yield statement
            yield [word]
            statement = []
        else:
            statement.append(word)


def name_of(word):
    return word[1:] if word.startswith("\\") else word


def skip_group(words, index, opening, closing):
    depth = 0
    while index < len(words):
        if words[index] == opening:
            depth += 1
        elif words[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"unbalanced '{opening}'")


def constant_bits(word):
    match = SIZED.fullmatch(word)
    if match is None:
        return [f"'{int(word) & 1}"]
    size, base, digits = match.groups()
    digits = digits.replace("_", "")
    bits = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if bits is None:
        value = bin(int(digits))[2:]
    else:
        value = "".join(digit * bits if digit in "xXzZ?" else bin(int(digit, 16))[2:].zfill(bits) for digit in digits)
    if size:
        value = value[-int(size):].zfill(int(size))
    return [f"'{bit.lower()}" for bit in value]


def read_modules(paths, ports_only=False):
    modules = {}
    for path in paths:
        with open(path) as source:
            words = tokens(source.read())
        module = None
        skipping = False
        for statement in statements(words):
            if not statement:
                continue
            head = statement[0]
            if head in ("specify", "table"):
                skipping = True
            elif head in ("endspecify", "endtable"):
                skipping = False
            elif head == "module":
                module = Module(name_of(statement[1]))
                modules[module.name] = module
                if "(" in statement:
                    header(module, statement[statement.index("(") + 1:-1])
            elif head == "endmodule":
                module = None
            elif module is None or skipping:
                continue
            elif head in DECLARATION:
                declare(module, statement)
            elif ports_only:
                continue
            elif head == "assign":
                equal = statement.index("=")
                module.assigns.append((statement[1:equal], statement[equal + 1:]))
            elif re.match(r"[A-Za-z_\\]", head):
                module.instances.append(read_instance(statement))
    return modules


# Port list of a module header, with or without declarations in it
def header(module, words):
    direction = None
    width = None
    groups = [[]]
    for word in words:
        if word == ",":
            groups.append([])
        else:
            groups[-1].append(word)
    for group in groups:
        if group and group[0] in ("input", "output", "inout"):
            direction = group[0]
            width = None
            group = group[1:]
        group = [word for word in group if word not in ("wire", "reg", "logic", "signed")]
        if group[:1] == ["["]:
            width = (int(group[1]), int(group[3]))
            group = group[5:]
        if not group:
            continue
        name = name_of(group[-1])
        module.ports.append(name)
        if direction is not None:
            module.direction[name] = direction
        if width is not None:
            module.width[name] = width


def declare(module, statement):
    index = 1
    width = None
    while index < len(statement):
        word = statement[index]
        if word == "=":
            break
        if word in ("wire", "reg", "logic", "signed"):
            index += 1
        elif word == "[":
            close = statement.index("]", index)
            msb, lsb = int(statement[index + 1]), int(statement[index + 3])
            width = (msb, lsb)
            index = close + 1
        elif word == ",":
            index += 1
        else:
            name = name_of(word)
            if width is not None:
                module.width[name] = width
            if statement[0] in ("input", "output", "inout"):
                module.direction[name] = statement[0]
            index += 1


def read_instance(statement):
    cell = name_of(statement[0])
    index = 1
    if statement[index] == "#":
        index = skip_group(statement, index + 1, "(", ")")
    name = name_of(statement[index])
    index += 1
    connections = {}
    if statement[index] != "(":
        raise ValueError(f"instance {name} of {cell}: no connection list")
    end = skip_group(statement, index, "(", ")") - 1
    index += 1
    while index < end:
        if statement[index] == ".":
            pin = name_of(statement[index + 1])
            close = skip_group(statement, index + 2, "(", ")")
            connections[pin] = statement[index + 3:close - 1]
            index = close
        else:
            index += 1
    return (cell, name, connections)


def expression_bits(module, words):
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
        elif word[0].isdigit() or word[0] == "'":
            if index + 1 < len(words) and words[index + 1] == "{":
                raise ValueError(f"replication in {module.name} is not read")
            bits.extend(constant_bits(word))
            index += 1
        else:
            name = name_of(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                close = words.index("]", index)
                select = words[index + 2:close]
                if ":" in select:
                    msb, lsb = int(select[0]), int(select[2])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    bits.append(f"{name}[{select[0]}]")
                index = close + 1
            elif name in module.width:
                msb, lsb = module.width[name]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 1
            else:
                bits.append(name)
                index += 1
    return bits


def port_bits(module, port):
    if port in module.width:
        msb, lsb = module.width[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


# ============================================================================
# Connectivity
# ============================================================================

class ChainError(Exception):
    pass


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.drivers = {}
        self.pins = {}
        self.traces = {}

    def outputs_of(self, cell):
        for source in (self.modules, self.library):
            if cell in source:
                return {port for port, direction in source[cell].direction.items() if direction == "output"}
        raise ValueError(f"no model of cell {cell}")

    def connectivity(self, name):
        if name in self.drivers:
            return self.drivers[name], self.pins[name]
        module = self.modules[name]
        drivers = {}
        pins = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in port_bits(module, port):
                    drivers[bit] = ("port", bit)
        for lhs, rhs in module.assigns:
            for target, source in zip(expression_bits(module, lhs), expression_bits(module, rhs)):
                drivers[target] = ("assign", source)
        for cell, instance, connections in module.instances:
            outputs = self.outputs_of(cell)
            definition = self.modules.get(cell) or self.library.get(cell)
            bits = {}
            for pin, words in connections.items():
                nets = expression_bits(module, words)
                pin_names = port_bits(definition, pin) if definition else [pin]
                for pin_bit, net in zip(pin_names, nets):
                    bits[pin_bit] = net
                    if pin in outputs and not net.startswith("'"):
                        drivers[net] = ("cell", cell, instance, pin_bit)
            pins[instance] = bits
        self.drivers[name] = drivers
        self.pins[name] = pins
        return drivers, pins

    # From an output port bit of a module back to the input port bit where
    # its chain starts: the flops on the way, output end first.
    def trace(self, name, output_bit):
        key = (name, output_bit)
        if key in self.traces:
            return self.traces[key]
        drivers, pins = self.connectivity(name)
        flops = []
        inversions = 0
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{name}: loop at net {net}")
            seen.add(net)
            if net.startswith("'"):
                raise ChainError(f"{name}: tied to constant {net[1:]} after {len(flops)} flops")
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"{name}: net {net} has no driver, after {len(flops)} flops")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, instance, pin = driver
            connections = pins[instance]
            if cell in self.modules:
                inner_flops, inner_inversions, start = self.trace(cell, pin)
                flops.extend(f"{instance}/{flop}" for flop in inner_flops)
                inversions += inner_inversions
                net = connections.get(start, "")
            elif "SCD" in connections and pin == "Q":
                flops.append(instance)
                net = connections["SCD"]
            elif BUFFER.match(cell) and pin == "X":
                net = connections["A"]
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = connections["A"]
            else:
                raise ChainError(f"{name}: reaches pin {pin} of {instance} ({cell}) after {len(flops)} flops")
        result = (flops, inversions, net)
        self.traces[key] = result
        return result

    def all_flops(self, name, prefix=""):
        found = []
        for cell, instance, _ in self.modules[name].instances:
            if cell in self.modules:
                found.extend(self.all_flops(cell, f"{prefix}{instance}/"))
            elif FLOP.match(cell):
                found.append(f"{prefix}{instance}")
        return found


# ============================================================================
# Chains of the top module
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    design = Design(read_modules(arguments.netlists), read_modules(arguments.library, ports_only=True))
    if arguments.top not in design.modules:
        sys.exit(f"scan_shift.py: module {arguments.top} is not in {' '.join(arguments.netlists)}")

    errors = []
    chained = {}
    lengths = {}
    print(f"{'chain':>5}  {'flops':>6}  start")
    for chain in range(arguments.chains):
        try:
            flops, inversions, start = design.trace(arguments.top, f"scan_out[{chain}]")
        except ChainError as error:
            errors.append(f"chain {chain} is broken: {error}")
            continue
        print(f"{chain:>5}  {len(flops):>6}  {start}")
        lengths[chain] = len(flops)
        if start != f"scan_in[{chain}]":
            errors.append(f"chain {chain} starts at {start}, not at scan_in[{chain}]")
        if inversions % 2:
            errors.append(f"chain {chain} inverts its data ({inversions} inverters)")
        if len(flops) > arguments.max_length:
            errors.append(f"chain {chain} holds {len(flops)} flops, over {arguments.max_length}")
        for flop in flops:
            if flop in chained:
                errors.append(f"{flop} is on chains {chained[flop]} and {chain}")
            chained[flop] = chain

    # Every flop must sit on a chain
    flops = design.all_flops(arguments.top)
    missing = [flop for flop in flops if flop not in chained]
    print(f"flops {len(flops)}, on chains {len(chained)}")
    for flop in missing[:10]:
        errors.append(f"{flop} is on no chain")
    if len(missing) > 10:
        errors.append(f"{len(missing) - 10} more flops are on no chain")

    with open(arguments.plusargs, "w") as output:
        for chain, length in lengths.items():
            output.write(f"+chain{chain}_length={length}\n")

    for error in errors:
        print(f"scan_shift.py: {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
