# ============================================================================
# netlist_text.py
# Cell instances of a flat netlist, as text spans
# ============================================================================
"""Instances of a netlist written by the place-and-route tool, each with
its master, name, pin connections and span in the text, so that an edit
changes one instance and leaves the rest of the file as it was."""

import re

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Instance:
    def __init__(self, match):
        self.master = match.group(1)
        self.name = match.group(2).lstrip("\\")
        self.text_name = match.group(2)
        self.pins = dict(PIN.findall(match.group(3)))
        self.span = match.span()


def instances(text):
    return [Instance(match) for match in INSTANCE.finditer(text)]


def write_instance(master, text_name, pins):
    connections = ",\n    ".join(".%s(%s)" % pin for pin in pins.items())
    return " %s %s (%s);" % (master, text_name + (" " if text_name.startswith("\\") else ""), connections)


def replace(text, edits):
    """Text with each (span, new text) of edits put in."""
    pieces = []
    position = 0
    for (start, end), new in sorted(edits):
        pieces += [text[position:start], new]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def register_instance(found, register):
    """Instance of a register bit, named with or without synthesis's own suffix."""
    return [instance for instance in found
            if instance.name == register or instance.name.startswith(register + "$")]
