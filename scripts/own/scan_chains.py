#!/usr/bin/env python3
"""Traces every scan chain through a gate netlist, checks it against the stitch report and lists the SRAM macros for the shift bench."""
import argparse
import re
import sys
from collections import defaultdict

REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
PORT_WIDTH = re.compile(r"^\s*(?:input|output)\s*\[(\d+):0\]\s*scan_in\s*$", re.S)


def plain(name):
    return name.strip().replace("\\", "")


def read_netlist(path, sram_master=None):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    loads = defaultdict(list)
    outputs = {}
    masters = {}
    aliases = defaultdict(set)
    srams = []
    ports = None
    for statement in text.split(";"):
        match = PORT_WIDTH.match(statement)
        if match:
            ports = int(match.group(1)) + 1
            continue
        match = ASSIGN.match(statement)
        if match:
            left, right = plain(match.group(1)), plain(match.group(2))
            aliases[left].add(right)
            aliases[right].add(left)
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name = match.group(1), plain(match.group(2))
        if master == sram_master:
            srams.append(match.group(2))
            continue
        if not (REPEATERS.match(master) or SCAN_FLOP.match(master)):
            continue
        masters[name] = master
        for pin, net in PIN.findall(match.group(3)):
            net = plain(net)
            if not net:
                continue
            if pin in ("Y", "QN"):
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    return (masters, loads, outputs, aliases, ports), srams


def next_stops(net, netlist, scan_out):
    """Scan inputs and the scan_out port reached from net through repeaters, with their inversions."""
    masters, loads, outputs, aliases, _ = netlist
    stack = [(net, 0)]
    seen = set()
    stops = []
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        stack.extend((other, inversions) for other in aliases.get(net, ()))
        if net == scan_out:
            stops.append(("port", net, inversions))
        for instance, pin in loads.get(net, []):
            master = masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif REPEATERS.match(master) and pin == "A" and instance in outputs:
                stack.append((outputs[instance], inversions + ("INV" in master)))
    return stops


