#!/usr/bin/env python3
#==============================================================================
# rtl_files.py : RTL file list for synthesis
#==============================================================================
import json
import pathlib
import sys

rtl_dir = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "rtl")
design = pathlib.Path("design.json")

# Every SystemVerilog file of the folder, packages first. design.json gives
# the order of the files that it lists, also in a patched copy of rtl/; a
# file that it misses comes after them, and a warning names it.
packages = sorted(rtl_dir.glob("*_pkg.sv"))
found = packages + sorted(path for path in rtl_dir.glob("*.sv") if path not in packages)
ordered = []
if design.exists():
    ordered = [rtl_dir / pathlib.Path(name).name for name in json.loads(design.read_text())["files"]]
    missing = [path for path in found if path not in ordered]
    if missing:
        print("rtl_files: design.json lacks " + " ".join(map(str, missing)), file=sys.stderr)
    missing_packages = [path for path in missing if path in packages]
    ordered = ordered[:1] + missing_packages + ordered[1:] + [path for path in missing if path not in packages]
else:
    ordered = found
print(" ".join(str(path) for path in ordered))
