import re

TOKEN = re.compile(
    r"(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|([0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)"
    r"|(\S)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._sinks = None

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, i) for i in range(high, low + step, step)]

    # pins and nets driven by each net bit
    def sinks(self, library):
        if self._sinks is not None:
            return self._sinks
        sinks = {}
        for inst in self.instances.values():
            child = library.get(inst.master)
            for pin, bits in inst.pins.items():
                if child is not None and child.direction.get(pin) == "output":
                    continue
                for index, bit in enumerate(bits):
                    sinks.setdefault(bit, []).append(("pin", inst, pin, index))
        for target, source in self.assigns:
            for left, right in zip(target, source):
                sinks.setdefault(right, []).append(("net", left))
        self._sinks = sinks
        return sinks


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}

    def pin_bit(self, pin, index=0):
        bits = self.pins.get(pin)
        if not bits:
            return None
        return bits[index]


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, char = match.groups()
        if escaped:
            yield ("id", escaped[1:])
        elif name:
            yield ("id", name)
        elif number:
            yield ("num", number)
        else:
            yield ("op", char)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [("const", str((value >> i) & 1)) for i in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 0:
        value = int(digits)
        bits = [str((value >> i) & 1) for i in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * base)
            else:
                bits.extend(format(int(digit, 16), "0%db" % base))
        bits = bits[-width:] if len(bits) >= width else [bits[0] if bits[0] in "xz" else "0"] * (width - len(bits)) + bits
    return [("const", b) for b in bits]


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("%s: unexpected end of file" % self.source)
        if expected is not None and value != expected:
            raise NetlistError("%s: expected '%s', found '%s'" % (self.source, expected, value))
        self.position += 1
        return value

    def skip_to(self, char):
        while self.take() != char:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                bits = bits + self.expression(module)
            self.take("}")
            return bits
        if kind == "num":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, i) for i in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.bits(name)

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = None
                while self.peek()[1] in ("wire", "reg", "signed"):
                    self.take()
                if self.peek()[1] == "[":
                    span = self.range()
                while True:
                    name = self.take()
                    if value in ("input", "output", "inout"):
                        module.direction[name] = value
                    if span is not None:
                        module.ranges[name] = span
                    if self.peek()[1] == "[":
                        self.range()
                    if self.take() == ";":
                        break
            elif value == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    source = source[-len(target):] if len(source) > len(target) else [("const", "0")] * (len(target) - len(source)) + source
                module.assigns.append((target, source))
            elif value in ("always", "initial", "function", "task", "specify", "primitive", "parameter", "localparam", "genvar"):
                raise NetlistError("%s: module %s is not a structural netlist ('%s')" % (self.source, module.name, value))
            else:
                master = value
                if self.peek()[1] == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        char = self.take()
                        depth += {"(": 1, ")": -1}.get(char, 0)
                name = self.take()
                inst = Instance(master, name)
                self.take("(")
                while self.peek()[1] != ")":
                    if self.take() != ".":
                        raise NetlistError("%s: %s %s: only named connections are read" % (self.source, master, name))
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    inst.pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[name] = inst


# a later file's module replaces an earlier one of the same name
def read(paths, library=None):
    library = {} if library is None else library
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read(), path)
        while parser.peek()[0] is not None:
            if parser.take() == "module":
                module = parser.module()
                library[module.name] = module
    return library


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+\\?([A-Za-z0-9_$]+)", handle.read(), re.M))
    return names


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def leaves(library, top):
    stack = [((), library[top])]
    while stack:
        path, module = stack.pop()
        for inst in module.instances.values():
            child = library.get(inst.master)
            if child is not None:
                stack.append((path + (inst.name,), child))
            else:
                yield path, inst
