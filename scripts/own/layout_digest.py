# Layout digest: listings and sha256s of a database's instances, connections, pins and wires
# usage: openroad -python -exit -no_splash scripts/own/layout_digest.py DATABASE FOLDER [LABEL]
#        python3 scripts/own/layout_digest.py --compare RECORDED DIGEST [REFERENCE_FOLDER]
import difflib
import gzip
import hashlib
import itertools
import os
import sys

# lines to a chunk, about 60 chunks a part on this block
PARTS = {"instances": 4096, "connections": 16384, "pins": 1024, "signal_wires": 131072, "special_wires": 2048}


class Listing:
    def __init__(self, folder, part):
        self.size = PARTS[part]
        self.path = os.path.join(folder, f"{part}.txt.gz")
        self.file = gzip.open(self.path, "wt", compresslevel=1)
        self.sha = hashlib.sha256()
        self.chunk = hashlib.sha256()
        self.chunks = []
        self.count = 0

    def add(self, line):
        data = (line + "\n").encode()
        self.file.write(line + "\n")
        self.sha.update(data)
        self.chunk.update(data)
        self.count += 1
        if self.count % self.size == 0:
            self.chunks.append(self.chunk.hexdigest()[:16])
            self.chunk = hashlib.sha256()

    def close(self):
        if self.count % self.size:
            self.chunks.append(self.chunk.hexdigest()[:16])
        self.file.close()


# The decoder's getRect takes output references that Python cannot pass, so a patch's corners
# come from the raw stream: the RECT entry (opcode 14) and the three operands after it.
def raw_rects(wire):
    entries = [(wire.getOpcode(i) & 0x1F, wire.getData(i)) for i in range(wire.length())]
    return iter([" ".join(str(data) for _, data in entries[i:i + 4])
                 for i, (opcode, _) in enumerate(entries) if opcode == 14])


def wire_lines(net, wire):
    import odb

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    name = net.getName()
    rects = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op == odb.dbWireDecoder.PATH:
            yield f"{name} PATH {decoder.getLayer().getName()} {decoder.getWireType()}"
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            kind = {odb.dbWireDecoder.JUNCTION: "JUNCTION", odb.dbWireDecoder.SHORT: "SHORT"}.get(op, "VWIRE")
            yield f"{name} {kind} {decoder.getJunctionValue()} {decoder.getLayer().getName()} {decoder.getWireType()}"
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            yield f"{name} POINT {x} {y} {decoder.getColor()}"
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            yield f"{name} POINT {x} {y} {extension} {decoder.getColor()}"
        elif op == odb.dbWireDecoder.VIA:
            yield f"{name} VIA {decoder.getVia().getName()}"
        elif op == odb.dbWireDecoder.TECH_VIA:
            yield f"{name} VIA {decoder.getTechVia().getName()}"
        elif op == odb.dbWireDecoder.RECT:
            rects = rects or raw_rects(wire)
            yield f"{name} RECT {next(rects)}"
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            yield f"{name} ITERM {iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        elif op == odb.dbWireDecoder.BTERM:
            yield f"{name} BTERM {decoder.getBTerm().getName()}"
        elif op == odb.dbWireDecoder.RULE:
            yield f"{name} RULE {decoder.getRule().getName()}"
        else:
            yield f"{name} OP {op}"


def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


def sbox_line(net, swire, sbox):
    if sbox.isVia():
        via = sbox.getTechVia() or sbox.getBlockVia()
        x, y = sbox.getViaXY()
        return f"{net.getName()} {swire.getWireType()} VIA {via.getName()} {x} {y} {sbox.getWireShapeType()}"
    return (f"{net.getName()} {swire.getWireType()} {sbox.getTechLayer().getName()} {box_text(sbox)} "
            f"{sbox.getWireShapeType()} {sbox.getDirection()}")


