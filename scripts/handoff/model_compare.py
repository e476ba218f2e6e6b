"""Port slacks of the Liberty models in a wrapper against the flat block's, at every grid point.

usage: model_compare.py OUT_DIR RUN_NAME FLAT_CHECK_DIR FLAT_GRID_DIR EARLY_MODEL LATE_MODEL
(% in a model's name stands for the corner)

A model is optimistic at a port when its slack in a check is larger than the flat block's. Every
functional port is compared in each check (setup and hold of inputs, max and min of outputs), for
the rising and falling data and for the worse of the two, at every point of the grid (input
driver and port load) at SS and FF. More than LIMIT_PS of optimism anywhere fails, and so does a
port, check, point or row that one side has and the other lacks, or an arc that only one file of
an early and late pair has (OpenSTA then takes the other's). FLAT_CHECK_DIR gives the ports and
their directions (the stand-alone SDC's own flat session).
"""
import csv
import re
import sys
from pathlib import Path

LIMIT_PS = 2.0
CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("core_clk", "mac_clk", "ring_clk")
INTERFACES = [
    ("west AXI read master", lambda name: name.startswith("axi_") and name != "axi_rst_n"),
    ("west commands and completions", lambda name: name.startswith(("cmd_", "cpl_"))),
    ("east MAC ports", lambda name: name.startswith(("mac0_", "mac1_"))),
    ("north register ring", lambda name: name.startswith("ring_") and name not in ("ring_clk", "ring_rst_n")),
    ("resets", lambda name: name.endswith("_rst_n")),
]
CHECKS = {"input": (("setup", "setup"), ("hold", "hold")), "output": (("setup", "max"), ("hold", "min"))}
GRID_COLUMNS = ["driver", "load_ff", "port", "direction", "setup_rise_ps", "setup_fall_ps", "hold_rise_ps",
                "hold_fall_ps"]


def interface(name):
    for label, test in INTERFACES:
        if test(name):
            return label
    return None


def number(text):
    return None if text in ("", "-") else float(text)


def ports_table(path):
    if not path.is_file():
        return None
    rows = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        for column in ("port", "direction", "setup_ps", "hold_ps"):
            if row.get(column) is None:
                raise ValueError(f"{path} has no {column} in line {len(rows) + 2}")
        rows[row["port"]] = row
    return rows


def grid_table(path):
    if not path.is_file():
        return None
    rows = {}
    for line, row in enumerate(csv.DictReader(open(path), delimiter="\t"), start=2):
        for column in GRID_COLUMNS:
            if row.get(column) is None:
                raise ValueError(f"{path} has no {column} in line {line}")
        try:
            load = float(row["load_ff"])
        except ValueError:
            raise ValueError(f"{path} has no load in line {line}")
        rows[(row["driver"], load, row["port"])] = row
    return rows


def arcs(path):
    """Pin, related pin, timing type and tables of every timing group of a Liberty model."""
    text = path.read_text()
    found = set()
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            tables = tuple(sorted(re.findall(r"\b(\w+)\([^)]*\)\s*\{", body)))
            found.add((pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "", tables))
    return found


def worse(first, second):
    values = [value for value in (first, second) if value is not None]
    return min(values) if values else None


