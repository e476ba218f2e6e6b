# Test database for the own checks after a metal-only ECO (openroad -python)
# usage: openroad -python -exit tests/cases/spare_use.py SOURCE.odb SCAN_REPORT OUT_DIR
# Takes a spare SDFHx1, AOI22 and INV of the cluster nearest u_registers into use: the flip-flop
# joins a core_clk chain between two neighbouring links, and the gates drive its D input (the AOI22
# as a NAND2, with B1 and B2 left on the cluster's tielo net). Writes
# 6_final.odb, used_spares.tsv and scan_chains.rpt (the chain one flop longer) into OUT_DIR.
import os
import re
import sys

import odb

source, scan_report, out = sys.argv[-3:]
os.makedirs(out, exist_ok=True)
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pin(inst, name):
    return inst.findITerm(name)


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")


# ungated core_clk leaf nets and the clock domain of every clock net
clock_nets = set()
leaves = []
queue = [(block.findBTerm("core_clk").getNet(), False)]
while queue:
    net, gated = queue.pop()
    if net.getName() in clock_nets:
        continue
    clock_nets.add(net.getName())
    sinks = 0
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock() or re.match(r"^(SDF|DFF)", master.getName()):
            sinks += 1
            continue
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                queue.append((output.getNet(), gated or master.getName().startswith("ICG")))
    if sinks and not gated:
        leaves.append(net)

# cluster nearest the register file, and the nearest link between two core_clk chain flops
registers = [centre(inst) for inst in block.getInsts() if inst.getName().startswith("u_registers.")]
middle = (sum(x for x, y in registers) / len(registers), sum(y for x, y in registers) / len(registers))
flop = min((inst for inst in block.getInsts() if re.match(r"^spare_\d+_\d+_sdff0$", inst.getName())),
           key=lambda inst: distance(centre(inst), middle))
stem = flop.getName()[:-len("sdff0")]
gate = block.findInst(stem + "aoi0")
inverter = block.findInst(stem + "inv0")
links = []
for inst in block.getInsts():
    if not is_scan_flop(inst) or pin(inst, "CLK").getNet().getName() not in clock_nets:
        continue
    net = pin(inst, "QN").getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI" and is_scan_flop(iterm.getInst())]
    if len(loads) == 1 and pin(loads[0].getInst(), "CLK").getNet().getName() in clock_nets:
        nearness = distance(centre(inst), centre(flop)) + distance(centre(loads[0].getInst()), centre(flop))
        links.append((nearness, inst.getName(), loads[0].getInst().getName()))
links.sort()
previous = block.findInst(links[0][1])
following = block.findInst(links[0][2])
link_net = pin(previous, "QN").getNet()
leaf = min(leaves, key=lambda net: min(distance(centre(iterm.getInst()), centre(flop)) for iterm in net.getITerms()))
print(f"spare_use: {flop.getName()} between {previous.getName()} and {following.getName()}, CLK on {leaf.getName()}")

# connections after the edit
scan_net = odb.dbNet_create(block, stem + "scan_link")
flag_net = odb.dbNet_create(block, stem + "flag_d")
inverted_net = odb.dbNet_create(block, stem + "flag_inverted")
wanted = {
    flop: {"CLK": leaf, "D": flag_net, "SE": pin(previous, "SE").getNet(), "SI": link_net, "QN": scan_net},
    gate: {"A1": link_net, "A2": inverted_net, "B1": block.findNet(stem + "tielo"), "B2": block.findNet(stem + "tielo"),
           "Y": flag_net},
    inverter: {"A": pin(following, "QN").getNet(), "Y": inverted_net},
}

# OpenROAD refuses to change a pin of a dont_touch instance or net, so the flag is cleared around the edit.
touched = [net for net in block.getNets() if net.isDoNotTouch()]
for net in touched:
    net.setDoNotTouch(False)
for inst in wanted:
    inst.setDoNotTouch(False)
pin(following, "SI").disconnect()
pin(following, "SI").connect(scan_net)
for inst, pins in wanted.items():
    for name, net in pins.items():
        pin(inst, name).disconnect()
        pin(inst, name).connect(net)
for inst in (gate, inverter):
    inst.setDoNotTouch(True)
for net in touched:
    net.setDoNotTouch(True)
odb.write_db(db, os.path.join(out, "6_final.odb"))

# used-spare list and the amended chain table
with open(os.path.join(out, "used_spares.tsv"), "w") as listing:
    listing.write("instance\tmaster\tfunction\tpins\n")
    for inst, pins in wanted.items():
        function = re.match(r"^spare_\d+_\d+_([a-z]+)\d+$", inst.getName())[1]
        connections = " ".join(f"{name}={net.getName()}" for name, net in sorted(pins.items()))
        listing.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{function}\t{connections}\n")

# chain of the link: follow scan inputs and repeaters (hold buffers among them) to a scan_out port
stack = [scan_net]
seen = set()
chain = None
while stack and chain is None:
    net = stack.pop()
    if net is None or net.getName() in seen:
        continue
    seen.add(net.getName())
    for bterm in net.getBTerms():
        match = re.match(r"^scan_out\[(\d+)\]$", bterm.getName())
        if match:
            chain = int(match[1])
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if inst.getMaster().getName().startswith("SDFH") and name == "SI":
            stack.append(pin(inst, "QN").getNet())
        elif re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()) and name == "A":
            stack.append(pin(inst, "Y").getNet())
if chain is None:
    sys.exit(f"spare_use: no scan_out port after {flop.getName()}")
with open(scan_report) as report, open(os.path.join(out, "scan_chains.rpt"), "w") as amended:
    for line in report:
        fields = line.split()
        if fields and fields[0] == str(chain):
            line = re.sub(r"^(\d+\s+\S+\s+)(\d+)", lambda match: f"{match[1]}{int(match[2]) + 1:>{len(match[2])}}", line)
        amended.write(line)
print(f"spare_use: chain {chain} one flop longer, {out}")
