#!/usr/bin/env python3
# Expected saving of each release 3.0 lever, from the analysis tables and the layout's work files
import collections
import os
import re
import statistics
import sys

signoff = os.environ.get("ANALYSIS_SIGNOFF", "")
work = os.environ.get("ANALYSIS_WORK", "build/analysis/work")
tables = os.environ.get("ANALYSIS_TABLES", "build/analysis/tables")
SLACK_PS = 100.0
GATE = "ICGx1_ASAP7_75t_L"


def rows(path):
    if not os.path.isfile(path):
        sys.exit(f"analysis: missing {path}")
    with open(path) as file:
        lines = [line for line in file if not line.startswith("#")]
    header = lines[0].rstrip("\n").split("\t")
    return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in lines[1:]]


def table(name):
    return rows(os.path.join(tables, name))


cells = {row["instance"]: row for row in rows(os.path.join(work, "cells.tsv"))}
power = {row["instance"]: [float(row[key]) * 1e3 for key in ("internal_w", "leakage_w", "total_w")]
         for row in rows(os.path.join(signoff, "power/instances.tsv"))}
masters = {row["master"]: float(row["area_um2"]) for row in rows(os.path.join(work, "masters.tsv"))}
owned = rows(os.path.join(work, "hold_owner.tsv"))
owner = {row["buffer"]: row["class"] for row in owned}
from_port = {row["buffer"] for row in owned if row["from_port"] == "1"}
gate_area = masters[GATE]
levers = []

# SRAM clock gates: the model's clock energy in the cycles without an access, and the branch
# buffers behind each gate, less twelve gates
srams = [row for row in table("sram_access.tsv") if row["gated_off_share"]]
model = sum(float(row["clock_mw"]) * float(row["gated_off_share"]) for row in srams)
cells_mw = sum(float(row["branch_buffers_mw"]) * float(row["gated_off_share"]) - float(row["gate_mw"]) for row in srams)
levers.append(["SRAM clock gates (enable exactly ce)", -cells_mw, -model, 12 * gate_area,
               "clock_mw x gated_off_share per macro (sram_access.tsv); enable logic not counted"])

# Scan links re-ordered by clock arrival within each chain, leaf by leaf: a chain then crosses
# between leaves once per leaf it visits, and every other link lies within a leaf. A link needs a
# buffer when its slack less the buffers' delay is under the repair margin (today's links follow
# this within a few percent), and each re-ordered link takes the share of today's links of its
# kind that need one: within a leaf, or between leaves with capture earlier than launch.
links = {row["endpoint"].rsplit("/", 1)[0]: row["launch"] for row in rows(os.path.join(work, "scan_links.tsv"))}
successor = {launch: capture for capture, launch in links.items()}
chains = []
for launch in [launch for launch in successor if launch.startswith("port ")]:
    chain = []
    flop = successor[launch]
    while flop is not None and len(chain) <= len(links):
        chain.append(flop)
        flop = successor.get(flop)
    chains.append(chain)
crossings = sum(len({cells[flop]["leaf_net"] for flop in chain}) for chain in chains)
bare = collections.defaultdict(list)
for path in rows(os.path.join(work, "hold_shift.tsv")):
    if not path["endpoint"].endswith("/SI"):
        continue
    capture = path["endpoint"].rsplit("/", 1)[0]
    launch = path["startpoint"].rsplit("/", 1)[0]
    tree = float(path["capture_ps"]) - float(path["launch_late_ps"])
    if launch in cells and cells[launch]["leaf_net"] == cells[capture]["leaf_net"]:
        kind = "within"
    else:
        kind = "earlier" if tree <= 0 else "later"
    bare[kind].append(float(path["slack_ps"]) - float(path["hold_delay_ps"]))


def needing(kind, margin):
    return sum(value < margin for value in bare[kind]) / len(bare[kind])


scan = next(row for row in table("hold_classes.tsv") if row["class"] == "scan input")
scan_buffers = int(scan["buffers"])
per_buffer_mw = sum(power[name][2] for name, kind in owner.items() if kind == "scan input") / scan_buffers
per_buffer_um2 = float(scan["buffer_area_um2"]) / scan_buffers
today = sum(needing(kind, 20) * len(bare[kind]) for kind in bare)
for margin, lever in ((20, "scan-link re-order"), (10, "scan-link re-order with a 10 ps scan margin")):
    after = needing("within", margin) * (len(links) - crossings) + needing("earlier", margin) * crossings
    saved = today - after
    levers.append([lever, -saved * per_buffer_mw, 0.0, -saved * per_buffer_um2,
                   f"{len(chains)} chains visit {crossings} leaves; links needing a buffer at {margin} ps: within a leaf "
                   f"{100 * needing('within', margin):.0f}%, between leaves with capture earlier "
                   f"{100 * needing('earlier', margin):.0f}%; {after:.0f} links left of {today:.0f}"])
