"""Early and late Liberty models of one corner, characterized from the flat block over the grid.

usage: model_build.py CORNER BASE_LIB FLAT WRAPPER EARLY_LIB LATE_LIB RECORD_TSV

FLAT and WRAPPER are the prefixes of a flat session and of a wrapper session with BASE_LIB
(port_slack.tcl, model_check.tcl): FLAT.tsv and WRAPPER.tsv hold each port's slacks and input
transitions at every point of the grid, FLAT.clocks.tsv and WRAPPER.clocks.tsv the clock pins.
"""
import csv
import re
import sys
from pathlib import Path

# The top times these flat with the shift SDC, so their arcs stay as write_timing_model wrote them.
SCAN = ("scan_",)

# Input transitions closer than this share one index point, with the larger constraint of the two.
MERGE_PS = 0.01

# Timing type, table, slack column, transition column and sign of each adjusted table. A larger
# constraint or a later clock-to-output takes the same amount off the slack, an earlier
# clock-to-output takes it off the hold slack.
ADJUSTMENTS = {
    "late": [
        ("setup_rising", "rise_constraint", "setup_rise_ps", "slew_setup_rise_ps", +1),
        ("setup_rising", "fall_constraint", "setup_fall_ps", "slew_setup_fall_ps", +1),
        ("hold_rising", "rise_constraint", "hold_rise_ps", "slew_hold_rise_ps", +1),
        ("hold_rising", "fall_constraint", "hold_fall_ps", "slew_hold_fall_ps", +1),
        ("rising_edge", "cell_rise", "setup_rise_ps", None, +1),
        ("rising_edge", "cell_fall", "setup_fall_ps", None, +1),
    ],
    "early": [
        ("setup_rising", "rise_constraint", "setup_rise_ps", "slew_setup_rise_ps", +1),
        ("setup_rising", "fall_constraint", "setup_fall_ps", "slew_setup_fall_ps", +1),
        ("hold_rising", "rise_constraint", "hold_rise_ps", "slew_hold_rise_ps", +1),
        ("hold_rising", "fall_constraint", "hold_fall_ps", "slew_hold_fall_ps", +1),
        ("rising_edge", "cell_rise", "hold_rise_ps", None, -1),
        ("rising_edge", "cell_fall", "hold_fall_ps", None, -1),
    ],
}
CLOCK_TREE = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
TEMPLATE = "constraint_transition"


def number(text):
    return None if text in ("", "-") else float(text)


def grid_rows(path):
    rows = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        rows[(row["driver"], float(row["load_ff"]), row["port"])] = row
    if not rows:
        raise SystemExit(f"model_build: no rows in {path}")
    return rows


def clock_rows(path):
    rows = {row["port"]: row for row in csv.DictReader(open(path), delimiter="\t")}
    if not rows:
        raise SystemExit(f"model_build: no clock rows in {path}")
    return rows


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("model_build: unbalanced braces in the base model")


def find_table(timing, table):
    pattern = re.compile(r"(\s*)\b%s\(([^)]*)\)\s*\{([^}]*)\}" % table)
    return pattern.search(timing)


def numbers(body, key):
    found = re.search(r'%s\("([^"]*)"\)' % key, body)
    return [float(entry) for entry in found.group(1).split(",")] if found else None


def interpolate(index, values, point):
    """Linear in each segment and past the ends, as OpenSTA reads a one-axis table."""
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and point > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def write_table(indent, table, template, index, values):
    joined_index = ", ".join(f"{entry:.5f}" for entry in index)
    joined_values = ", ".join(f"{entry:.5f}" for entry in values)
    return (f'{indent}{table}({template}) {{{indent}  index_1("{joined_index}");'
            f'{indent}  values("{joined_values}");{indent}}}')


def replace_table(timing, found, text):
    return timing[:found.start()] + text + timing[found.end():]