def point_name(point):
    return f"{point[0]} {point[1]:g} fF"


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    out, name = Path(sys.argv[1]), sys.argv[2]
    flat_check, flat_grid = Path(sys.argv[3]), Path(sys.argv[4])
    early_model, late_model = sys.argv[5], sys.argv[6]
    faults = []
    optimistic = []
    summary = []
    spread = {}
    by_point = {}
    excluded = {}
    points = []

    for corner, code in CORNERS.items():
        early, late = Path(early_model.replace("%", corner)), Path(late_model.replace("%", corner))
        if not early.is_file() or not late.is_file():
            faults.append(f"{code}: no model {early if not early.is_file() else late}")
        elif early.resolve() != late.resolve():
            early_arcs, late_arcs = arcs(early), arcs(late)
            if not late_arcs:
                faults.append(f"{code}: no timing group found in {late}")
            for arc in sorted(early_arcs ^ late_arcs)[:5]:
                faults.append(f"{code}: {arc[0]} {arc[2]} from {arc[1] or 'no pin'} is in one model of the pair only")
        paths = {"flat port slacks": flat_check / f"func_{corner}.ports.tsv",
                 "flat slacks over the grid": flat_grid / f"flat_{corner}.tsv",
                 "model slacks over the grid": out / name / f"{corner}.tsv"}
        try:
            flat_ports = ports_table(paths["flat port slacks"])
            flat_rows = grid_table(paths["flat slacks over the grid"])
            model_rows = grid_table(paths["model slacks over the grid"])
        except ValueError as error:
            faults.append(f"{code}: {error}")
            continue
        for label, rows in zip(paths, (flat_ports, flat_rows, model_rows)):
            if not rows:
                faults.append(f"{code}: no {label} ({paths[label]})")
        if not (flat_ports and flat_rows and model_rows):
            continue
        corner_points = sorted({key[:2] for key in flat_rows})
        if set(corner_points) != {key[:2] for key in model_rows}:
            faults.append(f"{code}: the flat block and the model were timed over different grid points")
        if points and corner_points != points:
            faults.append(f"{code}: the grid differs from the other corner's")
        points = corner_points
        for label, rows in (("flat slacks over the grid", flat_rows), ("model slacks over the grid", model_rows)):
            for point in corner_points:
                have = {key[2] for key in rows if key[:2] == point}
                missing = sorted(set(flat_ports) - have)
                extra = sorted(have - set(flat_ports))
                if missing or extra:
                    faults.append(f"{code}: {label} lack {len(missing)} and add {len(extra)} ports at "
                                  f"{point_name(point)} ({', '.join((missing + extra)[:3])})")

        compared = 0
        no_check = 0
        model_only = 0
        for point in corner_points:
            for port in sorted(flat_ports):
                key = (*point, port)
                if key not in flat_rows or key not in model_rows:
                    continue
                if port.startswith("scan_") or port in CLOCKS:
                    excluded.setdefault("scan ports" if port.startswith("scan_") else "clock ports", set()).add(port)
                    continue
                label = interface(port)
                direction = flat_ports[port]["direction"]
                if label is None or direction not in CHECKS:
                    faults.append(f"{code}: {port} belongs to no interface")
                    continue
                for column, check in CHECKS[direction]:
                    flat_rise = number(flat_rows[key][f"{column}_rise_ps"])
                    flat_fall = number(flat_rows[key][f"{column}_fall_ps"])
                    model_rise = number(model_rows[key][f"{column}_rise_ps"])
                    model_fall = number(model_rows[key][f"{column}_fall_ps"])
                    flat_worst = worse(flat_rise, flat_fall)
                    pairs = (("rise", flat_rise, model_rise), ("fall", flat_fall, model_fall),
                             ("worse", flat_worst, worse(model_rise, model_fall)))
                    for transition, flat, model in pairs:
                        if flat is None and model is None:
                            no_check += 1
                            continue
                        if model is None:
                            faults.append(f"{code}: {port} {check} {transition} has no model arc at {point_name(point)}")
                            continue
                        if flat is None:
                            model_only += 1
                            continue
                        compared += 1
                        difference = model - flat
                        for group, store in (((label, check, code), spread), ((point, code), by_point)):
                            low, high = store.get(group, (difference, difference))
                            store[group] = (min(low, difference), max(high, difference))
                        if difference > LIMIT_PS:
                            optimistic.append((difference, code, port, check, transition, point, flat, model))
        if compared == 0:
            faults.append(f"{code}: no port slack compared")
        summary.append(f"{code} {compared} slacks compared at {len(corner_points)} grid points, {no_check} without a "
                       f"check on either side, {model_only} checked by the model alone")

    rows = []
    for label, _ in INTERFACES:
        for code in CORNERS.values():
            for check in ("setup", "hold", "max", "min"):
                if (label, check, code) in spread:
                    low, high = spread[(label, check, code)]
                    rows.append([label, code, check, f"{max(0.0, -low):.2f}", f"{max(0.0, high):.2f}"])
    with open(out / f"{name}_check.tsv", "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t")
        writer.writerow(["interface", "corner", "check", "largest_pessimism_ps", "largest_optimism_ps"])
        writer.writerows(rows)
    point_rows = []
    for point in points:
        row = [point[0], f"{point[1]:g}"]
        for code in CORNERS.values():
            low, high = by_point.get((point, code), (None, None))
            row += ["-" if low is None else f"{max(0.0, -low):.2f}", "-" if high is None else f"{max(0.0, high):.2f}"]
        point_rows.append(row)
    with open(out / f"{name}_points.tsv", "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t")
        writer.writerow(["driver", "load_ff", "SS_pessimism_ps", "SS_optimism_ps", "FF_pessimism_ps", "FF_optimism_ps"])
        writer.writerows(point_rows)

    # worst port and check first, one line each
    optimistic.sort(key=lambda entry: -entry[0])
    seen = set()
    worst_lines = []
    for difference, code, port, check, transition, point, flat, model in optimistic:
        if (code, port, check) in seen:
            continue
        seen.add((code, port, check))
        worst_lines.append(f"  {code} {port} {check} ({transition}) at {point_name(point)}: flat {flat:.2f} ps, "
                           f"model {model:.2f} ps, {difference:+.2f} ps")
    failing = len(seen)

    verdict = "FAIL" if faults or optimistic else "PASS"
    print(f"HANDOFF model_check: {verdict} {failing} port checks optimistic by more than {LIMIT_PS:.0f} ps; "
          f"{'; '.join(summary)}")
    for fault in faults[:20]:
        print(f"  fault: {fault}")
    if worst_lines:
        print("worst optimistic port checks:")
        print("\n".join(worst_lines[:20]))
    print(f"{'driver':20} {'load':>5} {'SS pessimism':>13} {'SS optimism':>12} {'FF pessimism':>13} {'FF optimism':>12}")
    for driver, load, *values in point_rows:
        print(f"{driver:20} {load:>5} {values[0]:>13} {values[1]:>12} {values[2]:>13} {values[3]:>12}")
    print(f"{'interface':32} {'corner':6} {'check':5} {'pessimism':>10} {'optimism':>10}")
    for label, code, check, pessimism, optimism in rows:
        print(f"{label:32} {code:6} {check:5} {pessimism:>10} {optimism:>10}")
    for label, ports in sorted(excluded.items()):
        print(f"not compared: {len(ports)} {label}")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
