#!/usr/bin/env python3
"""Design file of the patched copy, written from design.json and the patches of eco/.

A patch may name a bench run of its own in a line of its leading text, before the first file:

    # bench test: test=NAME,seed=N

The patches of release 2.1 name none. Their steps run at the end of release 2.0's runs, because
the sign-off design check allows twelve runs and release 2.0 has twelve.
"""
import argparse
import json
import re
import sys
from pathlib import Path

GENERATOR = "scripts/eco/design_json.py"
RUN_LINE = re.compile(r"^#\s*bench test:\s*(\S+)\s*$")
MOST_RUNS = 12


def patch_runs(path):
    runs = []
    for line in path.read_text().splitlines():
        if line.startswith(("diff ", "--- ", "Index: ")):
            break
        match = RUN_LINE.match(line)
        if match:
            words = []
            for setting in match[1].split(","):
                if not re.fullmatch(r"\w+=[\w.-]+", setting):
                    sys.exit(f"{GENERATOR}: {path}: cannot read '{match[1]}' as test=NAME,seed=N")
                words.append("+" + setting)
            runs.append(" ".join(words))
    return runs


def moved(name, source, rtl):
    if rtl is not None and name.startswith("rtl/"):
        path = Path(rtl) / name[len("rtl/"):]
    else:
        path = Path(source) / name
    if not path.exists():
        sys.exit(f"{GENERATOR}: {path} does not exist")
    return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--source", required=True, help="the patched copy")
    parser.add_argument("--rtl", help="take the RTL from this folder instead of the copy's")
    parser.add_argument("--output", required=True)
    parser.add_argument("patches", nargs="*", type=Path)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.base).read_text())
    bench = design["bench"]
    design["files"] = [moved(name, arguments.source, arguments.rtl) for name in design["files"]]
    design["inc"] = [moved(name, arguments.source, arguments.rtl) for name in design["inc"]]
    bench["files"] = [moved(name, arguments.source, None) for name in bench["files"]]
    bench["inc"] = [moved(name, arguments.source, None) for name in bench["inc"]]
    bench["data"] = [moved(name, arguments.source, None) for name in bench["data"]]
    design["model"] = moved(design["model"], arguments.source, None)

    for patch in arguments.patches:
        for run in patch_runs(patch):
            if run in bench["plusargs"]:
                sys.exit(f"{GENERATOR}: {patch} adds the run '{run}', which the design already has")
            bench["plusargs"].append(run)
    if len(bench["plusargs"]) > MOST_RUNS:
        print(f"{GENERATOR}: note: {len(bench['plusargs'])} bench runs, more than the {MOST_RUNS} that the "
              "sign-off design check allows", file=sys.stderr)
    design["generated_by"] = f"{GENERATOR} from {arguments.base} and " + (
        ", ".join(str(patch) for patch in arguments.patches) or "no patch")

    text = json.dumps(design, indent=2) + "\n"
    output = Path(arguments.output)
    if not output.exists() or output.read_text() != text:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)
    print(f"{GENERATOR}: {output}, {len(bench['plusargs'])} bench runs", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
