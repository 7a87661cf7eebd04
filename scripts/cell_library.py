# ============================================================================
# cell_library.py
# Kit cell functions from Liberty and classes from LEF
# ============================================================================

import gzip
import re

GROUP = re.compile(r"^(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?\s*$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.internal = []
        self.functions = {}
        self.flops = []
        self.latches = []
        self.gating = None
        self.gate_pins = {}

    @property
    def is_flop(self):
        return bool(self.flops)

    @property
    def clock_pin(self):
        """Pin that clocks the first flop, and whether it is inverted."""
        if not self.flops:
            return None, False
        clocked_on = self.flops[0]["clocked_on"].replace(" ", "")
        return clocked_on.lstrip("!"), clocked_on.startswith("!")

    @property
    def is_clock_gate(self):
        return self.gating is not None

    def single_input_function(self):
        """'buffer' or 'inverter' for a one-input, one-output cell."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flops or self.latches:
            return None
        function = self.functions.get(self.outputs[0], "").replace(" ", "")
        pin = self.inputs[0]
        if function in (pin, "(%s)" % pin):
            return "buffer"
        if function in ("!" + pin, "(!%s)" % pin, pin + "'"):
            return "inverter"
        return None


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def read_liberty(paths, cells=None):
    """Cells of the Liberty files, keyed by name. The first file that
    defines a cell wins."""
    cells = {} if cells is None else cells
    for path in paths:
        stack = []
        cell = None
        pin = None
        sequential = None
        with open_text(path) as stream:
            for raw in stream:
                line = raw.strip()
                if not line or line.startswith(("/*", "*")):
                    continue
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), unquote(match.group(2))
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name) if name not in cells else None
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            pin = name
                        elif kind in ("ff", "latch"):
                            sequential = {"state": [unquote(part) for part in name.split(",")]}
                            (cell.flops if kind == "ff" else cell.latches).append(sequential)
                    if line.endswith("}"):
                        stack.pop()
                    continue
                closers = line.split('"')[-1].count("}")
                for _ in range(closers):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1 and cell is not None:
                        cells[cell.name] = cell
                        cell = None
                    elif kind == "pin" and len(stack) == 2:
                        pin = None
                    elif kind in ("ff", "latch") and len(stack) == 2:
                        sequential = None
                if closers:
                    continue
                if cell is None:
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                key, value = match.group(1), unquote(match.group(2))
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.gating = value
                elif depth == 3 and pin is not None:
                    if key == "direction":
                        {"input": cell.inputs, "output": cell.outputs,
                         "internal": cell.internal}.get(value, []).append(pin)
                    elif key in ("function", "state_function"):
                        cell.functions[pin] = value
                    elif key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                 "clock_gate_test_pin", "clock_gate_out_pin") and value == "true":
                        cell.gate_pins[key.replace("clock_gate_", "").replace("_pin", "")] = pin
                elif depth == 3 and sequential is not None:
                    sequential[key] = value
    return cells


def lef_macro_lines(paths):
    """Each line inside a MACRO of the LEF files, as its macro and words."""
    for path in paths:
        macro = None
        with open_text(path) as stream:
            for raw in stream:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif macro is not None:
                    yield macro, words


def read_lef_sizes(paths):
    """MACRO name to its width and height, in um."""
    sizes = {}
    for macro, words in lef_macro_lines(paths):
        if words[0] == "SIZE" and len(words) >= 4:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_classes(paths):
    """MACRO name to its CLASS, such as 'CORE', 'CORE WELLTAP' or 'BLOCK'."""
    classes = {}
    for macro, words in lef_macro_lines(paths):
        if words[0] == "CLASS" and macro not in classes:
            classes[macro] = " ".join(word for word in words[1:] if word != ";")
    return classes


def vt_flavour(master):
    match = VT_SUFFIX.search(master)
    return VT_NAMES[match.group(1)] if match else None
