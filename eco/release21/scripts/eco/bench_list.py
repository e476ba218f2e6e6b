#!/usr/bin/env python3
"""One entry a line from a design file: bench runs, RTL files, bench files or include folders."""
import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("runs", "rtl", "bench", "includes"):
    sys.exit("usage: bench_list.py DESIGN.json runs|rtl|bench|includes")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
entries = {
    "runs": design["bench"]["plusargs"],
    "rtl": design["files"],
    "bench": design["bench"]["files"],
    "includes": design["inc"] + design["bench"]["inc"],
}[sys.argv[2]]
print("\n".join(entries))