margin = {row["margin_ps"]: row for row in table("hold_margin.tsv")}
levers.append(["scan margin 10 ps alone, chains as today", -int(margin["10"]["scan_buffers"]) * per_buffer_mw, 0.0,
               -float(margin["10"]["scan_area_um2"]), "hold_margin.tsv"])

# SRAM-input and functional hold: at most every buffer of the class. A launch cell can be sized
# only between registers, so the functional class leaves out the buffers on paths from ports.
for kind, lever, keep in (("SRAM input", "SRAM-input hold means", set()),
                          ("functional D", "functional short-path hold by sizing or Vt", from_port)):
    names = [name for name, value in owner.items() if value == kind and name not in keep]
    levers.append([lever + " (ceiling)", -sum(power[name][2] for name in names), 0.0,
                   -sum(masters[cells[name]["master"]] for name in names),
                   f"all {len(names)} buffers of the class{' between registers' if keep else ''} removed at no cost"])

# recover_power and slower Vt on cells with at least SLACK_PS of setup slack at SS: each cell at
# the smallest permitted drive of its function and Vt, its internal power and leakage scaled by
# area; SLVT cells at LVT with the design's own leakage ratio of LVT to SLVT cells of one function
family = re.compile(r"^(.+?)x(\d+(?:p\d+)?f?)_ASAP7_75t_(SL|L|R)$")
smallest = {}
for master, area in masters.items():
    match = family.match(master)
    if match and "p" not in match[2]:
        key = (match[1], match[3])
        smallest[key] = min(area, smallest.get(key, area))
slack = {row["instance"]: float(row["slack_ps"]) for row in rows(os.path.join(work, "slack_setup_ss.tsv"))}
leakage = collections.defaultdict(list)
for name, cell in cells.items():
    match = family.match(cell["master"])
    if match and cell["class"] == "logic":
        leakage[(match[1], match[3])].append(power[name][1])
ratios = [statistics.fmean(leakage[(function, "L")]) / statistics.fmean(leakage[(function, "SL")])
          for function, vt in leakage if vt == "SL" and leakage.get((function, "L"))]
ratio = statistics.median(ratios) if ratios else 1.0
area_saved = mw_saved = leak_saved = 0.0
candidates = slvt = 0
for name, cell in cells.items():
    match = family.match(cell["master"])
    if cell["class"] not in ("logic", "repair buffer", "port buffer") or not match or slack.get(name, 0.0) < SLACK_PS:
        continue
    area = masters[cell["master"]]
    least = smallest.get((match[1], match[3]), area)
    if least < area:
        candidates += 1
        area_saved += area - least
        mw_saved += (power[name][0] + power[name][1]) * (1 - least / area)
    if match[3] == "SL":
        slvt += 1
        leak_saved += power[name][1] * (1 - ratio)
levers.append([f"recover_power, downsizing ({candidates} cells with {SLACK_PS:.0f} ps at SS)", -mw_saved, 0.0, -area_saved,
               "internal power and leakage scaled by area; slew, load and hold limits not checked"])
levers.append([f"slower Vt ({slvt} SLVT cells with {SLACK_PS:.0f} ps at SS to LVT)", -leak_saved, 0.0, 0.0,
               f"leakage only, LVT at {100 * ratio:.0f}% of SLVT by the design's own cells"])

# clock gates on flip-flop groups
candidates = table("gate_candidates.tsv")
groups = next(row for row in candidates if row["register"].startswith("all "))
count = int(re.match(r"all (\d+)", groups["register"])[1])
levers.append([f"clock gates on flip-flop groups ({count} gates, upper)", -float(groups["saving_upper_mw"]), 0.0,
               count * gate_area, "gate_candidates.tsv, each gate enabled only when its busiest bit changes"])
levers.append([f"clock gates on flip-flop groups ({count} gates, lower)", -float(groups["saving_lower_mw"]), 0.0,
               count * gate_area, "gate_candidates.tsv, each gate enabled whenever any bit could change"])

with open(os.path.join(tables, "levers.tsv"), "w") as out:
    out.write("# generated by scripts/analysis/levers.py from the tables beside it and the layout's work files\n")
    out.write("lever\tcell_mw\tsram_model_mw\tarea_um2\tbasis\n")
    for lever, cell_mw, model_mw, area, basis in levers:
        out.write(f"{lever}\t{cell_mw:.3f}\t{model_mw:.3f}\t{area:.1f}\t{basis}\n")
for lever in levers:
    print(f"{lever[0]}: {lever[1]:+.3f} mW cells, {lever[2]:+.3f} mW SRAM model, {lever[3]:+.1f} um2")
