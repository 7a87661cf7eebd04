#!/usr/bin/env python3
# ============================================================================
# draws_design.py
# Release 1.4's design file without its listed bench runs
# ============================================================================
"""Write the design file of release 1.4's draw configuration: release 1.4's
design file with the named bench runs left out, or check a written copy."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--leave-out", nargs="+", required=True, help="plusargs entries such as +test=resets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the output file instead of writing it")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    runs = design["bench"]["plusargs"]
    missing = [run for run in arguments.leave_out if run not in runs]
    if missing:
        sys.exit(f"draws_design: {arguments.design} has no run {' '.join(missing)}")
    design["bench"]["plusargs"] = [run for run in runs if run not in arguments.leave_out]
    text = json.dumps(design, indent=2) + "\n"

    if arguments.check:
        if open(arguments.output).read() != text:
            print(f"draws_design: FAIL, {arguments.output} is not {arguments.design} without {' '.join(arguments.leave_out)}")
            return 1
        print(f"draws_design: PASS, {arguments.output} is {arguments.design} without {' '.join(arguments.leave_out)}")
        return 0
    open(arguments.output, "w").write(text)
    print(f"draws_design: {len(design['bench']['plusargs'])} runs to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