class Builder:
    def __init__(self, corner, flat, wrapper, flat_clocks, wrapper_clocks):
        self.corner = corner
        self.flat = flat
        self.wrapper = wrapper
        self.flat_clocks = flat_clocks
        self.wrapper_clocks = wrapper_clocks
        self.points = sorted({(driver, load) for driver, load, _ in flat})
        self.loads = sorted({load for _, load in self.points})
        self.records = []
        self.faults = []
        self.merged = 0
        self.margin = 0.0
        self.driver_spread = 0.0

    def differences(self, port, column):
        """Model slack minus flat slack at each point, or None where neither side checks."""
        found = {}
        for point in self.points:
            flat = number(self.flat[(*point, port)][column])
            model = number(self.wrapper[(*point, port)][column])
            if flat is None and model is None:
                continue
            if flat is None or model is None:
                self.faults.append(f"{port} {column} at {point[0]} {point[1]:g} fF: "
                                   f"{'flat' if flat is None else 'base model'} has no check")
                continue
            found[point] = model - flat
        return found

    def output_table(self, port, kind, timing, table, column, sign, capacitance):
        found = find_table(timing, table)
        if not found:
            self.faults.append(f"{port} rising_edge: no {table} table")
            return timing
        indent, body = found.group(1), found.group(3)
        index, values = numbers(body, "index_1"), numbers(body, "values")
        if not index or not values or len(index) != len(values):
            self.faults.append(f"{port} {table}: table not one-dimensional in load")
            return timing
        differences = self.differences(port, column)
        if not differences:
            self.records.append([port, kind, "rising_edge", table, "-", "-", "no flat check"])
            return timing
        offsets = []
        for load in self.loads:
            by_driver = [differences[point] for point in self.points if point[1] == load and point in differences]
            if len(by_driver) != len([point for point in self.points if point[1] == load]):
                self.faults.append(f"{port} {table}: no check at {load:g} fF for every driver")
                return timing
            self.driver_spread = max(self.driver_spread, max(by_driver) - min(by_driver))
            offsets.append(sign * max(by_driver))
        # OpenSTA looks the table up at the port's load plus the pin's own capacitance, so the index
        # points are the grid loads plus that capacitance. Past the largest, the base table's shape
        # is kept with the offset of the largest load; below the smallest, OpenSTA extrapolates the
        # first segment.
        new_index = [load + capacitance for load in self.loads]
        new_values = [interpolate(index, values, entry) + offset for entry, offset in zip(new_index, offsets)]
        for entry, value in zip(index, values):
            if entry > new_index[-1]:
                new_index.append(entry)
                new_values.append(value + offsets[-1])
        text = write_table(indent, table, found.group(2).strip(), new_index, new_values)
        self.records.append([port, kind, "rising_edge", table, ",".join(f"{load:g}" for load in self.loads),
                             ",".join(f"{offset:+.3f}" for offset in offsets), ""])
        return replace_table(timing, found, text)

    def check_table(self, port, kind, timing_type, timing, table, column, slew_column):
        found = find_table(timing, table)
        if not found:
            self.faults.append(f"{port} {timing_type}: no {table} table")
            return timing
        indent, body = found.group(1), found.group(3)
        values = numbers(body, "values")
        if found.group(2).strip() != "scalar" or not values or len(values) != 1:
            self.faults.append(f"{port} {timing_type} {table}: base constraint is not a scalar")
            return timing
        differences = self.differences(port, column)
        if not differences:
            self.records.append([port, kind, timing_type, table, "-", "-", "no flat check"])
            return timing
        needed = []
        for point, difference in differences.items():
            transition = number(self.wrapper[(*point, port)][slew_column])
            if transition is None:
                self.faults.append(f"{port} {timing_type} {table}: no transition at {point[0]} {point[1]:g} fF")
                return timing
            needed.append((transition, values[0] + difference))
        needed.sort()
        index, constraint = [], []
        for transition, value in needed:
            if index and transition - index[-1] < MERGE_PS:
                constraint[-1] = max(constraint[-1], value)
                self.merged += 1
                continue
            index.append(transition)
            constraint.append(value)
        # At one transition a weak driver on a light load and a strong one on a heavy load can need
        # different constraints, so between grid points the table can be optimistic. Every entry is
        # raised by the table's largest miss when one point is left out and interpolated from its
        # neighbours, which bounds that where the table is not smooth.
        margin = 0.0
        for k in range(1, len(index) - 1):
            between = interpolate([index[k - 1], index[k + 1]], [constraint[k - 1], constraint[k + 1]], index[k])
            margin = max(margin, abs(constraint[k] - between))
        constraint = [value + margin for value in constraint]
        self.margin = max(self.margin, margin)
        text = write_table(indent, table, TEMPLATE, index, constraint)
        self.records.append([port, kind, timing_type, table, ",".join(f"{entry:.3f}" for entry in index),
                             ",".join(f"{value - values[0]:+.3f}" for value in constraint), f"margin {margin:.3f} ps"])
        return replace_table(timing, found, text)

    def clock_tree(self, port, kind, timing_type, timing):
        if port not in self.flat_clocks or port not in self.wrapper_clocks:
            self.faults.append(f"{port}: clock pin missing from the flat or wrapper clock table")
            return timing
        flat, wrapper = self.flat_clocks[port], self.wrapper_clocks[port]
        side = CLOCK_TREE[timing_type]
        for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
            found = find_table(timing, table)
            if not found:
                self.faults.append(f"{port} {timing_type}: no {table} table")
                continue
            # The arc starts at the pin, so the clock's arrival there (the SDC's driver) is taken off
            # the flat block's earliest or latest register clock arrival.
            delay = float(flat[f"sink_{side}_{edge}_ps"]) - float(wrapper[f"arrival_{side}_{edge}_ps"])
            indent = found.group(1)
            text = f'{indent}{table}(scalar) {{{indent}  values("{delay:.5f}");{indent}}}'
            base = numbers(found.group(3), "values")[0]
            self.records.append([port, kind, timing_type, table, "-", f"{delay - base:+.3f}", f"{delay:.3f} ps"])
            timing = replace_table(timing, found, text)
        return timing

    def characterize(self, text, kind, ports):
        out = []
        position = 0
        for found in re.finditer(r'\n(\s*)pin\("([^"]+)"\)\s*\{', text):
            name = found.group(2)
            start = found.start()
            if start < position:
                continue
            end = block_end(text, found.end() - 1)
            pin = text[start:end]
            out.append(text[position:start])
            position = end
            if name.startswith(SCAN) or name not in ports:
                out.append(pin)
                continue
            capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE+]+)\s*;", pin)
            if not capacitance:
                self.faults.append(f"{name}: no pin capacitance")
                out.append(pin)
                continue
            pieces = []
            cursor = 0
            for group in re.finditer(r"\btiming\(\)\s*\{", pin):
                group_end = block_end(pin, group.end() - 1)
                timing = pin[group.start():group_end]
                kind_found = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
                timing_type = kind_found.group(1) if kind_found else ""
                if timing_type in CLOCK_TREE:
                    timing = self.clock_tree(name, kind, timing_type, timing)
                for arc_type, table, column, slew_column, sign in ADJUSTMENTS[kind]:
                    if arc_type != timing_type:
                        continue
                    if slew_column:
                        timing = self.check_table(name, kind, timing_type, timing, table, column, slew_column)
                    else:
                        timing = self.output_table(name, kind, timing, table, column, sign,
                                                   float(capacitance.group(1)))
                pieces.append(pin[cursor:group.start()])
                pieces.append(timing)
                cursor = group_end
            pieces.append(pin[cursor:])
            out.append("".join(pieces))
        out.append(text[position:])
        return "".join(out)


