# ============================================================================
# flat_netlist.py
# Reader of a flat gate-level Verilog netlist
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def loads(self):
        """Net to the (instance, pin) pairs that it reaches."""
        table = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                table.setdefault(net, []).append((name, pin))
        return table


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.netlist = Netlist()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError("netlist: expected '%s', found '%s' at token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits_of(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self):
        """One connection as a list of bits, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits_of(name, (high, low))
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return self.bits_of(name, self.netlist.widths.get(name))

    def declaration(self, kind):
        span = self.range()
        while True:
            name = identifier(self.take())
            if span is not None:
                self.netlist.widths[name] = span
            if kind in ("input", "output", "inout"):
                for bit in self.bits_of(name, span):
                    self.netlist.ports[bit] = kind
            if self.take() == ";":
                return

    def instance(self, master):
        name = identifier(self.take())
        if self.peek() == "[":
            self.range()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            bits = self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.instances[name] = (master, pins)

    def parse(self):
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                self.netlist.name = identifier(self.take())
                self.skip_statement()
            elif token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                self.netlist.assigns.extend(zip(target, source))
            elif token == "endmodule":
                break
            elif token not in KEYWORDS:
                if self.peek() == "#":
                    raise ValueError("netlist: parameters on %s are not read" % token)
                self.instance(identifier(token))
        return self.netlist


def read_netlist(path):
    with open(path) as stream:
        return Parser(stream.read()).parse()
