# -----------------------------------------------------------------------------
# netlist.py  Structural Verilog and Liberty functions, read bit by bit
# -----------------------------------------------------------------------------

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            found.append(match.group())
    return found


def constant_bits(literal):
    if "'" not in literal:
        return [f"1'b{bit}" for bit in format(int(literal), "032b")]
    width, value = literal.split("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 16), f"0{step}b") if digit not in "xz" else digit * step
                       for digit in digits)
    bits = bits[-int(width):].rjust(int(width), "0")
    return [f"1'b{bit}" for bit in bits]


# -----------------------------------------------------------------------------
# Modules
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits(port)


class Reader:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"expected {expected!r}, found {item!r}")
        self.position += 1
        return item

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item[0].isdigit():
            return constant_bits(item)
        name = item.rstrip() if item.startswith("\\") else item
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read_netlist(path, modules=None):
    modules = {} if modules is None else modules
    reader = Reader(tokens(open(path).read()))
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            item = reader.take()
            if item != ",":
                module.ports.append(item)
        reader.take(")")
        reader.take(";")
        statements = []
        while reader.peek() != "endmodule":
            keyword = reader.peek()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                reader.take()
                span = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if span:
                        module.ranges[name] = span
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                reader.take()
                statements.append(("assign", reader.position))
                reader.skip_statement()
            else:
                statements.append(("instance", reader.position))
                reader.skip_statement()

        # Declarations come first in netlists, but bus widths are needed
        # before connections are read, so statements are read afterwards.
        end = reader.position
        for kind, position in statements:
            reader.position = position
            if kind == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.aliases += list(zip(left, right))
                continue
            master = reader.take()
            if reader.peek() == "#":
                raise NetlistError(f"{module.name}: parameters on instance of {master}")
            name = reader.take().rstrip()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take()
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = [] if reader.peek() == ")" else reader.expression(module)
                reader.take(")")
            module.instances.append((name, master, pins))
        reader.position = end
        reader.take("endmodule")
        modules[module.name] = module
    return modules


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.clocks = []
        self.functions = {}
        self.state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            if line.lstrip()[:1] not in ("c", "p", "d", "f", "l", "n"):
                continue
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin and match.group(1) == "input" and pin not in cell.inputs:
                cell.inputs.append(pin)
                continue
            match = re.match(r"\s*clock\s*:\s*true", line)
            if match and pin and pin not in cell.clocks:
                cell.clocks.append(pin)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cell.functions[pin] = match.group(1)
                continue
            match = re.match(r'\s*(?:ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line)
            if match:
                cell.state = [match.group(1), match.group(2), None]
                pin = None
                continue
            match = re.match(r'\s*(?:next_state|data_in)\s*:\s*"([^"]*)"', line)
            if match and cell.state:
                cell.state[2] = match.group(1)
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("+", " or ").replace("|", " or ")
    expression = expression.replace("*", " and ").replace("&", " and ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    missing = names - set(values)
    if missing:
        raise NetlistError(f"function {function!r} reads {', '.join(sorted(missing))}")
    return bool(eval(expression, {"__builtins__": {}}, {name: bool(values[name]) for name in names}))
