#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : change of function mapped onto spare cells
# ============================================================================
import argparse
import gzip
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# Patterns per signature
WIDTH = 65536


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[!*+^()'&|]|[01])")


def function_to_python(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: unparsed function {text}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand():
        token = peek()
        if token is None:
            raise InputError(f"{where}: function {text} ends early")
        if token == "!":
            take()
            result = f"(MASK ^ {operand()})"
        elif token == "(":
            take()
            result = disjunction()
            if take() != ")":
                raise InputError(f"{where}: unbalanced function {text}")
        elif token == "0":
            take()
            result = "0"
        elif token == "1":
            take()
            result = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            take()
            result = f"v[{token!r}]"
        else:
            raise InputError(f"{where}: unexpected {token} in function {text}")
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def exclusive():
        result = operand()
        while peek() == "^":
            take()
            result = f"({result} ^ {operand()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if index != len(tokens):
        raise InputError(f"{where}: unparsed function {text}")
    return expression


LIBERTY_LINE = re.compile(
    r"^\s*(cell|pin)\s*\(\s*\"?([\w]+)\"?\s*\)|^\s*(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;"
    r"|^\s*(ff|latch|clock_gating_integrated_cell|statetable)\b")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            stream = opener(path, "rt")
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}") from None
        cell = pin = None
        with stream:
            for line in stream:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                if match.group(1) == "cell":
                    cell = {"pins": {}, "sequential": None}
                    cells[match.group(2)] = cell
                    pin = None
                elif match.group(1) == "pin" and cell is not None:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][match.group(2)] = pin
                elif match.group(3) and pin is not None:
                    key, value = match.group(3), match.group(4).strip()
                    if key == "clock":
                        pin["clock"] = value == "true"
                    else:
                        pin[key] = value
                elif match.group(5) and cell is not None:
                    kind = match.group(5)
                    if kind == "clock_gating_integrated_cell":
                        cell["sequential"] = "icg"
                    elif cell["sequential"] is None:
                        cell["sequential"] = kind
    for name, cell in cells.items():
        cell["eval"] = {}
        if cell["sequential"]:
            continue
        for pin_name, pin in cell["pins"].items():
            if pin["direction"] == "output" and pin["function"]:
                text = function_to_python(pin["function"], f"{name}/{pin_name}")
                cell["eval"][pin_name] = eval(f"lambda v, MASK: {text}")
    return cells


# ----------------------------------------------------------------------------
# LEF: macro pins and cell sizes
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}") from None
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = {"direction": direction.group(1).lower() if direction else None,
                                      "use": use.group(1).upper() if use else "SIGNAL"}
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                            "pins": pins}
    return macros


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S)", re.S)