def read_report(path):
    rows = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        # The stitch report has no inversion column; the re-ordered chain table has one.
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(?:([01])\s+)?(\S+)\s+/\s+(\S+)\s*$", line)
        if not match:
            raise SystemExit(f"scan_chains: unparsed line in {path}: {line.rstrip()}")
        rows.append({"index": int(match.group(1)), "clock": match.group(2), "length": int(match.group(3)),
                     "inverts": None if match.group(4) is None else int(match.group(4)),
                     "first": plain(match.group(5)), "last": plain(match.group(6))})
    if len({row["inverts"] is None for row in rows}) > 1:
        raise SystemExit(f"scan_chains: {path} gives the inversion of some chains only")
    if not rows:
        raise SystemExit(f"scan_chains: no chains in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("include")
    parser.add_argument("table")
    parser.add_argument("--sram-master")
    parser.add_argument("--sram-include")
    arguments = parser.parse_args()

    rows = read_report(arguments.report)
    netlist, srams = read_netlist(arguments.netlist, arguments.sram_master)
    masters, loads, outputs, aliases, ports = netlist
    if ports is None:
        raise SystemExit("scan_chains: no scan_in port declaration in the netlist")
    # A free spare flop is on no chain, and the spare check holds it to that. One that a metal-only
    # ECO has put on a chain is traced and counted like any other.
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master) and not name.startswith("spare_")}

    faults = []
    chained = set()
    table = ["chain\tclock\treported\ttraced\tinverters\tinverts\tfirst\tlast"]
    lengths = []
    inverts = []
    for row in rows:
        index = row["index"]
        scan_out = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        chain = []
        inverters = 0
        while True:
            stops = next_stops(net, netlist, scan_out)
            if len(stops) != 1:
                faults.append(f"chain {index}: after {len(chain)} flops the path reaches {len(stops)} scan inputs or ports")
                break
            kind, name, inversions = stops[0]
            inverters += inversions
            if kind == "port":
                break
            if name in chained:
                faults.append(f"chain {index}: {name} is on two chains or a loop")
                break
            chained.add(name)
            chain.append(name)
            net = outputs.get(name)
            if net is None:
                faults.append(f"chain {index}: {name} has no QN net")
                break
        # Every SDFH stores the inverse of SI, so a chain inverts once per flop and per inverter.
        invert = (len(chain) + inverters) % 2
        lengths.append(len(chain))
        inverts.append(invert)
        table.append(f"{index}\t{row['clock']}\t{row['length']}\t{len(chain)}\t{inverters}\t{invert}\t"
                     f"{chain[0] if chain else '-'}\t{chain[-1] if chain else '-'}")
        if len(chain) != row["length"]:
            faults.append(f"chain {index}: {len(chain)} flops in the netlist, {row['length']} in the stitch report")
        elif chain and (chain[0] != row["first"] or chain[-1] != row["last"]):
            faults.append(f"chain {index}: ends {chain[0]} / {chain[-1]} differ from the stitch report")
        if row["inverts"] is not None and row["inverts"] != invert:
            faults.append(f"chain {index}: inverts {invert} in the netlist, {row['inverts']} in the chain table")
    spares = {name for name in chained if name.startswith("spare_")}
    flops |= spares
    unchained = flops - chained
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, e.g. {sorted(unchained)[0]}")
    if len(rows) != ports:
        faults.append(f"{len(rows)} chains in the stitch report, {ports} scan ports in the netlist")

    with open(arguments.table, "w") as out:
        out.write("\n".join(table) + "\n")
    with open(arguments.include, "w") as out:
        out.write(f"// generated by scripts/own/scan_chains.py from {arguments.netlist}\n")
        out.write(f"localparam int SCAN_PORTS = {ports};\n")
        out.write(f"localparam int CHAINS = {len(rows)};\n")
        # Icarus has no unpacked array parameters, so each table is a function.
        out.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for row in rows:
            out.write(f"    {row['index']}: return {row['length']};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n")
        out.write("function automatic bit chain_inverts(input int chain);\n  case (chain)\n")
        for row, bit in zip(rows, inverts):
            out.write(f"    {row['index']}: return {bit};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n")
    if arguments.sram_include:
        write_srams(arguments.sram_include, arguments.netlist, srams)
    for fault in faults:
        print(f"scan_chains: {fault}")
    print(f"scan_chains: {len(rows)} chains, {len(chained)} of {len(flops)} scan flops"
          + (f" ({len(spares)} spare: {', '.join(sorted(spares))})" if spares else "")
          + f", lengths {min(lengths)} to {max(lengths)}, {sum(inverts)} chains invert"
          + (", inversion checked against the chain table" if rows[0]["inverts"] is not None else ""))
    if arguments.sram_master:
        print(f"scan_chains: {len(srams)} {arguments.sram_master} instances")
    return 1 if faults else 0


def write_srams(path, netlist, srams):
    # An escaped name keeps its backslash and needs the blank after it in a hierarchical reference.
    references = [f"dut.{name} " if name.startswith("\\") else f"dut.{name}" for name in srams]
    with open(path, "w") as out:
        out.write(f"// generated by scripts/own/scan_chains.py from {netlist}\n")
        out.write(f"localparam int SRAMS = {len(srams)};\n")
        if not srams:
            return
        out.write("wire [SRAMS-1:0] sram_clock;\nwire [SRAMS-1:0] sram_enable;\n")
        for index, reference in enumerate(references):
            out.write(f"assign sram_clock[{index}] = {reference}.clk;\n")
            out.write(f"assign sram_enable[{index}] = {reference}.ce_in;\n")
        out.write("function automatic string sram_name(input int sram);\n  case (sram)\n")
        for index, name in enumerate(srams):
            out.write(f"    {index}: return \"{plain(name)}\";\n")
        out.write("    default: return \"\";\n  endcase\nendfunction\n")


if __name__ == "__main__":
    sys.exit(main())
