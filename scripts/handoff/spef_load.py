"""Copy of the block's SPEF with a capacitor to ground at every port but the clocks.

usage: spef_load.py SDC SPEF LOAD_FF OUT

OpenSTA 3.1.0 takes the larger of a port's set_load and its net's extracted capacitance rather than
their sum, so the load that the top adds to a port is put into the port's own network instead, at
the port node. The clock ports (create_clock in the stand-alone SDC) keep their network unchanged.
"""
import re
import sys
from pathlib import Path

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    sdc, spef, load, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), Path(sys.argv[4])
    clocks = set(re.findall(r"create_clock .*\[get_ports \{([^}]+)\}\]", Path(sdc).read_text()))
    if not clocks:
        raise SystemExit(f"spef_load: no clock port in {sdc}")
    ports = set()
    unit = None
    section = ""
    net_lines = []
    loaded = 0
    temporary = out.with_suffix(out.suffix + ".tmp")
    with open(spef) as source, open(temporary, "w") as target:
        for line in source:
            if net_lines:
                net_lines.append(line)
                if line.startswith("*END"):
                    loaded += write_net(target, net_lines, ports, load / unit)
                    net_lines = []
                continue
            if line.startswith("*C_UNIT"):
                scale, name = line.split()[1:3]
                unit = float(scale) * UNITS[name.upper()] / 1e-15
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*PORTS" and line.strip():
                name = line.split()[0]
                if name not in clocks:
                    ports.add(name)
            if line.startswith("*D_NET"):
                if unit is None:
                    raise SystemExit(f"spef_load: no *C_UNIT ahead of the nets in {spef}")
                net_lines = [line]
                continue
            target.write(line)
    if net_lines:
        raise SystemExit(f"spef_load: {spef} ends inside a net")
    if loaded == 0:
        raise SystemExit(f"spef_load: no port net found in {spef}")
    temporary.rename(out)
    print(f"HANDOFF spef_load: {load:g} fF at {loaded} port nodes in {out}")


def write_net(target, lines, ports, value):
    port = None
    in_connections = False
    for line in lines:
        if line.startswith("*CONN"):
            in_connections = True
        elif line.startswith("*CAP"):
            break
        elif in_connections and line.startswith("*P "):
            name = line.split()[1]
            if name in ports:
                port = name
    if port is None:
        target.writelines(lines)
        return 0
    header = lines[0].split()
    header[2] = f"{float(header[2]) + value:g}"
    out = [" ".join(header) + "\n"]
    last = 0
    section = ""
    added = False
    for line in lines[1:]:
        if line.startswith("*"):
            if section == "*CAP" and not line.startswith("*CAP"):
                out.append(f"{last + 1} {port} {value:g}\n")
                added = True
                section = ""
            if line.startswith("*CAP"):
                section = "*CAP"
        elif section == "*CAP" and line.strip():
            last = max(last, int(line.split()[0]))
        out.append(line)
    if not added:
        raise SystemExit(f"spef_load: no capacitor added to the net of {port}")
    target.writelines(out)
    return 1


if __name__ == "__main__":
    main()
