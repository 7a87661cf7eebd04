#!/usr/bin/env python3
# ============================================================================
# mutant_copy.py
# Mutated copy of one RTL unit from a case file
# ============================================================================
"""Write the RTL of a mutant case into a folder and print its file list.

A case file holds one 'key = value' line a key. The edit replaces the text
'original' by 'mutated' on line 'line' of 'file', and the original text must
occur exactly once on that line. Every other file is used where it lies. A
harness, where the case names one, comes last in the list.
"""

import argparse
import pathlib
import sys

KEYS = ("draw", "number", "unit", "file", "line", "original", "mutated", "reset", "reset_level", "reset_cycles",
        "clocks")
OPTIONAL = {"harness": ""}


def read_case(path):
    case = dict(OPTIONAL)
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        key, equals, value = text.partition("=")
        if not equals:
            sys.exit(f"{path}:{number}: no '=' in '{text}'")
        case[key.strip()] = value.strip()
    missing = [key for key in KEYS if key not in case]
    if missing:
        sys.exit(f"{path}: missing {' '.join(missing)}")
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("out_dir")
    parser.add_argument("rtl_files", nargs="+")
    parser.add_argument("--field", help="print one field of the case and stop")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    if arguments.field:
        print(case[arguments.field])
        return

    # The case names its file by name alone, so that one case serves any
    # copy of the RTL folder.
    target = pathlib.Path(case["file"]).name
    sources = [pathlib.Path(name) for name in arguments.rtl_files]
    matches = [source for source in sources if source.name == target]
    if len(matches) != 1:
        sys.exit(f"{arguments.case}: {target} is not exactly one of the RTL files")
    source = matches[0]

    lines = source.read_text().splitlines(keepends=True)
    index = int(case["line"]) - 1
    if not 0 <= index < len(lines):
        sys.exit(f"{arguments.case}: {source} has no line {case['line']}")
    if lines[index].count(case["original"]) != 1:
        sys.exit(f"{arguments.case}: '{case['original']}' is not on {source}:{case['line']} exactly once")
    lines[index] = lines[index].replace(case["original"], case["mutated"])

    out_dir = pathlib.Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    mutated = out_dir / target
    mutated.write_text("".join(lines))
    files = [str(mutated.resolve()) if path == source else str(path.resolve()) for path in sources]
    if case["harness"]:
        files.append(str(pathlib.Path(case["harness"]).resolve()))
    print(" ".join(files))


if __name__ == "__main__":
    main()
