# ============================================================================
# verilog_netlist.py : structural Verilog and LEF readers for own checks
# ============================================================================

import glob
import os
import re

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(
    r"\\\S+"
    r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S"
)
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|^[ \t]*`[^\n]*", re.S | re.M)

DECLARATIONS = {"wire", "reg", "tri", "wand", "wor", "logic", "supply0", "supply1", "tri0", "tri1"}
DIRECTIONS = {"input", "output", "inout"}
SKIPPED = {"parameter", "localparam", "defparam", "specparam", "genvar"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins", "positional")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.positional = []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return {port: self.bits(port) for port in self.ports}


# ---------------------------------------------------------------- tokens
class Tokens:
    def __init__(self, text, path):
        self.items = TOKEN.findall(COMMENTS.sub(" ", text))
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.items[self.index]
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            raise self.error(f"expected '{wanted}', found '{token}'")
        return token

    def error(self, message):
        context = " ".join(self.items[max(0, self.index - 6):self.index + 4])
        return NetlistError(f"{self.path}: {message} near: {context}")

    def skip_to(self, wanted):
        while self.take() != wanted:
            pass

    def skip_balanced(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1


def identifier(token):
    if token is None:
        return None
    if token.startswith("\\"):
        return token[1:]
    if re.match(r"[A-Za-z_]", token):
        return token
    return None


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", token)
    if match:
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if any(digit in "xz?" for digit in digits):
            return ["'x"] * width
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    else:
        width = 32
        value = int(token)
    return ["'1" if (value >> bit) & 1 else "'0" for bit in range(width - 1, -1, -1)]


# ---------------------------------------------------------------- parser
def parse_range(tokens):
    tokens.expect("[")
    msb = tokens.take()
    tokens.expect(":")
    lsb = tokens.take()
    tokens.expect("]")
    if not (msb.isdigit() and lsb.isdigit()):
        raise tokens.error("range with an expression")
    return int(msb), int(lsb)


def parse_expression(tokens, module):
    token = tokens.peek()
    if token == "{":
        tokens.take()
        if tokens.peek(1) == "{" and tokens.peek().isdigit():
            count = int(tokens.take())
            tokens.expect("{")
            inner = parse_expression(tokens, module)
            while tokens.peek() == ",":
                tokens.take()
                inner += parse_expression(tokens, module)
            tokens.expect("}")
            tokens.expect("}")
            return inner * count
        bits = parse_expression(tokens, module)
        while tokens.peek() == ",":
            tokens.take()
            bits += parse_expression(tokens, module)
        tokens.expect("}")
        return bits
    name = identifier(token)
    if name is not None:
        tokens.take()
        if tokens.peek() != "[":
            return module.bits(name)
        tokens.take()
        first = tokens.take()
        if tokens.peek() == ":":
            tokens.take()
            second = tokens.take()
            tokens.expect("]")
            msb, lsb = int(first), int(second)
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        tokens.expect("]")
        if not first.isdigit():
            raise tokens.error("bit select with an expression")
        return [f"{name}[{first}]"]
    if token is not None and (token[0].isdigit() or token[0] == "'"):
        tokens.take()
        return constant_bits(token)
    raise tokens.error(f"cannot read expression at '{token}'")


def parse_declaration(tokens, module, kind):
    for word in ("wire", "reg", "logic", "signed"):
        if tokens.peek() == word:
            tokens.take()
    bounds = parse_range(tokens) if tokens.peek() == "[" else None
    names = []
    while True:
        name = identifier(tokens.take())
        if name is None:
            raise tokens.error(f"bad name in {kind} declaration")
        names.append(name)
        if bounds is not None:
            module.ranges[name] = bounds
        if kind in DIRECTIONS:
            module.directions[name] = kind
        if tokens.peek() == "=":
            tokens.take()
            module.assigns.append((module.bits(name), parse_expression(tokens, module)))
        separator = tokens.take()
        if separator == ";":
            return names
        if separator != ",":
            raise tokens.error(f"unexpected '{separator}' in {kind} declaration")


def parse_header(tokens, module):
    if tokens.peek() == "#":
        tokens.take()
        tokens.skip_balanced()
    if tokens.peek() == ";":
        tokens.take()
        return
    tokens.expect("(")
    direction = None
    bounds = None
    while tokens.peek() != ")":
        token = tokens.take()
        if token in DIRECTIONS:
            direction = token
            bounds = None
            continue
        if token in ("wire", "reg", "logic", "signed"):
            continue
        if token == "[":
            tokens.index -= 1
            bounds = parse_range(tokens)
            continue
        if token == ",":
            continue
        name = identifier(token)
        if name is None:
            raise tokens.error("bad port list")
        module.ports.append(name)
        if direction is not None:
            module.directions[name] = direction
            if bounds is not None:
                module.ranges[name] = bounds
    tokens.expect(")")
    tokens.expect(";")


def parse_instances(tokens, module, master):
    if tokens.peek() == "#":
        tokens.take()
        tokens.skip_balanced()
    while True:
        name = identifier(tokens.take())
        if name is None:
            raise tokens.error(f"bad instance name of {master}")
        if tokens.peek() == "[":
            raise tokens.error("instance arrays are not read")
        instance = Instance(master, name)
        tokens.expect("(")
        while tokens.peek() != ")":
            if tokens.peek() == ".":
                tokens.take()
                pin = identifier(tokens.take())
                if pin is None:
                    raise tokens.error("bad pin name")
                tokens.expect("(")
                instance.pins[pin] = [] if tokens.peek() == ")" else parse_expression(tokens, module)
                tokens.expect(")")
            else:
                instance.positional.append(parse_expression(tokens, module))
            if tokens.peek() == ",":
                tokens.take()
        tokens.expect(")")
        module.instances.append(instance)
        separator = tokens.take()
        if separator == ";":
            return
        if separator != ",":
            raise tokens.error(f"unexpected '{separator}' after instance {name}")


def parse_module(tokens):
    name = identifier(tokens.take())
    if name is None:
        raise tokens.error("bad module name")
    module = Module(name)
    parse_header(tokens, module)
    while True:
        token = tokens.take()
        if token == "endmodule":
            return module
        if token in DIRECTIONS:
            parse_declaration(tokens, module, token)
        elif token in DECLARATIONS:
            parse_declaration(tokens, module, token)
        elif token == "assign":
            while True:
                left = parse_expression(tokens, module)
                tokens.expect("=")
                right = parse_expression(tokens, module)
                module.assigns.append((left, right))
                separator = tokens.take()
                if separator == ";":
                    break
                if separator != ",":
                    raise tokens.error("bad assign")
        elif token in SKIPPED:
            tokens.skip_to(";")
        elif identifier(token) is not None:
            parse_instances(tokens, module, identifier(token))
        else:
            raise tokens.error(f"unexpected '{token}'")


def read_verilog(paths, modules=None):
    modules = {} if modules is None else modules
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"{path}: no such netlist")
        with open(path, errors="replace") as handle:
            tokens = Tokens(handle.read(), path)
        found = 0
        while tokens.peek() is not None:
            token = tokens.take()
            if token in ("module", "macromodule"):
                module = parse_module(tokens)
                modules[module.name] = module
                found += 1
            elif token == "primitive":
                tokens.skip_to("endprimitive")
            else:
                raise tokens.error(f"unexpected '{token}' outside a module")
        if not found:
            raise NetlistError(f"{path}: no module")
    return modules


# ---------------------------------------------------------------- LEF
class Master:
    __slots__ = ("name", "kind", "pins", "uses")

    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}
        self.uses = {}


def platform_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    return sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"{path}: no such LEF")
        master = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not master.kind:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master.uses[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def pin_bits(master, pin):
    # A bus pin of a macro appears in LEF as NAME[i], one entry a bit.
    if pin in master.pins:
        return [pin]
    pattern = re.compile(re.escape(pin) + r"\[(\d+)\]$")
    indexed = []
    for name in master.pins:
        match = pattern.match(name)
        if match:
            indexed.append((int(match.group(1)), name))
    return [name for _, name in sorted(indexed, reverse=True)]


# ---------------------------------------------------------------- flattening
class Flat:
    """Leaf cells of a hierarchy, with nets joined across ports and assigns."""

    def __init__(self):
        self.parent = {}
        self.cells = []
        self.ports = {}

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants stay the root, so that a tied net is seen as such.
        if second.startswith("'"):
            first, second = second, first
        self.parent[second] = first


def flatten(modules, top, masters):
    if top not in modules:
        raise NetlistError(f"no module {top} among {', '.join(sorted(modules))}")
    flat = Flat()
    for port, bits in modules[top].port_bits().items():
        flat.ports[port] = (modules[top].directions.get(port, "input"), bits)

    def walk(module, prefix, depth):
        if depth > 32:
            raise NetlistError(f"hierarchy too deep at {prefix}")
        for left, right in module.assigns:
            if len(left) != len(right):
                right = (["'0"] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                flat.join(prefix + target, source if source.startswith("'") else prefix + source)
        for instance in module.instances:
            path = prefix + instance.name
            child = modules.get(instance.master)
            if child is not None:
                connections = dict(instance.pins)
                for position, bits in enumerate(instance.positional):
                    connections[child.ports[position]] = bits
                for port, bits in connections.items():
                    inner = child.bits(port)
                    if len(bits) != len(inner):
                        raise NetlistError(f"{path}.{port}: {len(bits)} bits on a port of {len(inner)}")
                    for outer, bit in zip(bits, inner):
                        flat.join(path + "/" + bit, outer if outer.startswith("'") else prefix + outer)
                walk(child, path + "/", depth + 1)
                continue
            master = masters.get(instance.master)
            if master is None:
                raise NetlistError(f"{path}: master {instance.master} is neither a module nor in the LEF")
            if instance.positional:
                raise NetlistError(f"{path}: positional pins on {instance.master}")
            pins = {}
            for pin, bits in instance.pins.items():
                names = pin_bits(master, pin)
                if not names:
                    raise NetlistError(f"{path}: {instance.master} has no pin {pin}")
                if len(names) != len(bits):
                    raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a pin of {len(names)}")
                for name, bit in zip(names, bits):
                    pins[name] = bit if bit.startswith("'") else prefix + bit
            flat.cells.append((path, instance.master, pins))

    walk(modules[top], "", 0)
    return flat