def odb_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}") from None
        self.tokens = [t for t in VERILOG_TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
        self.index = 0
        self.parse()
        del self.tokens

    def fail(self, message):
        raise InputError(f"{self.path}: {message} near token {self.index}")

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("ends early")
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token != expected:
            self.fail(f"expected {expected}, found {token}")
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression()
                if self.take() == "}":
                    return result
        if token == ")":
            return []
        token = self.take()
        constant = re.match(r"(\d+)'[bB]([01_]+)$", token)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"<{digit}>" for digit in digits]
        if re.match(r"\d+'", token):
            self.fail(f"unparsed constant {token}")
        name = odb_name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            return self.bits(name, self.vectors[name])
        return [name]

    def parse(self):
        self.take("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                bounds = self.range()
                while True:
                    name = odb_name(self.take())
                    if bounds is not None:
                        self.vectors[name] = bounds
                    if token != "wire":
                        self.ports[name] = (token, bounds)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                self.aliases += list(zip(left, right))
            else:
                master = token
                name = odb_name(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[name] = (master, pins)

    def port_bits(self, direction):
        result = []
        for name, (kind, bounds) in self.ports.items():
            if kind == direction:
                result += self.bits(name, bounds)
        return result


# ----------------------------------------------------------------------------
# Connectivity and signatures
# ----------------------------------------------------------------------------

CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")


class Design:
    """A netlist with each net's driver and loads, and a signature of each
    net from random register states and inputs."""

    def __init__(self, netlist, cells, macros, states, constant_ports):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops = {}
        self.endpoints = {}
        self.kind = {}
        alias = {}
        for left, right in netlist.aliases:
            alias[left] = right

        def resolve(net):
            seen = 0
            while net in alias and seen < 100:
                net = alias[net]
                seen += 1
            return net

        self.resolve = resolve
        for port in netlist.port_bits("input"):
            self.driver[port] = ("port", port)
        self.outputs = {port: resolve(port) for port in netlist.port_bits("output")}
        for port, net in self.outputs.items():
            self.endpoints[f"port:{port}"] = net
            self.loads[net].append(("port", port))
        for name, (master, pins) in netlist.instances.items():
            if master in cells:
                cell = cells[master]
                kind = cell["sequential"] or "logic"
                directions = {pin: data["direction"] for pin, data in cell["pins"].items()}
            elif master in macros:
                kind = "macro"
                directions = {pin: data["direction"] for pin, data in macros[master]["pins"].items()}
            else:
                raise InputError(f"{netlist.path}: no Liberty or LEF for {master} of {name}")
            self.kind[name] = (kind, master)
            for pin, nets in pins.items():
                direction = directions.get(pin, directions.get(f"{pin}[0]"))
                if direction is None:
                    raise InputError(f"{netlist.path}: {master} has no pin {pin} ({name})")
                for bit, net in enumerate(reversed(nets)):
                    net = resolve(net)
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if direction == "output":
                        if net in self.driver and not net.startswith("<"):
                            raise InputError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
                        if kind == "macro" or (kind == "ff" and pin == "D") or (kind == "icg" and pin == "ENA"):
                            self.endpoints[f"{name}/{pin_bit}"] = net
            if kind == "ff":
                self.flops[name] = master

        # signatures, register states and inputs by name
        self.mask = (1 << WIDTH) - 1
        self.value = {"<0>": 0, "<1>": self.mask}
        for port in netlist.port_bits("input"):
            self.value[port] = 0 if port in constant_ports else states(f"port:{port}")
        for net, (name, pin) in self.driver.items():
            if name == "port":
                continue
            kind, master = self.kind[name]
            if kind == "ff":
                state = states(f"flop:{name}")
                self.value[net] = state ^ self.mask if pin.startswith("QN") else state
            elif kind in ("macro", "latch", "icg", "statetable"):
                self.value[net] = states(f"out:{name}/{pin}")
        self.evaluate()

    def evaluate(self):
        waiting = {}
        ready = []
        for name, (kind, master) in self.kind.items():
            if kind != "logic":
                continue
            pins = self.netlist.instances[name][1]
            inputs = [self.resolve(pins[pin][0]) for pin, data in self.cells[master]["pins"].items()
                      if data["direction"] == "input" and pins.get(pin)]
            missing = sum(1 for net in inputs if net not in self.value)
            waiting[name] = missing
            if missing == 0:
                ready.append(name)
        users = defaultdict(list)
        for name, count in waiting.items():
            if count:
                pins = self.netlist.instances[name][1]
                master = self.kind[name][1]
                for pin, data in self.cells[master]["pins"].items():
                    if data["direction"] == "input" and pins.get(pin):
                        net = self.resolve(pins[pin][0])
                        if net not in self.value:
                            users[net].append(name)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            master = self.kind[name][1]
            cell = self.cells[master]
            pins = self.netlist.instances[name][1]
            values = {pin: self.value[self.resolve(pins[pin][0])] for pin, data in cell["pins"].items()
                      if data["direction"] == "input" and pins.get(pin)}
            for pin, function in cell["eval"].items():
                if pin not in pins or not pins[pin]:
                    continue
                net = self.resolve(pins[pin][0])
                try:
                    self.value[net] = function(values, self.mask)
                except KeyError as error:
                    raise InputError(f"{self.netlist.path}: {name} ({master}) has pin {error} open") from None
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        for net in list(self.loads):
            if net not in self.value:
                driver = self.driver.get(net)
                if driver is None:
                    self.value[net] = 0
                else:
                    raise InputError(f"{self.netlist.path}: net {net} has no value (a loop through {driver[0]}?)")

    def clock_source(self, net, limit=64):
        for _ in range(limit):
            driver = self.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "port":
                return pin
            kind, master = self.kind[name]
            pins = self.netlist.instances[name][1]
            if kind == "icg":
                net = self.resolve(pins["CLK"][0])
            elif kind == "logic" and CLOCK_PASS.match(master):
                net = self.resolve(pins["A"][0])
            else:
                return None
        return None


def state_source(seed):
    """Random register states and inputs by name. The patterns come in
    segments whose bits are 1 with different chances, so that conditions
    which need many bits alike (a full address compare, a wide AND) are
    met in some of them."""
    cache = {}
    segment = WIDTH // len(BIASES)

    def states(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            value = 0
            for index, (words, mode) in enumerate(BIASES):
                bits = generator.getrandbits(segment)
                for _ in range(words - 1):
                    other = generator.getrandbits(segment)
                    bits = bits & other if mode == "and" else bits | other
                value |= bits << (index * segment)
            cache[key] = value
        return cache[key]
    return states


# chance of a 1: 1/2, 1/4, 3/4, 1/8, 7/8, 1/16, 15/16, 1/2
BIASES = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (4, "and"), (4, "or"), (1, "or")]


# ----------------------------------------------------------------------------
# Placement of the base
# ----------------------------------------------------------------------------

def read_def_places(path):
    places = {}
    pins = {}
    units = 1000.0
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    with stream:
        pin_name = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[words[1]] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1]
                match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin_name:
                    pins[pin_name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places, pins


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Patch: changed endpoints and their cones
# ----------------------------------------------------------------------------

def fanout_of_new_registers(base, new):
    """Nets of the new netlist that new registers reach through logic. Their
    functions are new, and random patterns may miss a difference that
    needs several registers to line up, so they are never matched to base
    nets and their endpoints always count as changed."""
    reached = set()
    stack = [net for net, (name, pin) in new.driver.items()
             if name != "port" and new.kind[name][0] == "ff" and name not in base.flops]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in new.loads.get(net, []):
            if name == "port" or new.kind[name][0] != "logic":
                continue
            master, pins = new.netlist.instances[name]
            for out_pin, data in new.cells[master]["pins"].items():
                if data["direction"] == "output" and pins.get(out_pin):
                    stack.append(new.resolve(pins[out_pin][0]))
    return reached


def changed_endpoints(base, new, spare, reached, ignored):
    changed = []
    added = []
    for flop in base.flops:
        if spare.match(flop):
            continue
        if flop not in new.flops:
            raise InputError(f"register {flop} of the base is missing in the new netlist; "
                             "a metal-only change removes no register")
    for key, net in sorted(new.endpoints.items()):
        name = key.split("/")[0]
        if any(re.fullmatch(pattern, key) for pattern in ignored):
            continue
        if name in new.flops and name not in base.flops:
            added.append(key)
            continue
        if key not in base.endpoints:
            raise InputError(f"endpoint {key} of the new netlist is not in the base")
        if net in reached or new.value[net] != base.value[base.endpoints[key]]:
            changed.append(key)
    for key in base.endpoints:
        if key not in new.endpoints and key.split("/")[0] not in base.flops and not spare.match(key):
            raise InputError(f"endpoint {key} of the base is missing in the new netlist")
    return changed, added


class Patch:
    """Cones of the changed endpoints in the new netlist, each built in a
    scope of its own and cut at the nets that the base already has. The
    mapping then merges the logic that scopes share."""

    def __init__(self, base, new, places, pins, spare_pattern, reached):
        self.reached = reached
        self.base = base
        self.new = new
        self.places = places
        self.pins = pins
        self.spare = re.compile(spare_pattern)
        self.by_value = defaultdict(list)
        for net, value in base.value.items():
            if net.startswith("<") or value in (0, base.mask):
                continue
            driver = base.driver.get(net)
            if driver is None or (driver[0] != "port" and self.spare.match(driver[0])):
                continue
            self.by_value[value].append(net)
        self.inputs = {}
        self.signals = {}
        self.cells = {}
        self.substituted = 0
        self.base_outputs = {driver: net for net, driver in base.driver.items()}
        self.blocked = set()
        self.cuts = []
        self.late = set()
        self.inverted_outputs = {}

    def place_of_net(self, net):
        name, pin = self.base.driver[net]
        if name == "port":
            return self.pins.get(pin, (0.0, 0.0))
        return self.places.get(name, (0.0, 0.0))

    def nearest(self, candidates, near):
        return min(candidates, key=lambda net: (distance(self.place_of_net(net), near), net))

    def base_input(self, candidates, inverted, near, net=None):
        """Equal nets of the base make one input, so that the mapping can
        share the logic on it. Which copy feeds the spares is chosen once
        they are placed."""
        if net is not None:
            self.cuts.append(("net", net, list(candidates), inverted))
        chosen = self.nearest(candidates, near)
        key = ("net", min(candidates), inverted)
        if key not in self.inputs:
            self.inputs[key] = ("net", chosen, inverted, sorted(candidates))
        return key

    def boundary(self, net, near):
        value = self.new.value[net]
        driver = self.new.driver.get(net)
        if net.startswith("<"):
            return ("constant", net)
        if driver is not None and driver[0] != "port":
            kind = self.new.kind[driver[0]][0]
            if kind == "ff" and driver[0] not in self.base.flops:
                key = ("register", driver[0])
                self.inputs[key] = ("register", driver[0], driver[1].startswith("QN"))
                return ("input", key)
        logic = driver is not None and driver[0] != "port" and self.new.kind[driver[0]][0] == "logic"
        if logic and (net in self.reached or net in self.blocked):
            return None

        # An input port feeds the spares through the base's own port
        # buffer where it has one.
        if driver is not None and driver[0] == "port":
            copies = [other for other in self.by_value.get(value, []) if other != net]
            if copies:
                return ("input", self.base_input(copies, False, near, net))

        # registers, inputs and macro outputs are the base's by name
        if not logic and driver is not None:
            base_net = self.base_outputs.get(driver)
            if base_net is None:
                raise InputError(f"{driver[0]}/{driver[1]} of the new netlist has no twin in the base")
            key = ("net", base_net, False)
            self.inputs.setdefault(key, ("net", base_net, False, [base_net]))
            return ("input", key)
        if value in self.by_value:
            return ("input", self.base_input(self.by_value[value], False, near, net))
        inverse = value ^ self.new.mask
        if inverse in self.by_value:
            return ("input", self.base_input(self.by_value[inverse], True, near, net))
        if value == 0 or value == self.new.mask:
            return ("constant", "<1>" if value else "<0>")
        if driver is None or driver[0] == "port" or self.new.kind[driver[0]][0] != "logic":
            raise InputError(f"net {net} of the new netlist has no equal in the base and no logic driver")
        return None

    def cone_order(self, net):
        order = []
        done = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            driver = self.new.driver.get(current)
            if driver is None or driver[0] == "port" or self.new.kind[driver[0]][0] != "logic":
                continue
            name = driver[0]
            if expanded:
                if name not in done:
                    done.add(name)
                    order.append(name)
                continue
            if name in done:
                continue
            stack.append((current, True))
            master, pins = self.new.netlist.instances[name]
            for pin, data in self.new.cells[master]["pins"].items():
                if data["direction"] == "input" and pins.get(pin):
                    stack.append((self.new.resolve(pins[pin][0]), False))
        return order

    def resimulate(self, order, target, overrides, design=None):
        design = design or self.new
        values = dict(overrides)
        for name in order:
            master, pins = design.netlist.instances[name]
            cell = design.cells[master]
            inputs = {}
            for pin, data in cell["pins"].items():
                if data["direction"] == "input" and pins.get(pin):
                    net = design.resolve(pins[pin][0])
                    inputs[pin] = values.get(net, design.value[net])
            for pin, function in cell["eval"].items():
                if pins.get(pin):
                    net = design.resolve(pins[pin][0])
                    if net not in overrides:
                        values[net] = function(inputs, design.mask)
        return values.get(target, design.value[target])

    def collect(self, endpoint, net, near, old_net):
        """The cone of one endpoint in its own scope. Where the endpoint
        had a net in the base, a net of the cone that can take that old
        net's value, or its inverse, without changing the endpoint on any
        pattern is cut there. An added field then sits on the old logic."""
        scope = endpoint
        target_value = self.new.value[net]

        # The old net stands in for part of the cone only where the patterns
        # show the change often enough to tell a right cut from a wrong one.
        if old_net and (target_value ^ self.base.value[old_net]).bit_count() < EVIDENCE:
            old_net = None
        order = self.cone_order(net) if old_net else []
        stack = [net]
        while stack:
            current = stack.pop()
            if (current, scope) in self.signals:
                continue
            found = None
            if old_net and current != net and current not in self.reached and current not in self.blocked \
                    and not current.startswith("<"):
                old_value = self.base.value[old_net]
                for inverted, value in ((False, old_value), (True, old_value ^ self.new.mask)):
                    if self.resimulate(order, net, {current: value}) == target_value:
                        key = ("net", old_net, inverted)
                        self.inputs[key] = ("net", old_net, inverted, [old_net])
                        self.late.add(key)
                        found = ("input", key)
                        self.substituted += 1
                        self.cuts.append(("old", current, old_net, inverted, net, order))
                        break
            if found is None:
                found = self.boundary(current, near)
            if found is not None:
                self.signals[(current, scope)] = found
                continue
            name = self.new.driver[current][0]
            self.signals[(current, scope)] = ("cell", name)
            self.cells[(name, scope)] = True
            master, pins = self.new.netlist.instances[name]
            for pin, data in self.new.cells[master]["pins"].items():
                if data["direction"] == "input" and pins.get(pin):
                    stack.append(self.new.resolve(pins[pin][0]))

    def verilog(self, outputs):
        """outputs: list of (endpoint, net). Returns the module text, the
        module's inputs by local name and its outputs by local name."""
        scopes = {endpoint for endpoint, net in outputs}
        used = {found[1] for (net, scope), found in self.signals.items()
                if scope in scopes and found[0] == "input"}
        input_names = {}
        for key in sorted(used, key=str):
            input_names[key] = f"in{len(input_names)}"
        names = {}

        def local(net, scope):
            found = self.signals[(net, scope)]
            if found[0] == "constant":
                return "1'b1" if found[1] == "<1>" else "1'b0"
            if found[0] == "input":
                return input_names[found[1]]
            if (net, scope) not in names:
                names[(net, scope)] = f"w{len(names)}"
            return names[(net, scope)]

        lines = []
        for (name, scope) in sorted(self.cells, key=str):
            if scope not in scopes:
                continue
            master, pins = self.new.netlist.instances[name]
            for pin, data in self.new.cells[master]["pins"].items():
                if data["direction"] != "output" or not pins.get(pin):
                    continue
                out_net = self.new.resolve(pins[pin][0])
                if (out_net, scope) not in self.signals:
                    continue
                expression = re.sub(r"[A-Za-z_]\w*",
                                    lambda match: local(self.new.resolve(pins[match.group(0)][0]), scope),
                                    data["function"])
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                lines.append(f"  assign {local(out_net, scope)} = {expression};")
        output_names = {}
        assigns = []
        for endpoint, net in outputs:
            name = f"out{len(output_names)}"
            output_names[name] = endpoint
            inverse = "~" if self.inverted_outputs.get(endpoint) else ""
            assigns.append(f"  assign {name} = {inverse}{local(net, endpoint)};")
        ports = [f"input {name}" for name in input_names.values()] + [f"output {name}" for name in output_names]
        wires = [f"  wire {name};" for name in sorted(names.values())]
        text = "module eco_patch (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(wires) + "\n" + \
               "\n".join(lines + assigns) + "\nendmodule\n"
        self.late_names = sorted(name for key, name in input_names.items() if key in self.late)
        self.early_names = sorted(name for key, name in input_names.items() if key[0] == "register")
        return text, {name: key for key, name in input_names.items()}, output_names


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def read_plan_masters(path):
    masters = {}
    tie = None
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if len(words) == 4 and words[0] == "cell":
            masters[words[1]] = words[3]
            PER_GROUP[words[1]] = int(words[2])
        elif len(words) == 2 and words[0] == "tie":
            tie = words[1]
    if not masters or tie is None:
        raise InputError(f"{path}: no spare cells or no tie cell in the plan")
    return masters, tie


PER_GROUP = {}


def weighted_liberty(paths, masters, folder, weight, factors=None):
    """Copies of the Liberty files in which each spare master's area grows
    as it is scarcer in a group, by the power weight, and by its factor,
    so that the mapping leans on the kinds that the spares have more of."""
    most = max(PER_GROUP[master] for master in masters)
    factors = factors or {}
    os.makedirs(folder, exist_ok=True)
    written = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()

        def scale(match):
            name, body = match.group(1), match.group(2)
            if name not in masters:
                return match.group(0)
            factor = (most / PER_GROUP[name]) ** weight * factors.get(name, 1.0)
            body = re.sub(r"(\n\s*area\s*:\s*)([\d.]+)",
                          lambda found: f"{found.group(1)}{float(found.group(2)) * factor:.5f}", body, count=1)
            return f"cell ({name}){body}"

        text = re.sub(r"cell \((\w+)\)(\s*\{[^{}]*?\n\s*area\s*:\s*[\d.]+)", scale, text)
        target = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
        with open(target, "w") as stream:
            stream.write(text)
        written.append(target)
    return written


def spare_inventory(base, places, masters, tie, clock_ports):
    spares = []
    tie_nets = set()
    for name, (kind, master) in base.kind.items():
        if master == tie and name.startswith("spare_g"):
            tie_nets.add(base.resolve(base.netlist.instances[name][1]["L"][0]))
    for name, (kind, master) in sorted(base.kind.items()):
        if master not in masters or not re.match(r"spare_g\d+_", name):
            continue
        pins = base.netlist.instances[name][1]
        cell = base.cells[master]
        free = True
        clock = None
        for pin, data in cell["pins"].items():
            if data["direction"] != "input" or pin not in pins:
                continue
            net = base.resolve(pins[pin][0])
            if data["clock"]:
                clock = base.clock_source(net)
                continue
            if kind == "ff" and pin != "D":
                continue
            if net not in tie_nets:
                free = False
        for pin, data in cell["pins"].items():
            if data["direction"] == "output" and pin in pins and pins[pin] and kind != "ff":
                if base.loads.get(base.resolve(pins[pin][0])):
                    free = False
        if kind == "ff" and clock not in clock_ports:
            continue
        if free:
            spares.append({"name": name, "master": master, "place": places[name], "clock": clock,
                           "kind": kind, "pins": pins})
    return spares


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map-lib", action="append", default=[], help="Liberty of the spare masters' threshold")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--map-command", required=True,
                        help="maps {input} onto the spare masters {masters} of {libs} into {output} under {sdc}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", default="core_clk lite_clk pt_clk")
    parser.add_argument("--constant-ports", default="scan_en test_mode")
    parser.add_argument("--ignore-ports", default="scan_out*", help="outputs that only the base drives")
    parser.add_argument("--hop", type=float, default=60.0, help="distance between repeaters, um")
    parser.add_argument("--period", type=float, default=450.0, help="period of the patch's mapping, ps")
    parser.add_argument("--fanout", type=int, default=4, help="loads at which a spare gate gets a buffer")
    parser.add_argument("--weight", type=float, default=0.0,
                        help="power of a master's scarcity in a group that scales its area in the mapping")
    parser.add_argument("--near", type=float, default=12.0, help="farthest load that a spare drives unbuffered, um")
    parser.add_argument("--search", type=float, default=10.0, help="radius in which a repeater is looked for, um")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--cluster", action="append", default=[],
                        help="NAME:ENDPOINT REGEX:BARRED MASTERS:HOME:PERIOD, HOME being tile or empty")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except InputError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    return 0