def add_template(text):
    templates = list(re.finditer(r"\n\s*lu_table_template\(", text))
    if not templates:
        raise SystemExit("model_build: no lu_table_template in the base model")
    end = block_end(text, templates[-1].end() - 1)
    template = (f"\n  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                f'    index_1("10.00000, 100.00000");\n  }}')
    return text[:end] + template + text[end:]


def main():
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    corner, base, flat_prefix, wrapper_prefix, early_path, late_path, record_path = sys.argv[1:]
    if Path(base).resolve() in (Path(early_path).resolve(), Path(late_path).resolve()):
        raise SystemExit(f"model_build: {base} would be overwritten")
    text = Path(base).read_text()
    if f"lu_table_template({TEMPLATE})" in text:
        raise SystemExit(f"model_build: {base} is already a characterized model")
    flat = grid_rows(f"{flat_prefix}.tsv")
    wrapper = grid_rows(f"{wrapper_prefix}.tsv")
    if set(flat) != set(wrapper):
        difference = sorted(set(flat) ^ set(wrapper))
        raise SystemExit(f"model_build: ports or grid points differ between {flat_prefix}.tsv and "
                         f"{wrapper_prefix}.tsv: {len(difference)}, first {difference[:3]}")
    ports = {port for _, _, port in flat}
    builder = Builder(corner, flat, wrapper, clock_rows(f"{flat_prefix}.clocks.tsv"),
                      clock_rows(f"{wrapper_prefix}.clocks.tsv"))

    library = re.search(r"^library\s*\((\w+)\)", text, re.M)
    if not library:
        raise SystemExit(f"model_build: no library group in {base}")
    text = add_template(text)
    grid = f"drivers {' '.join(sorted({driver for driver, _ in builder.points}))}, loads " \
           f"{' '.join(f'{load:g}' for load in builder.loads)} fF"
    for kind, path in (("early", early_path), ("late", late_path)):
        name = f"{library.group(1)}_{kind}"
        model = builder.characterize(text, kind, ports)
        model = model.replace(library.group(0), f"library ({name})", 1)
        model = re.sub(r'comment\s*:\s*"[^"]*";',
                       f'comment : "{kind} model of tss at the {corner} corner, characterized from the flat block '
                       f'over {grid}";', model, count=1)
        header = (f"/* Generated by scripts/handoff/model_build.py (make handoff-models) from {Path(base).name},\n"
                  f"   {flat_prefix}.tsv and {wrapper_prefix}.tsv. Read it with "
                  f"read_liberty -{'min' if kind == 'early' else 'max'}. */\n")
        Path(path).write_text(header + model)

    with open(record_path, "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t")
        writer.writerow(["port", "model", "timing_type", "table", "index", "offset_ps", "note"])
        writer.writerows(builder.records)

    characterized = [record for record in builder.records if record[5] != "-"]
    offsets = [abs(float(entry)) for record in characterized for entry in record[5].split(",")]
    if builder.faults:
        print(f"HANDOFF model_build {corner}: FAIL {len(builder.faults)} arcs not characterized: "
              f"{'; '.join(builder.faults[:5])}")
        sys.exit(1)
    if not characterized:
        print(f"HANDOFF model_build {corner}: FAIL no arc characterized")
        sys.exit(1)
    print(f"HANDOFF model_build {corner}: {len(characterized)} tables over {len(builder.points)} grid points "
          f"({grid}), largest offset {max(offsets):.1f} ps, {builder.merged} input transitions merged, "
          f"constraint margins up to {builder.margin:.2f} ps, "
          f"output slacks differ by up to {builder.driver_spread:.2f} ps between drivers; {early_path}, {late_path}")


if __name__ == "__main__":
    main()
