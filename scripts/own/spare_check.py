# Spare cells of a placed or final database (openroad -python; OWN_DB, OWN_SPARE_STAGE,
# OWN_SPARE_USED, the used-spare list of a metal-only ECO, and OWN_SPARE_LEAF_UM at the final stage)
import collections
import os
import re
import sys

import odb

NAME = "spare_check"
OUT = os.environ.get("OWN_DIR", "build/own")
REACH_UM = 25.0
CLOCKS = ("core_clk", "mac_clk", "ring_clk")
LEAF_CLOCKS = ("mac_clk", "ring_clk")
CLUSTER = {
    "sdff": ("SDFHx1_ASAP7_75t_L", 2),
    "nand": ("NAND2x1_ASAP7_75t_L", 2),
    "nor": ("NOR2x1_ASAP7_75t_L", 2),
    "inv": ("INVx1_ASAP7_75t_L", 2),
    "aoi": ("AOI22x1_ASAP7_75t_L", 1),
    "oai": ("OAI22x1_ASAP7_75t_L", 1),
    "xor": ("XOR2x1_ASAP7_75t_L", 1),
    "buf": ("BUFx4_ASAP7_75t_L", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}
TIES = ("tiehi", "tielo")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+?)(\d+)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

os.makedirs(OUT, exist_ok=True)
misses = []
lines = []