def fanout_order(design, net):
    """Logic cells that net reaches, in the design's order of evaluation."""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in design.loads.get(current, []):
            if name == "port" or design.kind[name][0] != "logic" or name in cells:
                continue
            cells.add(name)
            master, pins = design.netlist.instances[name]
            for out_pin, data in design.cells[master]["pins"].items():
                if data["direction"] == "output" and pins.get(out_pin):
                    stack.append(design.resolve(pins[out_pin][0]))
    if not hasattr(design, "position"):
        design.position = {name: index for index, name in enumerate(design.order)}
    return sorted(cells, key=lambda name: design.position[name])


def forward_values(patch, design, order, overrides):
    values = dict(overrides)
    for name in order:
        master, pins = design.netlist.instances[name]
        cell = design.cells[master]
        inputs = {}
        for pin, data in cell["pins"].items():
            if data["direction"] == "input" and pins.get(pin):
                net = design.resolve(pins[pin][0])
                inputs[pin] = values.get(net, design.value[net])
        for pin, function in cell["eval"].items():
            if pins.get(pin):
                values[design.resolve(pins[pin][0])] = function(inputs, design.mask)
    return values


def find_rewires(base, new, reached, changed, spare):
    """Nets of the base whose loads, moved to a net of the new netlist,
    give every endpoint that they reach its new function. A net qualifies
    where the patterns cannot tell it from the new net and the move is
    proved, endpoint by endpoint, over every combination of the registers
    and inputs behind it. Such a rewire stands in for the cones of all
    those endpoints."""
    endpoint_of = defaultdict(list)
    for key, net in base.endpoints.items():
        endpoint_of[net].append(key)
    new_endpoint_of = defaultdict(list)
    for key, net in new.endpoints.items():
        new_endpoint_of[net].append(key)
    by_value = defaultdict(list)
    for net, value in base.value.items():
        driver = base.driver.get(net)
        if net.startswith("<") or value in (0, base.mask) or driver is None or driver[0] == "port" \
                or spare.match(driver[0]) or base.kind[driver[0]][0] != "logic" \
                or any(load[0] == "port" for load in base.loads.get(net, [])):
            continue
        by_value[value].append(net)

    # candidates reach two or more changed endpoints, the most first
    remaining = set(changed)
    reach = {}
    for net in reached:
        driver = new.driver.get(net, ("port", ""))
        if driver[0] == "port" or new.kind[driver[0]][0] != "logic":
            continue
        keys = set(new_endpoint_of.get(net, []))
        for name in fanout_order(new, net):
            master, pins = new.netlist.instances[name]
            for pin, data in new.cells[master]["pins"].items():
                if data["direction"] == "output" and pins.get(pin):
                    keys.update(new_endpoint_of.get(new.resolve(pins[pin][0]), []))
        keys &= remaining
        if len(keys) >= 2:
            reach[net] = keys
    memo_new, memo_base = {}, {}
    rewires = []
    for net in sorted(reach, key=lambda item: (-len(reach[item]), item)):
        if not reach[net] & remaining:
            continue
        for inverted in (False, True):
            value = new.value[net] ^ (new.mask if inverted else 0)
            done = False
            for other in sorted(by_value.get(value, [])):
                affected = set()
                for name in fanout_order(base, other):
                    master, pins = base.netlist.instances[name]
                    for pin, data in base.cells[master]["pins"].items():
                        if data["direction"] == "output" and pins.get(pin):
                            affected.update(endpoint_of.get(base.resolve(pins[pin][0]), []))
                affected.update(endpoint_of.get(other, []))
                if not affected or not affected & remaining or any(key not in new.endpoints for key in affected):
                    continue
                proved = True
                for key in sorted(affected):
                    keys = set(support(base, base.endpoints[key], memo_base)) | \
                        set(support(new, net, memo_new)) | set(support(new, new.endpoints[key], memo_new))
                    if len(keys) > EXACT_SUPPORT:
                        proved = False
                        break
                    table = truth_table(keys)
                    source, full = exact_values(new, net, support(new, net, memo_new), table)
                    moved, _ = exact_values(base, base.endpoints[key], support(base, base.endpoints[key], memo_base),
                                            table, {other: source ^ (full if inverted else 0)})
                    wanted, _ = exact_values(new, new.endpoints[key], support(new, new.endpoints[key], memo_new),
                                             table)
                    if moved != wanted:
                        proved = False
                        break
                if proved:
                    covered = affected & remaining
                    rewires.append({"net": net, "base": other, "inverted": inverted,
                                    "loads": list(base.loads[other]), "covered": sorted(covered)})
                    remaining -= covered
                    print(f"eco_cones: loads of {other} move to {'the inverse of ' if inverted else ''}{net}, "
                          f"proved at {len(affected)} endpoints, {len(covered)} of them changed")
                    done = True
                    break
            if done:
                break
    return rewires, sorted(remaining)


