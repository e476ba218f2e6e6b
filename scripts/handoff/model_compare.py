"""Port slacks of the Liberty views in a wrapper against the flat block's, by interface."""
import csv
import math
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
# interfaces with a port budget; every other port (clocks, resets, scan) is listed apart
INTERFACES = [
    ("AXI read master", lambda name: name.startswith("axi_") and name != "axi_rst_n"),
    ("commands and completions", lambda name: name.startswith(("cmd_", "cpl_"))),
    ("MAC port 0", lambda name: name.startswith("mac0_")),
    ("MAC port 1", lambda name: name.startswith("mac1_")),
    ("register ring", lambda name: name.startswith("ring_") and name not in ("ring_clk", "ring_rst_n")),
]


def number(text):
    return float(text) if text not in ("", "-") else math.nan


def interface(name):
    for label, test in INTERFACES:
        if test(name):
            return label
    return None


def worst(values):
    values = [value for value in values if not math.isnan(value)]
    return min(values) if values else math.nan


def spread(values):
    values = [abs(value) for value in values if not math.isnan(value)]
    return max(values) if values else math.nan


def main():
    out = Path(sys.argv[1])
    summary = []
    table = []
    faults = []
    for corner, code in CORNERS.items():
        path = out / "model" / f"{corner}.tsv"
        if not path.is_file():
            faults.append(f"no model result at {code}")
            continue
        rows = list(csv.DictReader(open(path), delimiter="\t"))
        groups = {}
        for row in rows:
            label = interface(row["port"])
            if label:
                groups.setdefault(label, []).append(row)
        if len(groups) != len(INTERFACES):
            faults.append(f"{code}: an interface has no port")
        every_setup, every_hold = [], []
        for label, _ in INTERFACES:
            members = groups.get(label, [])
            fields = {key: [number(row[key]) for row in members] for key in rows[0] if key.endswith("_ps")}
            every_setup += fields["setup_difference_ps"]
            every_hold += fields["hold_difference_ps"]
            table.append([code, label, len(members),
                          worst(fields["flat_setup_ps"]), worst(fields["model_setup_ps"]), spread(fields["setup_difference_ps"]),
                          worst(fields["flat_hold_ps"]), worst(fields["model_hold_ps"]), spread(fields["hold_difference_ps"])])
        budgeted = sum(len(members) for members in groups.values())
        compared = sum(not math.isnan(value) for value in every_setup + every_hold)
        if compared == 0:
            faults.append(f"{code}: no port slack to compare")
        summary.append(f"{code} {budgeted} ports, largest difference {spread(every_setup):.1f} ps setup, {spread(every_hold):.1f} ps hold")

    with open(out / "model_check.tsv", "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t")
        writer.writerow(["corner", "interface", "ports", "flat_setup_ps", "model_setup_ps", "largest_setup_difference_ps",
                         "flat_hold_ps", "model_hold_ps", "largest_hold_difference_ps"])
        for row in table:
            writer.writerow([f"{value:.1f}" if isinstance(value, float) else value for value in row])

    verdict = "FAIL" if faults else "DONE"
    detail = f"; {', '.join(faults)}" if faults else ""
    print(f"HANDOFF model_check: {verdict} {'; '.join(summary)}{detail}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