def result(verdict, figure):
    line = f"OWN {NAME}: {verdict} {figure}"
    print(line)
    with open(os.path.join(OUT, f"{NAME}.txt"), "w") as summary:
        summary.write(line + "\n")
    with open(os.path.join(OUT, f"{NAME}.rpt"), "w") as report:
        report.write("\n".join(lines + [""] + [f"MISS {miss}" for miss in misses] + [line]) + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


database = os.environ.get("OWN_DB", "")
stage = os.environ.get("OWN_SPARE_STAGE", "final")
if stage not in ("global", "final"):
    result("FAIL", f"OWN_SPARE_STAGE is '{stage}', not global or final")
leaf_limit = None
if stage == "final":
    try:
        leaf_limit = float(os.environ.get("OWN_SPARE_LEAF_UM", ""))
    except ValueError:
        result("FAIL", f"OWN_SPARE_LEAF_UM is '{os.environ.get('OWN_SPARE_LEAF_UM', '')}', not a distance in um")
if not database or not os.path.isfile(database) or os.path.getsize(database) == 0:
    result("FAIL", f"missing input {database or '(none named)'}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Used-spare list of a metal-only ECO: instance, master, function, pins (PIN=NET for every signal pin)
used_list = os.environ.get("OWN_SPARE_USED", "")
used = {}
if used_list:
    if not os.path.isfile(used_list) or os.path.getsize(used_list) == 0:
        result("FAIL", f"missing input {used_list}")
    with open(used_list) as listing:
        entries = listing.read().splitlines()
    if not entries or entries[0].split("\t") != ["instance", "master", "function", "pins"]:
        result("FAIL", f"{used_list} does not begin with the header instance, master, function, pins")
    for number, row in enumerate(entries[1:], start=2):
        fields = row.split("\t")
        pins = [pair.partition("=") for pair in fields[3].split()] if len(fields) == 4 else []
        if len(fields) != 4 or not pins or any(not pin or separator != "=" for pin, separator, net in pins):
            result("FAIL", f"unparsed line {number} of {used_list}: {row}")
        if fields[0] in used:
            result("FAIL", f"{fields[0]} listed twice in {used_list}")
        used[fields[0]] = {"master": fields[1], "function": fields[2], "pins": {pin: net for pin, separator, net in pins}}
    if not used:
        result("FAIL", f"no spare listed in {used_list}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def is_standard(master):
    if master.isBlock() or PHYSICAL.match(master.getName()):
        return False
    kind = master.getType()
    if kind in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        return False
    return kind.startswith("CORE")


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


# spares by cluster
clusters = collections.defaultdict(dict)
spares = []
others = []
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        match = SPARE.match(name)
        if not match or match[3] not in CLUSTER:
            misses.append(f"{name}: name is not spare_<column>_<row>_<function><n> of a known function")
            continue
        clusters[(int(match[1]), int(match[2]))].setdefault(match[3], []).append(inst)
        spares.append(inst)
    else:
        others.append(inst)
if not spares:
    result("FAIL", f"no spare cells in {database}")

# count of each type, and each cluster whole and unchanged
counts = collections.Counter()
for key, functions in sorted(clusters.items()):
    for function, (master, wanted) in CLUSTER.items():
        cells = functions.get(function, [])
        counts[function] += len(cells)
        if len(cells) != wanted:
            misses.append(f"spare_{key[0]}_{key[1]}: {len(cells)} {function} cells, {wanted} wanted")
        for inst in cells:
            if inst.getMaster().getName() != master:
                misses.append(f"{inst.getName()}: {inst.getMaster().getName()}, {master} wanted")
            if function != "sdff" and not inst.isDoNotTouch():
                misses.append(f"{inst.getName()}: not dont_touch")
lines.append(f"spare cells of {database} ({stage} stage): {len(clusters)} clusters, {len(spares)} cells")

# used spares held to the list: every signal pin on the listed net, an empty net meaning open
for name, entry in used.items():
    inst = block.findInst(name)
    match = SPARE.match(name)
    if inst is None or not match:
        misses.append(f"{name}: listed in {used_list}, but no spare of that name is in the database")
        continue
    if inst.getMaster().getName() != entry["master"]:
        misses.append(f"{name}: {inst.getMaster().getName()}, {entry['master']} listed")
    if match[3] != entry["function"]:
        misses.append(f"{name}: function {entry['function']} listed, {match[3]} by name")
    actual = {iterm.getMTerm().getName(): iterm.getNet() for iterm in signal_iterms(inst)}
    for pin in sorted(set(actual) | set(entry["pins"])):
        if pin not in actual:
            misses.append(f"{name}/{pin}: listed, but {inst.getMaster().getName()} has no such signal pin")
        elif pin not in entry["pins"]:
            misses.append(f"{name}/{pin}: not in the list")
        else:
            net = actual[pin].getName() if actual[pin] is not None else ""
            if net != entry["pins"][pin]:
                misses.append(f"{name}/{pin}: on {net or 'no net'}, {entry['pins'][pin] or 'no net'} listed")
if used:
    lines.append(f"{len(used)} spares in use, held to {used_list}:")
    lines.extend(f"  {name:28s} {entry['master']:22s} " + " ".join(f"{pin}={net}" for pin, net in sorted(entry["pins"].items()))
                 for name, entry in used.items())
lines.append("type   master                 count")
for function, (master, wanted) in CLUSTER.items():
    lines.append(f"{function:6s} {master:22s} {counts[function]:5d}")

# placed and legal: inside the core, on a row's site grid in the row's orientation, overlapping no
# other cell (at the global stage only fixed cells and other spares, since the rest are not legal yet)
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append(row)
occupied = collections.defaultdict(list)
for inst in others + spares:
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        continue
    if stage == "global" and not (inst.isFixed() or inst.getMaster().isBlock() or inst.getName().startswith("spare_")):
        continue
    box = inst.getBBox()
    occupied[None].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName()))
buckets = collections.defaultdict(list)
bucket = 10 * dbu
for entry in occupied[None]:
    for bx in range(entry[0] // bucket, entry[2] // bucket + 1):
        for by in range(entry[1] // bucket, entry[3] // bucket + 1):
            buckets[(bx, by)].append(entry)
for inst in spares:
    name = inst.getName()
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
        misses.append(f"{name}: placement status {inst.getPlacementStatus()}")
        continue
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        misses.append(f"{name}: outside the core")
    on_row = False
    for row in rows.get(box.yMin(), []):
        row_box = row.getBBox()
        site = row.getSite().getWidth()
        if (row_box.xMin() <= box.xMin() and box.xMax() <= row_box.xMax()
                and (box.xMin() - row_box.xMin()) % site == 0 and row.getOrient() == inst.getOrient()):
            on_row = True
    if not on_row:
        misses.append(f"{name}: not on a row's site grid in the row's orientation")
    seen = set()
    for bx in range(box.xMin() // bucket, box.xMax() // bucket + 1):
        for by in range(box.yMin() // bucket, box.yMax() // bucket + 1):
            for x0, y0, x1, y1, other in buckets.get((bx, by), []):
                if other == name or other in seen:
                    continue
                if x0 < box.xMax() and box.xMin() < x1 and y0 < box.yMax() and box.yMin() < y1:
                    seen.add(other)
                    misses.append(f"{name}: overlaps {other}")

# inputs on the cluster's own tie nets, outputs unloaded, ties loading only their cluster (and used
# spares, which the list holds)
in_use = set()
for key, functions in clusters.items():
    stem = f"spare_{key[0]}_{key[1]}_"
    for function, cells in functions.items():
        for inst in cells:
            if inst.getName() in used:
                continue
            before = len(misses)
            for iterm in signal_iterms(inst):
                net = iterm.getNet()
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if iterm.isInputSignal() or iterm.getMTerm().getIoType() == "INPUT":
                    if net is None:
                        misses.append(f"{pin}: input unconnected")
                        continue
                    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                    if (len(drivers) != 1 or not drivers[0].getInst().getName().startswith(stem)
                            or drivers[0].getInst().getMaster().getName() not in (CLUSTER["tiehi"][0], CLUSTER["tielo"][0])):
                        misses.append(f"{pin}: on {net.getName()}, which no tie cell of its cluster drives alone")
                    if net.getBTerms():
                        misses.append(f"{pin}: on {net.getName()}, which reaches a port")
                elif function in TIES:
                    if net is None:
                        continue
                    for other in net.getITerms():
                        if other.getInst().getName() in used:
                            continue
                        if other.getInst().getName() != inst.getName() and not other.getInst().getName().startswith(stem):
                            misses.append(f"{pin}: drives {other.getInst().getName()} outside its cluster")
                    if net.getBTerms():
                        misses.append(f"{pin}: drives a port")
                elif net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    misses.append(f"{pin}: output loaded ({net.getName()})")
            if len(misses) > before:
                in_use.add(inst.getName())
if used:
    misses.extend(f"{name}: in use, but not in {used_list}" for name in sorted(in_use))

# clock network from each clock port: nets behind buffers and inverters, gated behind an ICG, ending
# at register and SRAM clock pins
clock_nets = {}
leaves = {clock: [] for clock in CLOCKS}
for clock in CLOCKS:
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        result("FAIL", f"no clock port {clock} with a net in {database}")
    queue = [(port.getNet(), False)]
    while queue:
        net, gated = queue.pop()
        if net.getName() in clock_nets:
            continue
        clock_nets[net.getName()] = clock
        sinks = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or SEQUENTIAL.match(master.getName()):
                sinks += 1
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append((output.getNet(), gated or master.getName().startswith("ICG")))
        if sinks and not gated:
            leaves[clock].append(net)
# A used flip-flop's CLK belongs on an ungated leaf net, since a gated one misses edges while its gate is off.
ungated = {net.getName(): clock for clock, nets in leaves.items() for net in nets}
for inst in spares:
    for iterm in signal_iterms(inst):
        net = iterm.getNet()
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if net is None or not (net.getName() in clock_nets or net.getSigType() == "CLOCK"):
            continue
        if inst.getName() in used and iterm.getMTerm().getName() == "CLK" and net.getName() in ungated:
            lines.append(f"{pin}: on the ungated {ungated[net.getName()]} leaf net {net.getName()}")
        elif inst.getName() in used and iterm.getMTerm().getName() == "CLK":
            misses.append(f"{pin}: on clock net {net.getName()}, which is no ungated leaf net")
        else:
            misses.append(f"{pin}: on clock net {net.getName()}")

# Largest distance from a standard cell to the nearest free spare of each type (Manhattan, centre
# to centre), through a grid of buckets one reach wide
reach_bucket = REACH_UM
by_type = {function: [] for function in CLUSTER if function not in TIES}
for key, functions in clusters.items():
    for function, cells in functions.items():
        if function in by_type:
            by_type[function].extend(centre(inst) for inst in cells if inst.getName() not in used)
grids = {}
for function, points in by_type.items():
    grid = collections.defaultdict(list)
    for x, y in points:
        grid[(int(x // reach_bucket), int(y // reach_bucket))].append((x, y))
    grids[function] = grid


def nearest(grid, x, y):
    gx, gy = int(x // reach_bucket), int(y // reach_bucket)
    best = None
    for ring in range(0, 20):
        for bx in range(gx - ring, gx + ring + 1):
            for by in range(gy - ring, gy + ring + 1):
                if max(abs(bx - gx), abs(by - gy)) != ring:
                    continue
                for px, py in grid.get((bx, by), []):
                    distance = abs(px - x) + abs(py - y)
                    if best is None or distance < best:
                        best = distance
        if best is not None and best <= ring * reach_bucket:
            return best
    return best


# At the global stage a cell that no row holds yet (over an SRAM, or at a pin) is counted apart,
# since detailed placement moves it into the standard-cell area.
row_height = block.getRows()[0].getBBox().dy() if block.getRows() else 1


def on_rows(x, y):
    start = core.yMin() + int((y * dbu - core.yMin()) // row_height) * row_height
    return any(row.getBBox().xMin() <= x * dbu <= row.getBBox().xMax() for row in rows.get(start, []))


worst = {function: (0.0, "") for function in by_type}
standard = 0
off_rows = 0
for inst in others:
    if not is_standard(inst.getMaster()) or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        continue
    x, y = centre(inst)
    if not on_rows(x, y):
        off_rows += 1
        if stage == "final":
            misses.append(f"{inst.getName()}: on no row")
        continue
    standard += 1
    for function, grid in grids.items():
        distance = nearest(grid, x, y)
        if distance is None:
            distance = float("inf")
        if distance > worst[function][0]:
            worst[function] = (distance, inst.getName())
# The 25 um reach is the grid's rule as built. Once an ECO has used spares, the reach over the
# free ones is reported for the next ECO and is no miss.
lines.append("")
lines.append(f"largest distance from any of {standard} standard cells to the nearest {'free ' if used else ''}spare "
             f"of each type (limit {REACH_UM:.0f} um{' for the grid as built' if used else ''}); {off_rows} cells on no row left out")
over = []
for function, (distance, name) in worst.items():
    lines.append(f"{function:6s} {distance:7.2f} um  {name}")
    if distance > REACH_UM:
        over.append(f"{function} {distance:.1f} um")
        if not used:
            misses.append(f"{name}: {distance:.2f} um from the nearest {function} spare, over {REACH_UM:.0f} um")

# each cluster's distance to the nearest ungated leaf net of each domain (from its first flop to
# the nearest pin of such a net)
leaf_pins = {clock: [] for clock in CLOCKS}
for clock, nets in leaves.items():
    for net in nets:
        for iterm in net.getITerms():
            leaf_pins[clock].append(centre(iterm.getInst()))
    if not leaf_pins[clock]:
        misses.append(f"{clock}: no ungated leaf net found")
lines.append("")
lines.append("cluster  " + "  ".join(f"{clock:>9s}" for clock in CLOCKS) + "   (um to the nearest ungated leaf net)")
farthest_leaf = {clock: 0.0 for clock in CLOCKS}
for key, functions in sorted(clusters.items()):
    flops = [inst for inst in functions.get("sdff", []) if inst.getName() not in used]
    if not flops:
        continue
    x, y = centre(flops[0])
    figures = []
    for clock in CLOCKS:
        distance = min((abs(px - x) + abs(py - y) for px, py in leaf_pins[clock]), default=float("inf"))
        farthest_leaf[clock] = max(farthest_leaf[clock], distance)
        figures.append(f"{distance:9.2f}")
    lines.append(f"{key[0]:3d}_{key[1]:<3d}  " + "  ".join(figures))
lines.append("farthest " + "  ".join(f"{farthest_leaf[clock]:9.2f}" for clock in CLOCKS))

# The spare flip-flops of a domain are those that an ECO on its logic would take: the nearest free
# one to each of its registers. Each must lie near an ungated leaf net of the domain, so that its
# clock wire stays short. The leaf nets exist only once the tree is built, so the limit applies to
# the final stage alone.
free_flops = [centre(inst) + (inst.getName(),) for functions in clusters.values()
              for inst in functions.get("sdff", []) if inst.getName() not in used and inst.getName() not in in_use]
registers = {clock: [] for clock in LEAF_CLOCKS}
for inst in others:
    if not SEQUENTIAL.match(inst.getMaster().getName()):
        continue
    clock_pin = inst.findITerm("CLK")
    net = clock_pin.getNet() if clock_pin is not None else None
    if net is not None and clock_nets.get(net.getName()) in registers:
        registers[clock_nets[net.getName()]].append(centre(inst))
lines.append("")
lines.append(f"spare flip-flops nearest the registers of each domain, to the nearest ungated leaf net of it"
             + (f" (limit {leaf_limit:g} um)" if leaf_limit is not None else " (no limit before the tree)"))
domain_leaf = {}
for clock in LEAF_CLOCKS:
    if not registers[clock] or not free_flops:
        misses.append(f"{clock}: {len(registers[clock])} registers, {len(free_flops)} free spare flip-flops")
        domain_leaf[clock] = (float("inf"), "", 0)
        continue
    nearest_flops = {}
    for x, y in registers[clock]:
        fx, fy, name = min(free_flops, key=lambda flop: abs(flop[0] - x) + abs(flop[1] - y))
        nearest_flops[name] = (fx, fy)
    distances = sorted((min((abs(px - fx) + abs(py - fy) for px, py in leaf_pins[clock]), default=float("inf")), name)
                       for name, (fx, fy) in nearest_flops.items())
    for distance, name in distances:
        lines.append(f"{clock:9s} {name:24s} {distance:7.2f} um")
        if leaf_limit is not None and distance > leaf_limit:
            misses.append(f"{name}: {distance:.2f} um from an ungated {clock} leaf net, over {leaf_limit:g} um")
    domain_leaf[clock] = (distances[-1][0], distances[-1][1], len(distances))
lines.append("ungated leaf nets: " + ", ".join(f"{clock} {len(leaves[clock])}" for clock in CLOCKS))

if used:
    reach = (f"{len(used)} in use as listed in {used_list}; farthest standard cell from a free spare type "
             f"{max(distance for distance, name in worst.values()):.1f} um "
             + (f"(over {REACH_UM:.0f} um: {', '.join(over)})" if over else f"(within {REACH_UM:.0f} um)"))
else:
    reach = (f"farthest standard cell from a spare type {max(distance for distance, name in worst.values()):.1f} um "
             f"(limit {REACH_UM:.0f})")
figure = (f"{len(clusters)} clusters, {len(spares)} cells; {reach}; "
          f"farthest cluster{' with a free flip-flop' if used else ''} from an ungated core_clk leaf net "
          f"{farthest_leaf['core_clk']:.1f} um; "
          + ", ".join(f"{domain_leaf[clock][2]} {clock} spare flip-flops within {domain_leaf[clock][0]:.1f} um" for clock in LEAF_CLOCKS)
          + f" of an ungated leaf net of their domain (limit {f'{leaf_limit:g} um' if leaf_limit is not None else 'after the tree'})"
          + f"; {len(misses)} misses; {database}")
result("FAIL" if misses else "PASS", figure)