def build_patch(base, new, places, pins, reached, changed, added, blocked, rewires):
    patch = Patch(base, new, places, pins, r"spare_g\d+_", reached)
    patch.blocked = set(blocked)
    for rewire in rewires:
        key = f"rewire:{rewire['base']}"
        patch.inverted_outputs[key] = rewire["inverted"]
        patch.collect(key, rewire["net"], patch.place_of_net(rewire["base"]), None)
    existing = [places[key.split("/")[0]] for key in changed if key.split("/")[0] in places]
    middle = (sum(p[0] for p in existing) / len(existing), sum(p[1] for p in existing) / len(existing)) \
        if existing else (0.0, 0.0)
    outputs = []
    for key in changed + added:
        name = key.split("/")[0]
        near = places.get(name, middle)
        net = new.endpoints[key]
        patch.collect(key, net, near, base.endpoints.get(key))
        outputs.append((key, net))
    for rewire in rewires:
        outputs.append((f"rewire:{rewire['base']}", rewire["net"]))
    return patch, outputs


# Cuts whose nets depend on at most this many registers and inputs are
# proved over every combination of them.
EXACT_SUPPORT = 24

# Groups in a tile
TILE_GROUPS = 9

# Load estimate of a new net, and the most that a driver takes before it
# gets a buffer, in fF: about a third of what keeps its slew within
# 320 ps at SS, since the estimate counts a net's box and not its route.
WIRE_FF_PER_UM = 0.2
PIN_FF = 0.6
DRIVE_LIMITS = [("BUFx4f", 24.0), ("BUFx2", 10.0), ("x", 4.0)]


