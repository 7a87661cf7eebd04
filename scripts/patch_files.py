#!/usr/bin/env python3
# ============================================================================
# patch_files.py
# One file's part of a unified patch
# ============================================================================
"""Print the part of a unified patch that changes the named files."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--only", nargs="+", required=True, help="paths as the patch's b/ side names them")
    arguments = parser.parse_args()

    parts = re.split(r"(?m)^(?=diff )", open(arguments.patch).read())
    found = {}
    for part in parts:
        match = re.search(r"(?m)^\+\+\+ b/(\S+)", part)
        if match and match.group(1) in arguments.only:
            found[match.group(1)] = part
    missing = [name for name in arguments.only if name not in found]
    if missing:
        sys.exit(f"patch_files: {arguments.patch} changes no {' '.join(missing)}")
    sys.stdout.write("".join(found[name] for name in arguments.only))
    return 0


if __name__ == "__main__":
    sys.exit(main())
