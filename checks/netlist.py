# -----------------------------------------------------------------------------
# netlist.py  Flat gate netlist and Liberty pin reader
# -----------------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\S")
REPEATERS = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")


class NetlistError(Exception):
    pass


def read_liberty(paths):
    """Pin directions and cell kinds by cell name."""
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for chunk in re.split(r"\bcell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk)
            if not name:
                raise NetlistError(f"{path}: unreadable cell header {chunk[:40]!r}")
            pins = {}
            for pin, direction in re.findall(
                    r'\b(?:pin|bus)\s*\(\s*"?([\w$]+)(?:\[[\d:]+\])?"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', chunk):
                pins[pin] = direction
            for pin in re.findall(r'\bpg_pin\s*\(\s*"?([\w$!]+)"?\s*\)', chunk):
                pins[pin] = "supply"
            kind = "comb"
            if re.search(r"\bff\s*\(", chunk):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", chunk):
                kind = "latch"
            elif "clock_gating_integrated_cell" in chunk:
                kind = "gate"
            cells[name.group(1)] = {"pins": pins, "kind": kind}
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}          # bit name -> direction
        self.widths = {}         # vector name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin bit: net bit})
        self.driver = {}         # net bit -> (instance or "PORT", pin)
        self.loads = {}          # net bit -> [(instance or "PORT", pin)]
        self.assigns = {}        # net bit -> source bit
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
        self.tokens = TOKEN.findall(modules[0])
        self.position = 0
        self.parse()
        self.connect()

    # Tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    # Statements

    def parse(self):
        self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while self.peek() is not None:
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.assigns[target] = source
            else:
                self.instance(keyword)

    def declaration(self, keyword):
        msb = lsb = None
        if self.peek().startswith("["):
            msb, lsb = self.range(self.take())
        while True:
            name = self.name(self.take())
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if keyword != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = keyword
            if self.take() == ";":
                break

    @staticmethod
    def range(token):
        numbers = [int(v) for v in re.findall(r"\d+", token)]
        return (numbers[0], numbers[-1])

    def bits(self, name, select=None):
        if select is not None:
            msb, lsb = self.range(select)
        elif name in self.widths:
            msb, lsb = self.widths[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:].replace("_", "")
            base = token.split("'")[1][0].lower()
            if base == "b":
                digits = value.rjust(width, "0")
            else:
                digits = format(int(value, 16 if base == "h" else 10), f"0{width}b")
            return [f"1'b{d}" for d in digits[-width:]]
        name = self.name(token)
        if self.peek() is not None and self.peek().startswith("["):
            return self.bits(name, self.take())
        return self.bits(name)

    def instance(self, cell):
        name = self.name(self.take())
        if cell not in self.cells:
            raise NetlistError(f"instance {name} of cell {cell} that no Liberty file holds")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    # Connectivity

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        direction = self.cells[cell]["pins"].get(base)
        if direction is None:
            raise NetlistError(f"cell {cell} has no pin {base} in Liberty")
        return direction

    def connect(self):
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("PORT", bit)
            else:
                self.loads.setdefault(bit, []).append(("PORT", bit))
        for target, source in self.assigns.items():
            self.loads.setdefault(source, []).append(("ASSIGN", target))
            self.driver[target] = ("ASSIGN", source)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == "supply":
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, instance):
        return self.cells[self.instances[instance][0]]["kind"]

    def through_repeaters(self, net, parity=0):
        """Loads of a net past buffers, inverters, delay cells and assigns,
        each with the number of inversions on the way."""
        found, seen, stack = [], set(), [(net, parity)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "ASSIGN":
                    stack.append((pin, parity))
                    continue
                if instance != "PORT":
                    cell, pins = self.instances[instance]
                    if REPEATERS.match(cell):
                        output = pins.get("X", pins.get("Y"))
                        if output is not None:
                            stack.append((output, parity ^ cell.startswith("sg13g2_inv")))
                        continue
                found.append((instance, pin, parity))
        return found

    def source(self, net, parity=0):
        """Driver of a net before buffers, inverters, delay cells and assigns."""
        for _ in range(10000):
            instance, pin = self.driver.get(net, (None, None))
            if instance == "ASSIGN":
                net = pin
                continue
            if instance in (None, "PORT"):
                return instance, pin if instance else net, parity
            cell, pins = self.instances[instance]
            if not REPEATERS.match(cell):
                return instance, pin, parity
            parity ^= cell.startswith("sg13g2_inv")
            net = pins["A"]
        raise NetlistError(f"repeater loop behind {net}")

    def clock(self, instance):
        """Clock port of a register, through repeaters and clock gates."""
        net = self.instances[instance][1].get("CLK")
        for _ in range(100):
            if net is None:
                return None
            driver, pin, _ = self.source(net)
            if driver == "PORT":
                return pin
            if driver is None or self.kind(driver) != "gate":
                return None
            net = self.instances[driver][1].get("CLK")
        return None
