# ============================================================================
# netlist.py : Liberty and gate-level netlist readers
# ============================================================================

import gzip
import re

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP_RE = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTR_RE  = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name      = name
        self.pins      = {}
        self.functions = {}
        self.flags     = {}
        self.ff        = None
        self.latch     = None
        self.gating    = None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files, only those in wanted when it is given."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            stack = []
            cell  = None
            pin   = None
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    group = GROUP_RE.match(line)
                    kind = group.group(1) if group else ""
                    name = group.group(2).replace('"', "").strip() if group else ""
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name) if wanted is None or name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            pin = name
                        elif kind in ("ff", "latch"):
                            state, inverse = [part.strip() for part in name.split(",")]
                            setattr(cell, kind, {"state": state, "inverse": inverse})
                for _ in range(closed):
                    if stack and stack.pop() == "pin":
                        pin = None
                if opened or closed:
                    continue
                if cell is None:
                    continue
                attribute = ATTR_RE.match(line)
                if not attribute:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.gating = value
                elif depth == 3 and pin is not None and stack[-1] == "pin":
                    if key == "direction":
                        cell.pins[pin] = value
                    elif key in ("function", "state_function"):
                        cell.functions[pin] = value
                    elif key.startswith("clock_gate_") and value == "true":
                        cell.flags[key] = pin
                elif depth == 3 and stack[-1] == "ff" and cell.ff is not None:
                    cell.ff[key] = value
                elif depth == 3 and stack[-1] == "latch" and cell.latch is not None:
                    cell.latch[key] = value
    return cells


def verilog_expression(text):
    """A Liberty Boolean function as a Verilog expression."""
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\s+", " ", text)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN_RE = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire")


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.order     = []
        self.widths    = {}
        self.instances = []
        self.assigns   = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    for match in TOKEN_RE.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def read_netlist(path):
    """Modules of a flat structural netlist: ports, widths, instances, assigns."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < len(stream) else (None, None)

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def expect(value):
        kind, found = take()
        if found != value:
            raise ValueError(f"{path}: expected '{value}', found '{found}'")

    def reference(module):
        kind, value = take()
        if value == "{":
            bits = []
            while True:
                bits.extend(reference(module))
                kind, value = take()
                if value == "}":
                    return bits
        if kind == "number":
            width, digits = value.split("'")
            radix = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if radix == "b":
                return [f"1'b{digit}" for digit in digits.rjust(int(width), "0")]
            number = int(digits, 16 if radix == "h" else 10)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = value
        if peek()[1] == "[":
            take()
            high = int(take()[1])
            if peek()[1] == ":":
                take()
                low = int(take()[1])
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(stream):
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        if peek()[1] == "(":
            take()
            while take()[1] != ";":
                pass
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in DECLARATIONS:
                width = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    if width is not None:
                        module.widths[name] = width
                    if value != "wire":
                        module.ports[name] = value
                        module.order.append(name)
                    separator = take()[1]
                    if separator == ";":
                        break
            elif value == "assign":
                left = reference(module)
                expect("=")
                right = reference(module)
                expect(";")
                module.assigns.extend(zip(left, right))
            else:
                cell = value
                if peek()[1] == "#":
                    raise ValueError(f"{path}: parameters on instance of {cell}")
                name = take()[1]
                expect("(")
                pins = {}
                while peek()[1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    pins[pin] = [] if peek()[1] == ")" else reference(module)
                    expect(")")
                    if peek()[1] == ",":
                        take()
                take()
                expect(";")
                module.instances.append((cell, name, pins))
    return modules


def cells_used(modules):
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules:
                used.add(cell)
    return used
