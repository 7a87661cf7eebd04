#!/usr/bin/env python3
# ============================================================================
# macro_lib_nopower.py
# Macro Liberty copy without power groups
# ============================================================================
"""Write a copy of a macro's Liberty file without its power groups.

The IR-drop analysis takes the specified power of each macro, so the
kit's own internal and leakage power must not be added to it. Timing,
pins and every other group stay as they are.
"""

import argparse
import pathlib
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")


def strip_groups(text):
    out = []
    position = 0
    pattern = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS))
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:line_start])
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise ValueError("unbalanced braces after %s" % match.group(1))
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
    stripped = "".join(out)
    stripped = re.sub(r"(\bcell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0", stripped)
    return stripped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()

    text = args.source.read_text()
    stripped = strip_groups(text)
    if re.search(r"\b(%s)\s*\(" % "|".join(POWER_GROUPS), stripped):
        sys.exit("power group left in %s" % args.target)
    if stripped.count("timing") != text.count("timing"):
        sys.exit("timing groups changed in %s" % args.target)
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(stripped)


if __name__ == "__main__":
    main()
