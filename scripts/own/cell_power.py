# Standard-cell power from a sign-off run (python3; OWN_SIGNOFF, OWN_DB, OWN_CELL_POWER_MW)
import hashlib
import json
import os
import re
import sys

NAME = "cell_power"
OUT = os.environ.get("OWN_DIR", "build/own")
AGREEMENT_MW = 0.01
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

os.makedirs(OUT, exist_ok=True)


def result(verdict, figure):
    line = f"OWN {NAME}: {verdict} {figure}"
    print(line)
    with open(os.path.join(OUT, f"{NAME}.txt"), "w") as summary:
        summary.write(line + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


def required(variable):
    value = os.environ.get(variable, "")
    if not value:
        result("FAIL", f"{variable} is not set")
    return value


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        result("FAIL", f"missing input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


folder = required("OWN_SIGNOFF")
database = readable(required("OWN_DB"))
try:
    limit = float(required("OWN_CELL_POWER_MW"))
except ValueError:
    result("FAIL", f"OWN_CELL_POWER_MW is '{os.environ['OWN_CELL_POWER_MW']}', not a number")

# the sign-off's figures, and its power check
report_path = readable(os.path.join(folder, "report.json"))
try:
    with open(report_path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    result("FAIL", f"{report_path} is not readable JSON ({error})")
figures = report.get("figures", {})
power_check = report.get("checks", {}).get("power")
if not power_check:
    result("FAIL", f"{report_path} has no power check")
if power_check.get("status") != "pass":
    result("FAIL", f"the sign-off's power check is '{power_check.get('status')}' in {report_path}")
for figure in ("power_mw", "macro_power_mw"):
    if not isinstance(figures.get(figure), (int, float)):
        result("FAIL", f"{report_path} has no figure {figure}")
total_mw = figures["power_mw"]
macro_mw = figures["macro_power_mw"]
conditions = next((item.get("text", "") for item in power_check.get("items", []) if item.get("name") == "total"), "")
match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", conditions)
if not match:
    result("FAIL", f"unparsed power item 'total' in {report_path}: '{conditions}'")
workload, mode, corner = match.groups()
if corner != "TT":
    result("FAIL", f"the sign-off's power is at corner {corner}, the bar is at TT")

# The report must be of this layout: the run's power was computed on its copy of the database.
run_copy = readable(os.path.join(folder, "layout", "final.odb"))
if sha256(run_copy) != sha256(database):
    result("FAIL", f"{report_path} is not of {database} (the run's {run_copy} differs)")

# The same share from the power report by instance. The macros are the sign-off's own list;
# every other cell must be a kit standard cell, so that nothing unknown is counted either way.
macros = {item["name"].split("/", 1)[1] for item in report.get("checks", {}).get("macros", {}).get("items", [])
          if item.get("name", "").startswith("lef/")}
if not macros:
    result("FAIL", f"{report_path} names no macro in its macros check")
instances_path = readable(os.path.join(folder, "power", "instances.tsv"))
cell_w = 0.0
macro_w = 0.0
counts = {"cells": 0, "macros": 0}
with open(instances_path) as file:
    header = file.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        result("FAIL", f"{instances_path} does not begin with the expected header")
    for number, line in enumerate(file, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power = float(fields[5])
        except ValueError:
            result("FAIL", f"unparsed line {number} of {instances_path}: {line.strip()}")
        if fields[1] in macros:
            macro_w += power
            counts["macros"] += 1
        elif STANDARD_CELL.search(fields[1]):
            cell_w += power
            counts["cells"] += 1
        else:
            result("FAIL", f"{fields[0]} in {instances_path} is a {fields[1]}, neither a macro nor a kit cell")
if not counts["cells"] or not counts["macros"]:
    result("FAIL", f"{instances_path} lists {counts['cells']} cells and {counts['macros']} macros")

report_cell_mw = total_mw - macro_mw
listed_cell_mw = 1e3 * cell_w
if abs(report_cell_mw - listed_cell_mw) > AGREEMENT_MW:
    result("FAIL", f"standard-cell power {report_cell_mw:.3f} mW from the report's figures and {listed_cell_mw:.3f} mW "
                   f"from {instances_path} differ by more than {AGREEMENT_MW} mW")

figure = (f"{report_cell_mw:.2f} mW at {corner} on {workload} in {mode} (power_mw {total_mw:.2f} less macro_power_mw "
          f"{macro_mw:.2f}; sum over {counts['cells']} non-macro instances in power/instances.tsv {listed_cell_mw:.2f}), "
          f"limit {limit:g} mW, {report_path}")
result("PASS" if report_cell_mw <= limit else "FAIL", figure)