def file_sha256(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write_digest(database, folder, label):
    import odb

    os.makedirs(folder, exist_ok=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    listings = {part: Listing(folder, part) for part in PARTS}

    # cells, fill and taps included
    insts = sorted(block.getInsts(), key=lambda inst: inst.getName())
    for inst in insts:
        x, y = inst.getLocation()
        listings["instances"].add(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} "
                                  f"{inst.getOrient()} {inst.getPlacementStatus()}")
    for inst in insts:
        for iterm in sorted(inst.getITerms(), key=lambda iterm: iterm.getMTerm().getName()):
            net = iterm.getNet()
            if net is not None:
                listings["connections"].add(f"{inst.getName()} {iterm.getMTerm().getName()} {net.getName()}")
    del insts

    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        net = bterm.getNet()
        for bpin in bterm.getBPins():
            boxes = sorted(f"{box.getTechLayer().getName()} {box_text(box)}" for box in bpin.getBoxes())
            listings["pins"].add(f"{bterm.getName()} {net.getName() if net else '-'} {bterm.getIoType()} "
                                 f"{bpin.getPlacementStatus()} {' '.join(boxes)}")

    # Each net's wire keeps its encoding order, since a path's points and junctions refer back
    # to earlier entries; special wires are plain shapes and are sorted.
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        wire = net.getWire()
        if wire is not None:
            for line in wire_lines(net, wire):
                listings["signal_wires"].add(line)
        shapes = sorted(sbox_line(net, swire, sbox) for swire in net.getSWires() for sbox in swire.getWires())
        for line in shapes:
            listings["special_wires"].add(line)

    for listing in listings.values():
        listing.close()
    layout = hashlib.sha256("".join(listings[part].sha.hexdigest() for part in PARTS).encode()).hexdigest()
    with open(os.path.join(folder, "layout_digest.txt"), "w") as out:
        out.write("# Layout digest written by scripts/own/layout_digest.py\n")
        out.write(f"# database {label}\n")
        out.write(f"# file sha256 {file_sha256(database)}, {os.path.getsize(database)} bytes\n")
        out.write("# part: lines and sha256 of its listing in name order; chunk: the first 16 digits of the\n")
        out.write("# sha256 of each run of " + ", ".join(f"{size} lines ({part})" for part, size in PARTS.items()) + "\n")
        for part in PARTS:
            out.write(f"part {part} {listings[part].count} {listings[part].sha.hexdigest()}\n")
        out.write(f"layout {layout}\n")
        for part in PARTS:
            for number, chunk in enumerate(listings[part].chunks, 1):
                out.write(f"chunk {part} {number} {chunk}\n")
    for part in PARTS:
        print(f"layout_digest: {part} {listings[part].count} lines {listings[part].sha.hexdigest()}")
    print(f"layout_digest: layout {layout} ({database})")


def read_digest(path):
    parts, chunks, layout = {}, {}, None
    with open(path) as digest:
        for line in digest:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "part" and len(fields) == 4:
                parts[fields[1]] = (int(fields[2]), fields[3])
            elif fields[0] == "chunk" and len(fields) == 4:
                chunks.setdefault(fields[1], []).append(fields[3])
            elif fields[0] == "layout" and len(fields) == 2:
                layout = fields[1]
            else:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
    if layout is None or sorted(parts) != sorted(PARTS):
        raise ValueError(f"{path}: the layout line or a part is missing")
    return parts, chunks, layout


def first_difference(reference, rebuilt, context=8):
    with gzip.open(reference, "rt") as left, gzip.open(rebuilt, "rt") as right:
        for number, (old, new) in enumerate(itertools.zip_longest(left, right), 1):
            if old != new:
                before = [old] + list(itertools.islice(left, context))
                after = [new] + list(itertools.islice(right, context))
                lines = [line.rstrip("\n")[:200] for line in difflib.unified_diff(
                    [line for line in before if line], [line for line in after if line], lineterm="", n=2)]
                return number, [line for line in lines[2:] if not line.startswith("@@")]
    return None, []


def compare(recorded_path, digest_path, reference_folder):
    recorded, recorded_chunks, recorded_layout = read_digest(recorded_path)
    digest, chunks, layout = read_digest(digest_path)
    if layout == recorded_layout and digest == recorded:
        print(f"layout_digest: same layout as {recorded_path} ({layout[:16]})")
        return 0
    folder = os.path.dirname(digest_path)
    for part in PARTS:
        if digest[part] == recorded[part]:
            print(f"layout_digest: {part} same ({digest[part][0]} lines)")
            continue
        old, new = recorded_chunks.get(part, []), chunks.get(part, [])
        chunk = next((n for n, (a, b) in enumerate(itertools.zip_longest(old, new), 1) if a != b), 1)
        print(f"layout_digest: {part} DIFFERS: {digest[part][0]} lines against {recorded[part][0]} recorded; "
              f"first differing chunk {chunk} (lines {(chunk - 1) * PARTS[part] + 1} to {chunk * PARTS[part]})")
        reference = os.path.join(reference_folder or "", f"{part}.txt.gz")
        rebuilt = os.path.join(folder, f"{part}.txt.gz")
        if reference_folder and os.path.isfile(reference) and os.path.isfile(rebuilt):
            number, lines = first_difference(reference, rebuilt)
            print(f"  first difference at line {number} (- recorded side, + this database):")
            for line in lines:
                print(f"  {line}")
        elif os.path.isfile(rebuilt):
            with gzip.open(rebuilt, "rt") as listing:
                lines = list(itertools.islice(listing, (chunk - 1) * PARTS[part], chunk * PARTS[part]))
            if lines:
                print("  no listing of the recorded side is at hand; this database's chunk runs from")
                print(f"  {lines[0].rstrip()[:200]}\n  to\n  {lines[-1].rstrip()[:200]}")
    print(f"layout_digest: layout {layout[:16]} differs from {recorded_layout[:16]} in {recorded_path}")
    return 1


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--compare"] and len(arguments) in (3, 4):
        try:
            sys.exit(compare(arguments[1], arguments[2], arguments[3] if len(arguments) == 4 else None))
        except (OSError, ValueError) as error:
            print(f"layout_digest: FAIL {error}")
            sys.exit(1)
    if len(arguments) not in (2, 3) or not os.path.isfile(arguments[0]):
        print("layout_digest: FAIL usage: layout_digest.py DATABASE FOLDER [LABEL], database must exist")
        sys.exit(1)
    write_digest(arguments[0], arguments[1], arguments[2] if len(arguments) == 3 else arguments[0])