def drive_limit(master):
    for stem, limit in DRIVE_LIMITS:
        if stem in master:
            return limit
    return math.inf

# Patterns on which a changed endpoint must differ from its old net before
# that net may stand in for part of its cone
EVIDENCE = 1


def support(design, net, memo):
    """Registers, inputs and macro outputs that a net depends on, each with
    its net and whether the net carries its inverse."""
    if net in memo:
        return memo[net]
    result = {}
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("<"):
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if driver is None:
            continue
        name, pin = driver
        if name == "port":
            result[("port", pin)] = (current, False)
            continue
        kind = design.kind[name][0]
        if kind == "ff":
            result[("flop", name)] = (current, pin.startswith("QN"))
            continue
        if kind != "logic":
            result[("out", f"{name}/{pin}")] = (current, False)
            continue
        if len(result) > EXACT_SUPPORT:
            break
        master, pins = design.netlist.instances[name]
        for input_pin, data in design.cells[master]["pins"].items():
            if data["direction"] == "input" and pins.get(input_pin):
                stack.append(design.resolve(pins[input_pin][0]))
    memo[net] = result
    return result


def exact_values(design, net, leaves, table, overrides=None):
    """Values of a net over every combination of the leaves."""
    mask = (1 << (1 << len(table))) - 1
    values = {}
    for key, (leaf_net, inverted) in leaves.items():
        values[leaf_net] = table[key] ^ (mask if inverted else 0)
    for name in cone_cells(design, net):
        master, pins = design.netlist.instances[name]
        cell = design.cells[master]
        inputs = {}
        for pin, data in cell["pins"].items():
            if data["direction"] == "input" and pins.get(pin):
                input_net = design.resolve(pins[pin][0])
                inputs[pin] = values.get(input_net, 0 if input_net == "<0>" else mask if input_net == "<1>" else 0)
        for pin, function in cell["eval"].items():
            if pins.get(pin):
                out = design.resolve(pins[pin][0])
                values[out] = function(inputs, mask)
        if overrides:
            values.update(overrides)
    return values.get(net, 0), mask


def cone_cells(design, net):
    order = []
    done = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        driver = design.driver.get(current)
        if driver is None or driver[0] == "port" or design.kind[driver[0]][0] != "logic":
            continue
        name = driver[0]
        if expanded:
            if name not in done:
                done.add(name)
                order.append(name)
            continue
        if name in done:
            continue
        stack.append((current, True))
        master, pins = design.netlist.instances[name]
        for pin, data in design.cells[master]["pins"].items():
            if data["direction"] == "input" and pins.get(pin):
                stack.append((design.resolve(pins[pin][0]), False))
    return order


def truth_table(keys):
    size = 1 << len(keys)
    table = {}
    for index, key in enumerate(sorted(keys)):
        block = 1 << index
        word = ((1 << block) - 1) << block
        length = block * 2
        while length < size:
            word |= word << length
            length *= 2
        table[key] = word
    return table


def check_cuts(patch, base_check, new_check, base, new):
    """Nets of the new netlist whose cut is refuted: over every combination
    of the registers and inputs behind it where they are few, else by a
    second, independent set of patterns."""
    wrong = set()
    mask = new_check.mask
    memo_new, memo_base = {}, {}
    proved = 0
    for cut in patch.cuts:
        if cut[0] == "net":
            kind, net, candidates, inverted = cut
            for candidate in candidates:
                leaves = dict(support(new, net, memo_new))
                leaves.update(support(base, candidate, memo_base))
                keys = set(support(new, net, memo_new)) | set(support(base, candidate, memo_base))
                if len(keys) <= EXACT_SUPPORT:
                    table = truth_table(keys)
                    new_leaves = {key: value for key, value in support(new, net, memo_new).items()}
                    base_leaves = {key: value for key, value in support(base, candidate, memo_base).items()}
                    left, full = exact_values(new, net, new_leaves, table)
                    right, _ = exact_values(base, candidate, base_leaves, table)
                    proved += 1
                    if left != right ^ (full if inverted else 0):
                        wrong.add(net)
                elif base_check.value[candidate] != new_check.value[net] ^ (mask if inverted else 0):
                    wrong.add(net)
        else:
            kind, net, old_net, inverted, target, order = cut
            keys = set(support(new, target, memo_new)) | set(support(base, old_net, memo_base))
            if len(keys) <= EXACT_SUPPORT:
                table = truth_table(keys)
                old_value, full = exact_values(base, old_net, support(base, old_net, memo_base), table)
                reference, _ = exact_values(new, target, support(new, target, memo_new), table)
                replaced, _ = exact_values(new, target, support(new, target, memo_new), table,
                                           {net: old_value ^ (full if inverted else 0)})
                proved += 1
                if replaced != reference:
                    wrong.add(net)
            else:
                value = base_check.value[old_net] ^ (mask if inverted else 0)
                if patch.resimulate(order, target, {net: value}, new_check) != new_check.value[target]:
                    wrong.add(net)
    print(f"eco_cones: {proved} cuts proved over every combination of their registers and inputs")
    return wrong


