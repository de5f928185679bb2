"""Structural Verilog as OpenROAD and Yosys write it: modules, ports, instances, assigns."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "tri", "supply0",
            "supply1"}


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unexpected text near: {text[position:position + 60]!r}")
        position = match.end()
        yield match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.width.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0
        self.modules = {}

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.items[self.index]
        if expected is not None and item != expected:
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.index}")
        self.index += 1
        return item

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def parse(self):
        while self.peek() is not None:
            if self.take() == "module":
                self.module()
        return self.modules

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        self.modules[module.name] = module
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(item)
            self.take(")")
        self.take(";")

        while True:
            item = self.take()
            if item == "endmodule":
                return
            if item in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                bits = (None, None)
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    bits = self.range()
                while True:
                    name = self.take()
                    if item in ("input", "output", "inout"):
                        module.direction[name] = item
                        module.width[name] = bits
                    elif bits[0] is not None:
                        module.width.setdefault(name, bits)
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif item in ("always", "initial", "specify", "function", "task", "parameter", "localparam"):
                raise ValueError(f"module {module.name} is not structural ({item})")
            else:
                self.instance(module, item)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                item = self.take()
                depth += {"(": 1, ")": -1}.get(item, 0)
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            value = [] if self.peek() == ")" else self.expression()
            self.take(")")
            instance.pins[pin] = value
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self):
        """A list of bit names, most significant first."""
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if item[0].isdigit():
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return [item]


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{b}" for b in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = list(format(int(digits), f"0{int(size)}b"))
    else:
        bits = []
        for digit in digits:
            if digit.lower() in "xz?":
                bits += [digit.lower()] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    bits = bits[-int(size):]
    bits = ["0"] * (int(size) - len(bits)) + bits
    return [f"1'b{b}" for b in bits]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).parse())
    return modules


def expand(module, bits):
    """Bit names of a whole-bus reference expand to its bits."""
    result = []
    for bit in bits:
        if bit in module.width and module.width[bit][0] is not None and "[" not in bit:
            result += module.port_bits(bit)
        else:
            result.append(bit)
    return result


def pin_directions(paths):
    """Pin directions of every module in behavioural files, by their declarations."""
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b([^;,)]*?)([A-Za-z_][A-Za-z0-9_]*)\s*(?=[;,)])")
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = directions.setdefault(match.group(1), {})
            for found in declaration.finditer(match.group(2)):
                pins[found.group(3)] = found.group(1)
    return directions
