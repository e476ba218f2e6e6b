# Cell classes, clock gating, hold-buffer chains and scan links of a final database (openroad -python)
import collections
import os
import re
import sys

import odb

database = os.environ.get("ANALYSIS_DB", "")
work = os.environ.get("ANALYSIS_WORK", "build/analysis/work")
tables = os.environ.get("ANALYSIS_TABLES", "build/analysis/tables")
if not database or not os.path.isfile(database):
    sys.exit(f"analysis: missing database {database or '(none named)'}")
os.makedirs(work, exist_ok=True)
os.makedirs(tables, exist_ok=True)

# the own checks' rules: sequential masters (spare_check.py), physical cells and hold<N> (hold_buffers.tcl)
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(place|wire|load_slew|rebuffer|split|max_cap|max_length|fanout)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^scan_(in|out)_\d+_(input|port_buffer)$")
TIE = re.compile(r"^TIE(HI|LO)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
CLOCKS = ("core_clk", "mac_clk", "ring_clk")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def unit(name):
    parts = plain(name).split(".")
    if len(parts) > 2 and parts[0].startswith("g_port["):
        return f"{parts[0]}.{parts[1]}"
    return parts[0] if len(parts) > 1 else "top"


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


# clock network from each clock port: every buffer, inverter and gate between the port and the
# register and SRAM clock pins, with the nearest gate above each net
clock_cells = {}
gate_of_net = {}
domain_of_net = {}
driver_of_net = {}
sinks_of_net = collections.Counter()
flop_clock = {}
for clock in CLOCKS:
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        sys.exit(f"analysis: no clock port {clock} in {database}")
    queue = [(port.getNet(), None, "port")]
    while queue:
        net, gate, driver = queue.pop()
        if net.getName() in domain_of_net:
            continue
        domain_of_net[net.getName()] = clock
        gate_of_net[net.getName()] = gate
        driver_of_net[net.getName()] = driver
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or SEQUENTIAL.match(master.getName()):
                flop_clock[inst.getName()] = (clock, gate, net.getName())
                sinks_of_net[net.getName()] += 1
                continue
            is_gate = master.getName().startswith("ICG")
            if is_gate and iterm.getMTerm().getName() != "CLK":
                continue
            clock_cells[inst.getName()] = "clock gate" if is_gate else "clock buffer"
            for output in outputs(inst):
                queue.append((output.getNet(), inst.getName() if is_gate else gate, inst.getName()))


with open(os.path.join(work, "clock_nets.tsv"), "w") as table:
    table.write("net\tdriver\tdomain\tgate\tsinks\n")
    for net, clock in domain_of_net.items():
        table.write(f"{plain(net)}\t{plain(driver_of_net[net])}\t{clock}\t{plain(gate_of_net[net] or '')}\t{sinks_of_net[net]}\n")


def classify(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        return "sram"
    if PHYSICAL.match(master):
        return "tap" if master.startswith("TAPCELL") else "fill and decap"
    if name.startswith("spare_"):
        return "spare"
    if HOLD.match(name):
        return "hold buffer"
    if name in clock_cells:
        return clock_cells[name]
    if SEQUENTIAL.match(master):
        return "flip-flop"
    if TIE.match(master):
        return "tie"
    if REPAIR.match(name):
        return "repair buffer"
    if PORT_BUFFER.match(name):
        return "port buffer"
    return "logic"


# every instance with its class, unit and clock
classes = {}
with open(os.path.join(work, "cells.tsv"), "w") as table:
    table.write("instance\tmaster\tclass\tunit\tarea_um2\tdomain\tgate\tleaf_net\n")
    for inst in block.getInsts():
        name = inst.getName()
        kind = classify(inst)
        classes[name] = kind
        domain, gate, leaf = flop_clock.get(name, ("", None, ""))
        table.write(f"{plain(name)}\t{inst.getMaster().getName()}\t{kind}\t{unit(name)}\t"
                    f"{area(inst.getMaster()):.5f}\t{domain}\t{plain(gate or '')}\t{plain(leaf)}\n")

# every master of the libraries, for resizing estimates
with open(os.path.join(work, "masters.tsv"), "w") as table:
    table.write("master\tarea_um2\n")
    for library in db.getLibs():
        for master in library.getMasters():
            table.write(f"{master.getName()}\t{area(master):.5f}\n")

# area by class; sign-off's cell_area_um2 leaves out fill, decap and taps
order = ["flip-flop", "hold buffer", "clock buffer", "clock gate", "repair buffer", "port buffer",
         "logic", "spare", "tie", "tap", "fill and decap", "sram"]
counts = collections.Counter(classes.values())
areas = collections.Counter()
for inst in block.getInsts():
    areas[classes[inst.getName()]] += area(inst.getMaster())
standard = sum(areas[kind] for kind in order[:9])
with open(os.path.join(tables, "cell_area.tsv"), "w") as table:
    table.write(f"# generated by scripts/analysis/layout.py from {database}\n")
    table.write("class\tcells\tarea_um2\tshare_pct\n")
    for kind in order:
        share = f"{100 * areas[kind] / standard:.2f}" if kind in order[:9] else ""
        table.write(f"{kind}\t{counts[kind]}\t{areas[kind]:.1f}\t{share}\n")
    table.write(f"standard cells\t{sum(counts[kind] for kind in order[:9])}\t{standard:.1f}\t100.00\n")
print(f"standard cells {standard:.1f} um2, hold buffers {counts['hold buffer']} ({areas['hold buffer']:.1f} um2)")


# Hold chains: from each hold buffer forward through buffers and inverters to the pins that end
# the chain (SDFH has only QN, so a data bit often passes an inverter after its hold buffer). A
# chain that ends only on gate inputs is followed on through the logic to its endpoints.
def is_endpoint(inst):
    name = inst.getMaster().getName()
    return inst.getMaster().isBlock() or SEQUENTIAL.match(name) or name.startswith("ICG")


def chain_ends(start, through_logic=False, limit=500):
    ends = []
    seen = {start.getName()}
    stack = [start]
    while stack and len(seen) < limit:
        inst = stack.pop()
        for output in outputs(inst):
            net = output.getNet()
            ends.extend(("port", plain(bterm.getName())) for bterm in net.getBTerms())
            for iterm in net.getITerms():
                load = iterm.getInst()
                if not iterm.isInputSignal() or load.getName() in seen:
                    continue
                passes = through_logic or REPEATER.match(load.getMaster().getName())
                if passes and not is_endpoint(load) and load.getName() not in clock_cells:
                    seen.add(load.getName())
                    stack.append(load)
                else:
                    ends.append((load.getName(), iterm.getMTerm().getName()))
    return ends


def end_class(end):
    inst, pin = end
    if inst == "port":
        return "output port"
    master = block.findInst(inst).getMaster()
    if master.isBlock():
        return "SRAM input"
    if SEQUENTIAL.match(master.getName()):
        return {"SI": "scan input", "D": "functional D"}.get(pin, f"flip-flop {pin}")
    if master.getName().startswith("ICG"):
        return f"clock gate {pin}"
    return "logic input"


endpoint_buffers = collections.defaultdict(list)
with open(os.path.join(work, "hold_buffers.tsv"), "w") as table:
    table.write("buffer\tmaster\tarea_um2\tclasses\tendpoints\n")
    for inst in block.getInsts():
        if classes[inst.getName()] != "hold buffer":
            continue
        ends = chain_ends(inst)
        if all(end_class(end) == "logic input" for end in ends):
            ends = chain_ends(inst, through_logic=True)
        ends = sorted(set(ends))
        for end in ends:
            endpoint_buffers[end].append(inst)
        kinds = sorted({end_class(end) for end in ends})
        table.write(f"{plain(inst.getName())}\t{inst.getMaster().getName()}\t{area(inst.getMaster()):.5f}\t"
                    f"{','.join(kinds)}\t{len(ends)}\n")


def sta_name(end):
    return end[1] if end[0] == "port" else f"{end[0]}/{end[1]}"


with open(os.path.join(work, "hold_endpoints.tsv"), "w") as table:
    table.write("endpoint\tclass\tbuffers\tbuffer_area_um2\n")
    for end, buffers in sorted(endpoint_buffers.items()):
        table.write(f"{plain(sta_name(end))}\t{end_class(end)}\t{len(buffers)}\t"
                    f"{sum(area(buffer.getMaster()) for buffer in buffers):.5f}\n")

# Scan links: back from each SI pin through buffers and inverters to the flip-flop or port that drives it
with open(os.path.join(work, "scan_links.tsv"), "w") as table:
    table.write("endpoint\tlaunch\thold_buffers\thold_area_um2\tother_buffers\n")
    for inst in block.getInsts():
        if classes[inst.getName()] != "flip-flop":
            continue
        iterm = inst.findITerm("SI")
        net = iterm.getNet() if iterm is not None else None
        hold = []
        others = 0
        launch = ""
        while net is not None and not launch:
            if net.getBTerms():
                launch = "port " + plain(net.getBTerms()[0].getName())
                break
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1:
                launch = "undriven"
                break
            driver = drivers[0].getInst()
            master = driver.getMaster().getName()
            if SEQUENTIAL.match(master):
                launch = plain(driver.getName())
            elif REPEATER.match(master):
                if HOLD.match(driver.getName()):
                    hold.append(driver)
                else:
                    others += 1
                net = inputs(driver)[0].getNet()
            else:
                launch = f"logic {plain(driver.getName())}"
        table.write(f"{plain(inst.getName())}/SI\t{launch}\t{len(hold)}\t"
                    f"{sum(area(buffer.getMaster()) for buffer in hold):.5f}\t{others}\n")

# endpoints for the timing sessions, in the database's own spelling: shift takes every scan link
# and the scan outputs, func the other hold-repaired endpoints
with open(os.path.join(work, "endpoints_func.txt"), "w") as func, open(os.path.join(work, "endpoints_shift.txt"), "w") as shift:
    for end in sorted(endpoint_buffers):
        kind = end_class(end)
        if kind == "output port":
            (shift if end[1].startswith("scan_out") else func).write(f"port {end[1]}\n")
        elif kind not in ("scan input", "logic input"):
            func.write(f"pin {sta_name(end)}\n")
    for inst in block.getInsts():
        if classes[inst.getName()] == "flip-flop" and inst.findITerm("SI").getNet() is not None:
            shift.write(f"pin {inst.getName()}/SI\n")
print(f"hold endpoints {len(endpoint_buffers)}, clock cells {len(clock_cells)}, clocked sinks {len(flop_clock)}")
