#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tables.py    chain and cluster tables of B2's levels
# ----------------------------------------------------------------------

import re
import sys
import textwrap

build = sys.argv[1] if len(sys.argv) > 1 else "build"

# Level, its folder and the folder of its start's chain file
LEVELS = [
    ("tile", "dpc_tile_b2", "dpc_tile"),
    ("top", "dpc_b2", "dpc_b1"),
]

# Spare kinds in the order of the table. Ties stand in every cluster
# once each and are left out, and links are repeaters of a scan link.
KINDS = ["nand2", "nor2", "inv", "aoi22", "oai22", "xnor2", "buf", "flop", "gflop"]
TIES = ["tiehi", "tielo"]
SPARE = re.compile(r"^spare_([st]\d\d)_([a-z0-9]+)_(\d+)$")


def stop(text):
    sys.exit("tables: " + text)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        stop("%s: %s" % (path, error.strerror))


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def chains(path):
    found = {}
    number = None
    for line in read(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 6:
                stop("%s: unread chain line: %s" % (path, line))
            number = int(fields[1])
            found[number] = {"length": int(fields[4]), "flops": []}
        elif number is None or len(fields) != 1:
            stop("%s: unread line: %s" % (path, line))
        else:
            found[number]["flops"].append(plain(fields[0]))
    if not found:
        stop("%s: no chain" % path)
    for number, chain in found.items():
        if len(chain["flops"]) != chain["length"]:
            stop("%s: chain %d lists %d flops, not %d" % (path, number, len(chain["flops"]), chain["length"]))
    return found


ROW = re.compile(r"^([st]\d\d)\s+(.+?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")
LEAF = re.compile(r"(\S+) \((\w+)(, gated)?;")


def clusters(path):
    lines = read(path).splitlines()
    if len(lines) < 3 or not lines[0].startswith("spares.change:") or not lines[1].startswith("cluster "):
        stop("%s: not a spare report" % path)
    found = {}
    for line in lines[2:]:
        if line.startswith("stitched "):
            continue
        match = ROW.match(line)
        if not match:
            stop("%s: unread line: %s" % (path, line))
        name, region, cells, x, y, leaves = match.groups()
        roots = LEAF.findall(leaves)
        if not roots:
            stop("%s: cluster %s names no flop leaf" % (path, name))
        found[name] = {
            "region": region,
            "x": float(x),
            "y": float(y),
            "clocks": sorted(set(root for _, root, _ in roots)),
            "gated": sorted(set("yes" if gated else "no" for _, _, gated in roots)),
        }
    if not found:
        stop("%s: no cluster" % path)
    return found


def section(text, name, path):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.M | re.S)
    if not match:
        stop("%s: no %s section" % (path, name))
    return match.group(1)


# Masters of the components, and the connections of every net (the part
# of each entry ahead of its first property)
def layout(path):
    text = read(path)
    masters = {}
    for line in section(text, "COMPONENTS", path).splitlines():
        fields = line.split()
        if fields and fields[0] == "-":
            masters[plain(fields[1])] = fields[2]
    pins = {}
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", section(text, "NETS", path)):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = plain(entry.split()[1])
        head = re.split(r"\s\+\s|;", entry, 1)[0]
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = connections
        for connection in connections:
            pins[connection] = name
    if not masters or not nets:
        stop("%s: no components or nets" % path)
    return masters, pins, nets


# The clock port behind a flop's clock pin and the clock gates on the
# way, up through the tree's buffers, inverters and clock gates
def clock_source(flop, masters, pins, nets):
    net = pins.get((flop, "CLK"))
    gates = []
    for _ in range(64):
        if net is None:
            break
        connections = nets[net]
        for inst, pin in connections:
            if inst == "PIN":
                return pin, gates
        drivers = [inst for inst, pin in connections if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            break
        if masters.get(drivers[0], "").startswith("ICG"):
            gates.append(drivers[0])
            net = pins.get((drivers[0], "CLK"))
        else:
            net = pins.get((drivers[0], "A"))
    stop("no clock port found behind %s/CLK" % flop)


# A column's clock gate by its column, any other by its instance
def gate_name(gate):
    match = re.match(r"g_column\[(\d+)\]\.u_clock_gate\.", gate)
    return "column %s" % match.group(1) if match else gate


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

# A simple table; a cell given as a list of lines takes rows of its own
def table(header, rows):
    rows = [[cell if isinstance(cell, list) else [cell] for cell in row] for row in rows]
    widths = [len(title) for title in header]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], *(len(line) for line in cell))
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = [rule, line(header), rule]
    for row in rows:
        for index in range(max(len(cell) for cell in row)):
            out.append(line([cell[index] if index < len(cell) else "" for cell in row]))
    out.append(rule)
    return "\n".join(out)


chain_rows = []
cluster_rows = []
for level, folder, start_folder in LEVELS:
    start = chains("%s/%s/scan_chains.txt" % (build, start_folder))
    final = chains("%s/%s/scan_chains.txt" % (build, folder))
    report = clusters("%s/%s/reports/spares.rpt" % (build, folder))
    masters, pins, nets = layout("%s/%s/finish.def" % (build, folder))

    if sorted(start) != sorted(final):
        stop("%s: chains %s against the start's %s" % (folder, sorted(final), sorted(start)))
    for number in sorted(final):
        ports = sorted(set(clock_source(flop, masters, pins, nets)[0] for flop in final[number]["flops"]))
        added = sum(1 for flop in final[number]["flops"] if SPARE.match(flop))
        chain_rows.append([str(number), level, ", ".join("``%s``" % port for port in ports),
                           str(start[number]["length"]), str(final[number]["length"]), str(added)])

    kinds = {}
    gating = {}
    for name in masters:
        match = SPARE.match(name)
        if match:
            cluster, kind, _ = match.groups()
            counts = kinds.setdefault(cluster, {})
            counts[kind] = counts.get(kind, 0) + 1
            if kind in ("flop", "gflop"):
                _, gates = clock_source(name, masters, pins, nets)
                gating.setdefault(cluster, set()).add(", ".join(gate_name(gate) for gate in gates) or "none")
    if sorted(kinds) != sorted(report):
        stop("%s: clusters in the layout %s, in the report %s" % (folder, sorted(kinds), sorted(report)))
    for cluster in sorted(report):
        counts = kinds[cluster]
        unknown = set(counts) - set(KINDS + TIES + ["link"])
        if unknown or any(counts.get(tie) != 1 for tie in TIES):
            stop("%s: cluster %s holds %s" % (folder, cluster, counts))
        entry = report[cluster]
        gated = sorted(gating.get(cluster, []))
        if not gated or entry["gated"] != ["no" if gated == ["none"] else "yes"]:
            stop("%s: cluster %s gated %s in the report, behind %s in the layout" % (folder, cluster, entry["gated"], gated))
        spares = ", ".join("%s %d" % (kind, counts[kind]) for kind in KINDS if kind in counts)
        cluster_rows.append([cluster, level, textwrap.wrap(entry["region"], 18), "%.1f" % entry["x"],
                             "%.1f" % entry["y"], textwrap.wrap(spares, 36),
                             ", ".join("``%s``" % clock for clock in entry["clocks"]),
                             "; ".join(gated), str(counts.get("link", 0))])

print(table(["Chain", "Level", "Clock", "Start", "B2", "Added"], chain_rows))
print()
print(table(["Cluster", "Level", "Region", "x (um)", "y (um)", "Spares", "Flop clock", "Clock gate", "Links"],
            cluster_rows))