def run(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    cells = read_liberty(arguments.lib)
    macros = read_lef(arguments.lef)
    masters, tie = read_plan_masters(arguments.plan)
    constant_ports = set(arguments.constant_ports.split())
    states = state_source(arguments.seed)

    base = Design(Netlist(arguments.base), cells, macros, states, constant_ports)
    new = Design(Netlist(arguments.new), cells, macros, states, constant_ports)
    places, pins = read_def_places(arguments.base_def)
    reached = fanout_of_new_registers(base, new)
    ignored = [f"port:{re.escape(port).replace(chr(92) + '*', '.*')}" for port in arguments.ignore_ports.split()]
    changed, added = changed_endpoints(base, new, re.compile(r"spare_g\d+_"), reached, ignored)

    # a second, independent set of patterns checks every equality taken
    # from the first
    check_states = state_source(arguments.seed + ":check")
    base_check = Design(Netlist(arguments.base), cells, macros, check_states, constant_ports)
    new_check = Design(Netlist(arguments.new), cells, macros, check_states, constant_ports)
    more, _ = changed_endpoints(base_check, new_check, re.compile(r"spare_g\d+_"), reached, ignored)
    changed = sorted(set(changed) | set(more))
    print(f"eco_cones: {len(changed)} changed endpoints ({len(set(more) - set(changed))} by the second set), "
          f"{len(added)} new registers")
    for key in changed + added:
        print(f"  {key}")

    # cones of the changed endpoints and the new registers, cut at every net
    # that the base already has
    rewires, changed = find_rewires(base, new, reached, changed, re.compile(r"spare_g\d+_"))
    print(f"eco_cones: {len(rewires)} nets of the base rewired, {len(changed)} endpoints left for cones")
    blocked = set()
    for attempt in range(20):
        patch, outputs = build_patch(base, new, places, pins, reached, changed, added, blocked, rewires)
        wrong = check_cuts(patch, base_check, new_check, base, new)
        print(f"eco_cones: {len(patch.cuts)} cuts, {len(wrong)} refuted")
        if not wrong:
            break
        blocked |= wrong
    else:
        raise InputError("cuts still refuted after 20 rounds")
    print(f"eco_cones: {patch.substituted} cuts at an endpoint's old net")
    # each cluster of endpoints is mapped apart, with the spare masters
    # that its home holds
    clusters = []
    for text in arguments.cluster + ["logic:.*:::"]:
        name, pattern, bars, home, period = text.split(":")
        clusters.append({"name": name, "pattern": re.compile(pattern), "bar": set(bars.split(",")) - {""},
                         "home": home, "outputs": [], "period": float(period) if period else arguments.period})
    for endpoint, net in outputs:
        cluster = next(c for c in clusters if c["pattern"].fullmatch(endpoint))
        cluster["outputs"].append((endpoint, net))

    merged = {"gates": [], "inputs": {}, "outputs": {}, "homes": {}}
    for cluster in clusters:
        if not cluster["outputs"]:
            continue
        module, module_inputs, module_outputs = patch.verilog(cluster["outputs"])
        source = os.path.join(arguments.work, f"eco_patch_{cluster['name']}.v")
        mapped_path = os.path.join(arguments.work, f"eco_patch_{cluster['name']}_mapped.v")
        with open(source, "w") as stream:
            stream.write(module)

        # Nets of the base arrive a third of the period late, and an old D
        # net, which ends a whole cone, two thirds, so the mapping keeps
        # them near the outputs. The new registers' outputs come at once.
        constraints = os.path.join(arguments.work, f"eco_patch_{cluster['name']}.sdc")
        with open(constraints, "w") as stream:
            period = cluster["period"]
            stream.write(f"create_clock -name eco -period {period}\n")
            stream.write(f"set_input_delay {period / 3:.0f} -clock eco [all_inputs]\n")
            if patch.early_names:
                stream.write(f"set_input_delay 0 -clock eco [get_ports {{{' '.join(patch.early_names)}}}]\n")
            if patch.late_names:
                stream.write(f"set_input_delay {period * 2 / 3:.0f} -clock eco "
                             f"[get_ports {{{' '.join(patch.late_names)}}}]\n")
            stream.write("set_output_delay 0 -clock eco [all_outputs]\n")
        logic_masters = sorted(master for master in masters
                               if cells[master]["sequential"] is None and master not in cluster["bar"])

        # A cluster at home in a tile is mapped again, with the masters that
        # the tile lacks made dearer, until the tile holds the cells.
        factors = {}
        best = None
        for attempt in range(8 if cluster["home"] == "tile" else 1):
            folder = os.path.join(arguments.work, f"liberty_{cluster['name']}_{attempt}")
            libraries = weighted_liberty(arguments.map_lib, set(masters), folder, arguments.weight, factors) \
                if (arguments.weight or factors) else arguments.map_lib
            command = arguments.map_command.format(input=source, output=mapped_path,
                                                   masters=" ".join(logic_masters), sdc=constraints,
                                                   libs=" ".join(libraries))
            result = subprocess.run(command, shell=True, capture_output=True, text=True)
            log = os.path.join(arguments.work, f"eco_patch_{cluster['name']}_map.log")
            with open(log, "w") as stream:
                stream.write(result.stdout + result.stderr)
            if result.returncode != 0:
                raise InputError(f"mapping of the patch failed ({command}); see {log}")
            if cluster["home"] != "tile":
                break
            usage = defaultdict(int)
            for master, _ in Netlist(mapped_path).instances.values():
                usage[master] += 1
            over = {master: count - PER_GROUP[master] * TILE_GROUPS for master, count in usage.items()
                    if count > PER_GROUP[master] * TILE_GROUPS}
            excess = sum(over.values())
            if best is None or excess < best[0]:
                best = (excess, open(mapped_path).read())
            print(f"eco_cones: cluster {cluster['name']} mapping {attempt}: {sum(usage.values())} cells, "
                  f"{excess} beyond the tile")
            if not over:
                break
            for master in over:
                factors[master] = factors.get(master, 1.0) * 1.6
        if best is not None:
            with open(mapped_path, "w") as stream:
                stream.write(best[1])
        mapped = Netlist(mapped_path)
        alias = dict(mapped.aliases)
        prefix = cluster["name"] + ":"

        def canonical(local):
            local = resolve_alias(alias, local)
            if local in module_inputs:
                return prefix + local
            return prefix + local

        for local, key in module_inputs.items():
            merged["inputs"][prefix + local] = key
        for local, endpoint in module_outputs.items():
            merged["outputs"][canonical(local)] = endpoint
        for gate_name, (master, gate_pins) in sorted(mapped.instances.items()):
            merged["gates"].append({"name": prefix + gate_name, "master": master,
                                    "pins": {pin: canonical(nets[0]) for pin, nets in gate_pins.items() if nets}})
            merged["homes"][prefix + gate_name] = cluster["home"]
        for endpoint, net in cluster["outputs"]:
            merged["homes"][endpoint.split("/")[0]] = cluster["home"]
        print(f"eco_cones: cluster {cluster['name']}: {len(cluster['outputs'])} endpoints, "
              f"{len(mapped.instances)} cells mapped, {len(module_inputs)} inputs")
    write_eco(arguments, base, new, patch, merged, changed, added, places, pins, cells, masters, tie)

    # the result must match the new netlist on patterns it has not seen
    wrong = verify_eco(arguments, arguments.out, cells, macros, constant_ports, ignored)
    if wrong:
        raise InputError(f"the patched base differs from the new netlist at {len(wrong)} endpoints: "
                         + ", ".join(wrong[:6]))
    print("eco_cones: the patched base equals the new netlist at every endpoint on a third set of patterns")


def write_eco(arguments, base, new, patch, merged, changed, added, places, pins, cells, masters, tie):
    clocks = arguments.clocks.split()
    spares = spare_inventory(base, places, masters, tie, clocks)
    module_inputs = merged["inputs"]
    module_outputs = merged["outputs"]
    homes = merged["homes"]

    def canonical(local):
        return local

    gates = merged["gates"]
    for gate in gates:
        if gate["master"] not in masters:
            raise InputError(f"the mapped patch uses {gate['master']}, which no spare group holds")

    # new registers take spare flops of their clock
    new_flops = {}
    for key in added:
        name = key.split("/")[0]
        clock_net = new.resolve(new.netlist.instances[name][1]["CLK"][0])
        clock = new.clock_source(clock_net)
        if clock not in clocks:
            raise InputError(f"new register {name} has no clock among {clocks}")
        new_flops[name] = {"clock": clock}

    # every module net with its terminals: gates and flops move, base pins
    # stay where the base has them
    net_terminals = defaultdict(list)
    for gate in gates:
        for pin, local in gate["pins"].items():
            net_terminals[local].append(("gate", gate["name"]))
    for local, key in module_inputs.items():
        found = patch.inputs[key]
        if found[0] == "register":
            net_terminals[canonical(local)].append(("flop", found[1]))
        else:
            net_terminals[canonical(local)].append(("fixed", patch.place_of_net(found[1])))
    outputs = []
    for local, endpoint in module_outputs.items():
        name = endpoint.split("/")[0]
        if endpoint.startswith("rewire:"):
            for instance, pin in base.loads[endpoint[7:]]:
                net_terminals[canonical(local)].append(("fixed", places[instance]))
                outputs.append((local, ("pin", instance), pin))
            continue
        if name in new_flops:
            net_terminals[canonical(local)].append(("flop", name))
            outputs.append((local, ("flop", name), None))
        elif endpoint.startswith("port:"):
            raise InputError(f"output port {endpoint[5:]} changes; a port's driver is not moved by this script")
        else:
            instance, pin = endpoint.split("/")
            net_terminals[canonical(local)].append(("fixed", places[instance]))
            outputs.append((local, ("pin", instance), pin))

    objects = [("flop", name) for name in sorted(new_flops)] + [("gate", gate["name"]) for gate in gates]
    gate_of = {gate["name"]: gate for gate in gates}
    fixed = [terminal[1] for terminals in net_terminals.values() for terminal in terminals if terminal[0] == "fixed"]
    centre = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
    position = {key: centre for key in objects}

    def place(terminal):
        return terminal[1] if terminal[0] == "fixed" else position[terminal]

    # places by the mean of each object's neighbours
    nets_of = defaultdict(list)
    for local, terminals in net_terminals.items():
        for terminal in terminals:
            if terminal[0] != "fixed":
                nets_of[terminal].append(local)

    def neighbours(key):
        result = []
        for local in nets_of[key]:
            result += [place(other) for other in net_terminals[local] if other != key]
        return result

    for _ in range(60):
        for key in objects:
            around = neighbours(key)
            if around:
                position[key] = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))

    # spares by master, and flops by clock as well
    free = defaultdict(list)
    for spare in spares:
        free[(spare["master"], spare["clock"] if spare["kind"] == "ff" else None)].append(spare)
    assigned = {}

    # A cluster at home in a tile takes its cells from the tile's groups
    # while they last.
    group_of = {}
    group_sums = defaultdict(lambda: [0.0, 0.0, 0])
    for name, where in places.items():
        match = re.match(r"(spare_g\d+)_", name)
        if match:
            group_of[name] = match.group(1)
            entry = group_sums[match.group(1)]
            entry[0] += where[0]
            entry[1] += where[1]
            entry[2] += 1
    group_place = {group: (x / count, y / count) for group, (x, y, count) in group_sums.items()}
    tile_groups = set()
    tile_objects = [key for key in objects if homes.get(key[1]) == "tile"]
    if tile_objects:
        around = [position[key] for key in tile_objects]
        middle = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))
        def around(group):
            return {other for other, where in group_place.items()
                    if max(abs(where[0] - group_place[group][0]), abs(where[1] - group_place[group][1])) <= 8.0}
        tiles = [group for group in group_place if len(around(group)) >= 9]
        if not tiles:
            raise InputError("no tile of nine groups for the clusters that want one")
        first = min(tiles, key=lambda group: (distance(group_place[group], middle), group))
        tile_groups = around(first)
        print(f"eco_cones: tile of {len(tile_groups)} groups at {group_place[first][0]:.1f} "
              f"{group_place[first][1]:.1f} for {len(tile_objects)} cells")

    def candidates(pool, key):
        if key is not None and homes.get(key[1]) == "tile":
            inside = [spare for spare in pool if group_of.get(spare["name"]) in tile_groups]
            if inside:
                return inside
        return pool

    def take(master, clock, near, key=None):
        pool = free[(master, clock)]
        if not pool:
            raise InputError(f"no free spare {master}" + (f" on {clock}" if clock else "") + f" near {near}")
        best = min(candidates(pool, key), key=lambda spare: (distance(spare["place"], near), spare["name"]))
        pool.remove(best)
        return best

    flop_master = next(master for master, kind in masters.items() if cells[master]["sequential"] == "ff")

    def pool_key(key):
        if key[0] == "flop":
            return (flop_master, new_flops[key[1]]["clock"])
        return (gate_of[key[1]]["master"], None)

    # Cells are picked outward from the base's pins, each at the mean of the
    # pins and picked cells that it joins, so that a chain of gates stays
    # in few groups. Flops go first, since their clocks narrow the choice.
    placed = set()

    def known(key):
        result = []
        for local in nets_of[key]:
            for other in net_terminals[local]:
                if other[0] == "fixed":
                    result.append(other[1])
                elif other != key and other in placed:
                    result.append(position[other])
        return result

    waiting = set(objects)
    while waiting:
        flops = [key for key in waiting if key[0] == "flop"]
        pool_now = flops or list(waiting)
        key = max(sorted(pool_now), key=lambda item: len(known(item)))
        around = known(key)
        target = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around)) \
            if around else position[key]
        master, clock = pool_key(key)
        assigned[key] = take(master, clock, target, key)
        position[key] = assigned[key]["place"]
        placed.add(key)
        waiting.remove(key)

    # each object moves to the free spare nearest the mean of its neighbours
    # while that shortens its wires
    for _ in range(6):
        moved = 0
        for key in objects:
            around = neighbours(key)
            if not around:
                continue
            target = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))
            pool = free[pool_key(key)]
            if not pool:
                continue
            current = assigned[key]
            best = min(candidates(pool, key), key=lambda spare: (distance(spare["place"], target), spare["name"]))
            if sum(distance(best["place"], p) for p in around) + 1.0 < sum(distance(current["place"], p) for p in around):
                pool.remove(best)
                pool.append(current)
                assigned[key] = best
                position[key] = best["place"]
                moved += 1
        if moved == 0:
            break
    lengths = []
    for terminals in net_terminals.values():
        points = [place(terminal) for terminal in terminals]
        lengths.append(max(p[0] for p in points) - min(p[0] for p in points)
                       + max(p[1] for p in points) - min(p[1] for p in points))
    print(f"eco_cones: {len(lengths)} nets of the patch, {sum(lengths):.0f} um of wire by their boxes, "
          f"{sum(1 for length in lengths if length > 30.0)} longer than 30 um")
    spread = sorted(distance(assigned[key]["place"], centre) for key in objects)
    print(f"eco_cones: {len(objects)} spares picked, from the patch's centre {centre[0]:.1f} {centre[1]:.1f}: "
          f"median {spread[len(spread) // 2]:.1f} um, farthest {spread[-1]:.1f} um")

    # each base input takes the copy of its net nearest to its loads
    for local, key in module_inputs.items():
        found = patch.inputs[key]
        if found[0] != "net" or len(found[3]) < 2:
            continue
        loads = [position[t] for t in net_terminals[canonical(local)] if t[0] != "fixed"]
        if loads:
            best = min(found[3], key=lambda net: (sum(distance(patch.place_of_net(net), p) for p in loads), net))
            patch.inputs[key] = ("net", best, found[2], found[3])

    # net names: module inputs become base nets, inverted base nets or the
    # spare flops' outputs; the rest are new nets
    eco_net = {}
    inverters = []

    def resolved(local):
        local = canonical(local)
        if local in module_inputs:
            found = patch.inputs[module_inputs[local]]
            if found[0] == "register":
                return base.resolve(assigned[("flop", found[1])]["pins"]["QN"][0])
            if found[2]:
                name = f"eco_inv_{len(inverters)}" if local not in eco_net else eco_net[local]
                if local not in eco_net:
                    eco_net[local] = name
                    inverters.append((found[1], name))
                return name
            return found[1]
        if local in ("1'b0", "1'b1"):
            raise InputError("the mapped patch drives a pin with a constant")
        if local not in eco_net:
            eco_net[local] = f"eco_net_{len(eco_net)}"
        return eco_net[local]

    connections = []
    for key in objects:
        spare = assigned[key]
        if key[0] == "gate":
            pin_nets = {pin: resolved(local) for pin, local in gate_of[key[1]]["pins"].items()}
            connections.append((spare, pin_nets, key[1]))
    endpoints = []
    for local, (kind, name), pin in outputs:
        if kind == "flop":
            connections.append((assigned[("flop", name)], {"D": resolved(local)}, f"register {name}"))
        else:
            endpoints.append((name, pin, resolved(local)))
    for source_net, name in inverters:
        spare = take("INVx1_ASAP7_75t_R", None, patch.place_of_net(source_net))
        connections.append((spare, {"A": source_net, "Y": name}, "inverted input"))

    # A net whose loads lie beyond a few um of its driver gets a spare
    # buffer beside the driver, since the groups' gates are weak, and one
    # more at every hop on the way to its far loads. A point with no free
    # buffer within the search radius goes without.
    sinks_of = defaultdict(list)
    driver_of = {}
    driver_master = {}
    driver_name = {}
    for spare, pin_nets, what in connections:
        for pin, net in pin_nets.items():
            if cells[spare["master"]]["pins"][pin]["direction"] == "output":
                driver_of[net] = spare["place"]
                driver_master[net] = spare["master"]
                driver_name[net] = spare["name"]
            else:
                sinks_of[net].append(((spare["name"], pin), spare["place"]))
    for instance, pin, net in endpoints:
        sinks_of[net].append(((instance, pin), places[instance]))
    buffers = [master for master, kind in masters.items() if kind == "buf"]

    def take_buffer(point, radius):
        best = None
        for master in buffers:
            for spare in free[(master, None)]:
                gap = distance(spare["place"], point)
                if gap <= radius and (best is None or (gap, spare["name"]) < best[0]):
                    best = ((gap, spare["name"]), master, spare)
        if best is None:
            return None
        free[(best[1], None)].remove(best[2])
        return best[2]

    rewired = {}
    repeaters = []

    def need(item):
        net, sinks = item
        start = driver_of.get(net) or (patch.place_of_net(net) if net in base.driver else None)
        if start is None:
            return (0.0, net)
        points = [start] + [where for _, where in sinks]
        span = max(p[0] for p in points) - min(p[0] for p in points) \
            + max(p[1] for p in points) - min(p[1] for p in points)
        master = driver_master.get(net, "")
        return (-(span * WIRE_FF_PER_UM + len(sinks) * PIN_FF) / min(drive_limit(master), 100.0), net)

    # the nets whose drivers are the most overloaded take the buffers first
    for net, sinks in sorted(sinks_of.items(), key=need):
        if net in driver_of:
            start = driver_of[net]
        elif net in base.driver:
            start = patch.place_of_net(net)
        else:
            continue
        # An input port that the base leaves unread takes a buffer first,
        # wherever the nearest free one lies.
        port = net in base.driver and base.driver[net][0] == "port" and not base.loads.get(net)

        # A weak driver gets a buffer once its wire and pins pass its load.
        points_all = [start] + [where for _, where in sinks]
        span = max(p[0] for p in points_all) - min(p[0] for p in points_all) \
            + max(p[1] for p in points_all) - min(p[1] for p in points_all)
        load = span * WIRE_FF_PER_UM + len(sinks) * PIN_FF
        if net in driver_of:
            master = driver_master[net]
        elif net in base.driver and base.driver[net][0] != "port":
            master = base.kind[base.driver[net][0]][1]
            load += len(base.loads.get(net, [])) * PIN_FF
        else:
            master = ""
        crowded = load > drive_limit(master) or (net in driver_of and len(sinks) >= arguments.fanout)
        far = [(sink, where) for sink, where in sinks
               if port or crowded or distance(where, start) > arguments.near]
        if not far:
            continue
        end = (sum(where[0] for _, where in far) / len(far), sum(where[1] for _, where in far) / len(far))
        length = distance(start, end)
        points = [start]
        step = arguments.hop
        while step < length - arguments.hop / 2:
            fraction = step / length
            points.append((start[0] + (end[0] - start[0]) * fraction, start[1] + (end[1] - start[1]) * fraction))
            step += arguments.hop
        previous = net
        for index, point in enumerate(points):
            radius = math.inf if port and index == 0 else arguments.search * (2 if crowded and index == 0 else 1)
            buffer = take_buffer(point, radius)
            # Outside the tile a weak driver looks farther for its buffer,
            # while the tile keeps its short wires.
            if buffer is None and crowded and index == 0 and group_of.get(driver_name.get(net)) not in tile_groups:
                buffer = take_buffer(point, arguments.search * 4)
            if buffer is None:
                continue
            output = f"eco_rep_{len(repeaters)}"
            repeaters.append((buffer, previous, output))
            previous = output
        if previous != net:
            for sink, where in far:
                rewired[sink] = previous
    print(f"eco_cones: {len(repeaters)} repeaters on {len(set(r[1] for r in repeaters))} long nets")

    # ECO file
    used = defaultdict(int)
    with open(arguments.out, "w") as stream:
        stream.write("# generated by flow/scripts/eco_cones.py from the routed base and the synthesized\n")
        stream.write("# changed RTL; make eco-file writes it again and compares it with this copy\n")
        stream.write("#\n# spare    INSTANCE  MASTER  PIN=NET ...  (the spare's pins leave its tie net)\n")
        stream.write("# connect  INSTANCE  PIN  NET             (an existing pin moves to the net)\n\n")
        for spare, pin_nets, what in connections:
            terms = " ".join(f"{pin}={rewired.get((spare['name'], pin), net)}" for pin, net in sorted(pin_nets.items()))
            used[masters[spare["master"]]] += 1
            stream.write(f"spare    {spare['name']:<24} {spare['master']:<22} {terms}    # {what}\n")
        for buffer, source_net, output in repeaters:
            used[masters[buffer["master"]]] += 1
            stream.write(f"spare    {buffer['name']:<24} {buffer['master']:<22} A={source_net} Y={output}"
                         f"    # repeater\n")
        stream.write("\n")
        for instance, pin, net in endpoints:
            stream.write(f"connect  {instance:<48} {pin:<6} {rewired.get((instance, pin), net)}\n")
    summary = ", ".join(f"{count} {name}" for name, count in sorted(used.items()))
    print(f"eco_cones: {sum(used.values())} spares used ({summary}), {len(endpoints)} pins reconnected")


