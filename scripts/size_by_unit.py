#!/usr/bin/env python3
# Flip-flops and cells by unit, from the flat and the unit-kept synthesis netlists
import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^  (\\?\S+)[ \t]+(\\?\S+)[ \t]*\($")
MODULE = re.compile(r"^module\s+(\\?\S+?)\s*\(")
BLOCK = re.compile(r'^(?:  \(\* src = "([^"]*)" \*\)\n)?  (\\?\S+)[ \t]+(\\?\S+)[ \t]*\((.*?)\n  \);', re.M | re.S)
PIN = re.compile(r"\.(\w+)\(((?:[^()])*)\)")
NET = re.compile(r"\\\S+ \[\d+\]|\\\S+|[\w$]+(?: ?\[\d+\])?")
ANONYMOUS = re.compile(r"_\d+_$")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
TRACE_DEPTH = 4
MACRO = "fakeram_256x128"

# Rows of the table: instance paths (first match wins) and the RTL files that only that row uses
ROWS = [
    ("intake", r"u_intake\b", ["intake"]),
    ("context_store", r"u_ctx_store\b", ["context_store"]),
    ("picker", r"u_picker\b", ["picker", "picker_port"]),
    ("context_update", r"u_ctx_update\b", ["context_update"]),
    ("prefetch: chunk table", r"u_prefetch\.u_chunk_table\b", ["chunk_table"]),
    ("prefetch: walkers (two)", r"u_prefetch\.g_walker\[", ["prefetch_walker"]),
    ("prefetch: AXI read master", r"u_prefetch\b", ["prefetch", "axi_read_master"]),
    ("payload_buffer", r"u_payload\b", ["payload_buffer"]),
    ("frame_issue: FIFOs (two ports)", r"g_port\[\d\]\.u_issue\.(desc|beat)_fifo\b", ["async_fifo"]),
    ("frame_issue: MAC side (two)", r"g_port\[\d\]\.u_issue\.mac_side\b", ["mac_port"]),
    ("frame_issue: core side (two)", r"g_port\[\d\]\.u_issue\b", ["frame_issue"]),
    ("credit_return (two)", r"g_port\[\d\]\.u_credit\b", ["credit_return"]),
    ("completion_queue", r"u_cpl_queue\b", ["completion_queue"]),
    ("register_file", r"u_registers\b", ["register_file"]),
    ("ring_node", r"u_ring\b", ["ring_node"]),
    ("top level and reset synchronizers", r"((core|axi|mac|ring)_reset\b|cpl_taken|$)", ["tss", "reset_sync"]),
]
ROW_PATTERNS = [(name, re.compile(pattern)) for name, pattern, _ in ROWS]
ROW_OF_FILE = {stem: name for name, _, stems in ROWS for stem in stems}


def row_of(path):
    for name, pattern in ROW_PATTERNS:
        if pattern.match(path):
            return name
    raise ValueError(f"no unit for instance path {path}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def read_netlist(path):
    """Instances by module: {module: [(type, name), ...]}."""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = MODULE.match(line)
                if match:
                    current = unescape(match.group(1))
                    modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("wire", "input", "output", "inout", "reg", "assign"):
                modules[current].append((unescape(match.group(1)), unescape(match.group(2))))
    return modules


# Flat netlist: flops by register name, cells in total. A flop that synthesis created without a
# register name goes to the unit of its RTL file, or else to the unit of most of the named
# registers that feed it.
def count_flat(path):
    text = Path(path).read_text()
    body = text[text.index("module tss("):]
    cells = {}
    driver = {}
    for match in BLOCK.finditer(body):
        source_file, cell, name, pins = match.groups()
        cell = unescape(cell)
        name = unescape(name)
        if cell in ("wire", "input", "output", "inout", "reg", "assign"):
            continue
        inputs = []
        for pin, nets in PIN.findall(pins):
            for net in NET.findall(nets):
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    inputs.append(net)
        cells[name] = (cell, inputs, source_file)

    def feeding_row(name):
        source_file = cells[name][2]
        if source_file:
            stem = Path(source_file.split(":")[0]).stem
            if stem in ROW_OF_FILE:
                return ROW_OF_FILE[stem]
        rows = Counter()
        seen = {name}
        frontier = [name]
        for _ in range(TRACE_DEPTH):
            next_frontier = []
            for current in frontier:
                for net in cells[current][1]:
                    source = driver.get(net)
                    if source is None or source in seen:
                        continue
                    seen.add(source)
                    if not ANONYMOUS.match(source) and is_flop(cells[source][0]):
                        rows[row_of(source.split("$")[0])] += 1
                    else:
                        next_frontier.append(source)
            frontier = next_frontier
        rows.pop(ROWS[-1][0], None)
        if not rows:
            raise ValueError(f"no named register feeds {name}")
        return rows.most_common(1)[0][0]

    flops = Counter()
    unnamed = Counter()
    total = 0
    for name, (cell, _, _) in cells.items():
        if cell == MACRO:
            continue
        total += 1
        if not is_flop(cell):
            continue
        if ANONYMOUS.match(name):
            row = feeding_row(name)
            unnamed[row] += 1
        else:
            row = row_of(name.split("$")[0])
        flops[row] += 1
    return flops, unnamed, total


# Unit-kept netlist: every module is mapped alone and carries its instance path in its name
def count_kept(path):
    modules = read_netlist(path)
    flops = Counter()
    cells = Counter()
    for module, instances in modules.items():
        if module == "tss":
            instance_path = ""
        elif "$tss." in module:
            instance_path = module.split("$tss.", 1)[1]
        else:
            raise ValueError(f"module {module} does not name its instance")
        row = row_of(instance_path)
        for cell, _ in instances:
            if cell in modules or cell == MACRO:
                continue
            cells[row] += 1
            if is_flop(cell):
                flops[row] += 1
    return flops, cells


def fifo_depth(rtl):
    text = (Path(rtl) / "tss.sv").read_text()
    return int(re.search(r"parameter\s+int\s+FIFO_DEPTH\s*=\s*(\d+)", text).group(1))


# Storage each unit's function needs, in bits
def storage(depth):
    context = 128
    xid = 11
    ro = 20
    offset = 21
    descriptor = 64
    beat = 128 + 1
    completion = 64 - 15
    chunks = 32
    return {
        "intake": [
            ("read-command descriptor, held through its checks and context read", 128),
        ],
        "context_store": [
            (f"write queue, 8 x ({context} context + {xid} xid + 8 bank select + 1 valid)",
             8 * (context + xid + 8 + 1)),
            ("walker read data, the 114 context bits that walkers use", 114),
            (f"read tags of the two lanes, 2 x ({xid} xid + 8 bank + 1 valid) + 4 client",
             2 * (xid + 8 + 1) + 4),
            ("reset sweep, 8 row + 1 done", 9),
        ],
        "picker": [
            (f"head, next and tail contexts, 2 x 3 x {context}", 2 * 3 * context),
            (f"retiring context, 2 x ({context} + {xid} xid)", 2 * (context + xid)),
            (f"xids of head, next and tail, 2 x 3 x {xid}", 2 * 3 * xid),
            (f"decision record, 2 x {descriptor} (its xid is OX_ID[10:0])", 2 * descriptor),
            ("head flags for the next slot, 2 x (12 + 11 frame length + 16 chunk covers "
             "+ 16 chunks not ready + 5)", 2 * (12 + 11 + 16 + 16 + 5)),
            (f"deficit with quantum, frame end and exchange end, computed ahead, "
             f"2 x 2 x (12 + {offset} + {offset})", 2 * 2 * (12 + offset + offset)),
            ("copies of the port's limits, 2 x (12 + 12 + 2 + 9)", 2 * (12 + 12 + 2 + 9)),
            ("credit counter, 2 x 6", 2 * 6),
        ],
        "context_update": [
            (f"error heads that left the list in mid-visit, 4 x ({xid} xid + 6 close-queue mark "
             f"+ 4 flags)", 4 * (xid + 6 + 4)),
            ("close records counted on each port, 2 x 6", 2 * 6),
            (f"update in progress, its xid at the read and at the op, 2 x {xid}", 2 * xid),
        ],
        "prefetch: chunk table": [
            (f"{chunks} chunks x (2 state + 1 filled + 1 error + {xid} xid + {ro} RO + 10 length "
             f"+ 5 host word)", chunks * (2 + 1 + 1 + xid + ro + 10 + 5)),
            (f"{chunks} chunks x (4 beats landed + 5 last word read + 5 watched word + 5 flags)",
             chunks * (4 + 5 + 5 + 5)),
            (f"read error report, {xid} xid + 1 valid", xid + 1),
        ],
        "prefetch: walkers (two)": [
            (f"context fields of the exchange walked, 2 x (2 + 1 + 1 + 4 + 34 + 21 + {ro} + 11 + {xid})",
             2 * (2 + 1 + 1 + 4 + 34 + 21 + ro + 11 + xid)),
            (f"staging offsets of {offset} bits, 2 x 10 x {offset}", 2 * 10 * offset),
            (f"error RO of each picker register, 2 x 3 x ({ro} RO + {xid} xid + 1)",
             2 * 3 * (ro + xid + 1)),
            (f"pending, sent and issued releases, 2 x 3 x ({offset} RO + {xid} xid + 1)",
             2 * 3 * (offset + xid + 1)),
            (f"chunk request, 2 x (33 address + 10 length + 4 burst + {xid} xid + 16 tail-clear mask)",
             2 * (33 + 10 + 4 + xid + 16)),
        ],
        "prefetch: AXI read master": [
            ("R input stage, 256 data + 5 ID + 2 response + 1 last + 1 valid", 256 + 5 + 2 + 1 + 1),
            ("AR register, 35 address + 5 ID + 4 length + 1 valid", 35 + 5 + 4 + 1),
            (f"tracker of {chunks} IDs, {chunks} x 2 (outstanding, stale)", chunks * 2),
        ],
        "payload_buffer": [
            ("R skid of three beats, 3 x (256 data + 5 chunk + 4 slot + 1 last + 2 halves)",
             3 * (256 + 5 + 4 + 1 + 2)),
            ("registered bank inputs, 4 x (128 data + 8 row + 2 enables)", 4 * (128 + 8 + 2)),
            (f"landed flag of each chunk, {chunks}", chunks),
        ],
        "frame_issue: FIFOs (two ports)": [
            (f"descriptor FIFOs, 2 x {depth} x {descriptor}", 2 * depth * descriptor),
            (f"payload FIFOs, 2 x {depth} x {beat} (data and last)", 2 * depth * beat),
            ("pointers and Gray codes, 4 x 2 x (4 + 3 + 4)", 4 * 2 * (4 + 3 + 4)),
            ("Gray code synchronizers, 4 x 2 x 4 x 2", 4 * 2 * 4 * 2),
        ],
        "frame_issue: MAC side (two)": [
            (f"output registers, 2 x ({descriptor} + 128 + 4 valid, last and abort)",
             2 * (descriptor + 128 + 4)),
            ("beat counts of accepted frames, 2 x 16 x 7", 2 * 16 * 7),
            ("frame pointers and counts, 2 x (4 + 4 + 5 + 5 + 7 + 1)", 2 * (4 + 4 + 5 + 5 + 7 + 1)),
        ],
        "frame_issue: core side (two)": [
            (f"payload read ahead, 2 x 5 beats x {beat}", 2 * 5 * beat),
            (f"decision record, 2 x {descriptor}", 2 * descriptor),
            (f"job queue, 2 x 4 x ({xid} xid + 16 word + 7 beats)", 2 * 4 * (xid + 16 + 7)),
            ("beat generator, 2 x (11 + 16 + 7)", 2 * (xid + 16 + 7)),
            ("chunk lookup stage, 2 x 16 x (1 hit + 1 end + 5 word)", 2 * 16 * (1 + 1 + 5)),
        ],
        "credit_return (two)": [
            (f"close queue, 2 x {chunks} x ({xid} xid + 1 last)", 2 * chunks * (xid + 1)),
            ("close queue pointers and count, 2 x (5 + 5 + 6)", 2 * (5 + 5 + 6)),
            ("R_RDY Gray counter and its synchronizers, 2 x (4 + 2 x 4)", 2 * (4 + 2 * 4)),
            ("frames in flight, old and lost, 2 x 3 x 6", 2 * 3 * 6),
        ],
        "completion_queue": [
            (f"8 records x {completion} defined bits (64 less 15 reserved)", 8 * completion),
        ],
        "register_file": [
            ("limits of each port, 2 x (12 + 12 + 2 + 9 + 6)", 2 * (12 + 12 + 2 + 9 + 6)),
            ("counters, 2 x (32 frames + 16 completions + 16 errors)", 2 * (32 + 16 + 16)),
            ("answer to the ring node, 16 data + 2", 16 + 2),
        ],
        "ring_node": [
            ("ring output word, 16 + 1 frame", 16 + 1),
            ("write data from the ring, 16", 16),
            ("request over the crossing, 16 data + 8 register + 2", 16 + 8 + 2),
            ("answer over the crossing, 16 data + 2 status", 16 + 2),
            ("packet header, 8 register + 2", 8 + 2),
        ],
        "top level and reset synchronizers": [
            ("reset synchronizers, 4 x 2", 4 * 2),
            ("completion taken, for the counters, 1 + 1 + 3", 1 + 1 + 3),
        ],
    }


def rst_table(flat_flops, kept_flops, kept_cells, needs):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 22 9 9 9 43 8",
        "",
        "   * - Unit",
        "     - Flip-flops, flat",
        "     - Flip-flops, units kept",
        "     - Cells, units kept",
        "     - Storage that the function needs",
        "     - Bits",
    ]
    for name, _, _ in ROWS:
        items = needs[name]
        lines.append(f"   * - {name}")
        lines.append(f"     - {flat_flops[name]:,}")
        lines.append(f"     - {kept_flops[name]:,}")
        lines.append(f"     - {kept_cells[name]:,}")
        for index, (text, _) in enumerate(items):
            lines += textwrap.wrap(text, width=79, initial_indent="     - * " if index == 0 else "       * ",
                                   subsequent_indent="         ", break_on_hyphens=False)
        lines.append(f"     - {sum(bits for _, bits in items):,}")
    needed = sum(bits for items in needs.values() for _, bits in items)
    lines += [
        "   * - total",
        f"     - {sum(flat_flops.values()):,}",
        f"     - {sum(kept_flops.values()):,}",
        f"     - {sum(kept_cells.values()):,}",
        "     -",
        f"     - {needed:,}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--kept", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    flat_flops, unnamed, flat_cells = count_flat(args.flat)
    kept_flops, kept_cells = count_kept(args.kept)
    depth = fifo_depth(args.rtl)
    needs = storage(depth)

    Path(args.table).write_text("\n".join(rst_table(flat_flops, kept_flops, kept_cells, needs)) + "\n")

    needed = sum(bits for items in needs.values() for _, bits in items)
    flat_total = sum(flat_flops.values())
    kept_total = sum(kept_cells.values())
    print(f"FIFO_DEPTH {depth}")
    print(f"flat: {flat_cells:,} cells without the SRAMs, {flat_total:,} flip-flops")
    print(f"flat flip-flops without a register name: {sum(unnamed.values())}, placed by RTL file or "
          "by the registers that feed them: " + ", ".join(f"{row} {count}" for row, count in unnamed.most_common()))
    print(f"units kept: {kept_total:,} cells, {sum(kept_flops.values()):,} flip-flops "
          f"({kept_total - flat_cells:+,} cells, {sum(kept_flops.values()) - flat_total:+,} flip-flops against flat)")
    print(f"storage that the functions need: {needed:,} bits, {needed / flat_total:.1%} of the flat flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