def verify_eco(arguments, eco_path, cells, macros, constant_ports, ignored):
    """The base with the ECO file applied, simulated on a third set of
    patterns against the new netlist, endpoint by endpoint."""
    netlist = Netlist(arguments.base)
    register_of = {}
    for line in open(eco_path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "spare":
            name = words[1]
            master, pins = netlist.instances[name]
            for term in words[3:]:
                pin, net = term.split("=")
                pins[pin] = [net]
            match = re.search(r"# register (\S+)", line)
            if match:
                register_of[name] = match.group(1)
        elif words[0] == "connect":
            netlist.instances[words[1]][1][words[2]] = [words[3]]
    plain = state_source(arguments.seed + ":verify")

    def states(key):
        if key.startswith("flop:") and key[5:] in register_of:
            return plain("flop:" + register_of[key[5:]])
        return plain(key)

    patched = Design(netlist, cells, macros, states, constant_ports)
    new = Design(Netlist(arguments.new), cells, macros, plain, constant_ports)
    spare_of = {register: spare for spare, register in register_of.items()}
    wrong = []
    for key, net in sorted(new.endpoints.items()):
        if any(re.fullmatch(pattern, key) for pattern in ignored):
            continue
        name, _, pin = key.partition("/")
        twin = f"{spare_of[name]}/{pin}" if name in spare_of else key
        if twin not in patched.endpoints:
            wrong.append(f"{key} (no twin)")
        elif patched.value[patched.endpoints[twin]] != new.value[net]:
            wrong.append(key)
    return wrong


def resolve_alias(alias, net):
    seen = 0
    while net in alias and seen < 100:
        net = alias[net]
        seen += 1
    return net


if __name__ == "__main__":
    sys.exit(main())
