# ----------------------------------------------------------------------
# nan_flops.py    spare flops that hold NAN and its copies
# ----------------------------------------------------------------------

# Of the spare flops that the list of changes takes, the flop of
# ERROR[4], its held refresh copy and the ring stop's copy, written as
# macros for the reset testbench. Any doubt stops the run with a nonzero
# exit.

import argparse
import re
import sys

# Output pins of the kit's cells. Every other pin of a cell is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}

# Cells through which a clock is traced back to its port, by the pin
# that takes the clock
CLOCK_INPUTS = {"BUF": "A", "INV": "A", "HB": "A", "ICG": "CLK"}

# Levels of logic searched back from a flop's data input
CONE_DEPTH = 16


def fail(text):
    sys.exit(f"nan_flops: {text}")


def read_changes(path):
    taken = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "spare" and len(fields) == 3:
                taken.append(fields[1])
            elif not ((fields[0] == "connect" and len(fields) == 5) or (fields[0] == "net" and len(fields) == 2)):
                fail(f"{path} line {number} is not a change: {line.strip()}")
    return taken


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------


def read_netlist(path):
    """Cells as name: (master, {pin: net}), and the driver of each net
    as net: (cell, pin)."""
    with open(path) as file:
        text = file.read()
    cells = {}
    drivers = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in (
            "module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1",
        ):
            continue
        found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if found:
            cells[f"assign {found.group(1)}"] = ("assign", {"A": unescape(found.group(2)), "Y": unescape(found.group(1))})
            drivers[unescape(found.group(1))] = (f"assign {found.group(1)}", "Y")
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            continue
        master, name, body = found.groups()
        pins = {pin: unescape(net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        name = unescape(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if not cells:
        fail(f"no cell in {path}")
    return cells, drivers


def is_sequential(master):
    return master != "assign" and re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master) is not None


def clock_root(cells, drivers, net):
    for _ in range(64):
        if net not in drivers:
            return net
        cell, _pin = drivers[net]
        master = cells[cell][0]
        if master == "assign":
            net = cells[cell][1]["A"]
            continue
        pin = next((pin for prefix, pin in CLOCK_INPUTS.items() if master.startswith(prefix)), None)
        if pin is None or pin not in cells[cell][1]:
            return f"{net} behind {cell} ({master})"
        net = cells[cell][1][pin]
    return f"{net}, too deep"


def cone(cells, drivers, net):
    """Registers that reach a net through combinational cells"""
    found = set()
    seen = set()
    front = [net]
    for _ in range(CONE_DEPTH):
        following = []
        for net in front:
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            cell, _pin = drivers[net]
            master, pins = cells[cell]
            if is_sequential(master):
                found.add(cell)
                continue
            following.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
        front = following
    return found


# ----------------------------------------------------------------------
# Roles
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser(description="spare flops that hold NAN and its copies")
parser.add_argument("--changes", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

taken = read_changes(arguments.changes)
cells, drivers = read_netlist(arguments.netlist)

flops = []
for name in taken:
    if name not in cells:
        fail(f"{name} of the list is not in {arguments.netlist}")
    if is_sequential(cells[name][0]):
        flops.append(name)

clock_of = {}
cone_of = {}
for name in flops:
    pins = cells[name][1]
    if not pins.get("CLK") or not pins.get("D") or not pins.get("QN"):
        fail(f"{name} lacks a net on CLK, D or QN")
    clock_of[name] = clock_root(cells, drivers, pins["CLK"])
    cone_of[name] = cone(cells, drivers, pins["D"])
    print(f"nan_flops: {name} on {clock_of[name]}, "
          f"its data from {', '.join(sorted(cone_of[name] & set(flops))) or 'no taken flop'}")

core = [name for name in flops if clock_of[name] == "clk"]
ring = [name for name in flops if clock_of[name] == "ring_clk"]
if len(core) != 2 or len(ring) != 1 or len(flops) != 3:
    fail(f"{len(flops)} taken flops, {len(core)} on clk and {len(ring)} on ring_clk, "
         "not the flag and its held copy on clk and the ring copy on ring_clk")

# The flag holds itself and reads no other taken flop. The held copy
# loads the flag, and the ring copy loads the held copy.
flag = [name for name in core if name in cone_of[name] and not (cone_of[name] & (set(flops) - {name}))]
held = [name for name in core if flag and flag[0] in cone_of[name] and name not in flag]
if len(flag) != 1 or len(held) != 1:
    fail(f"cannot tell the flag from its held copy among {', '.join(core)}")
if held[0] not in cone_of[ring[0]]:
    fail(f"{ring[0]} on ring_clk does not load {held[0]}")

for name in flag + held + ring:
    if not re.match(r"[A-Za-z_]\w*$", name):
        fail(f"{name} is not a plain identifier")

with open(arguments.output, "w") as file:
    file.write(f"// Flag flops of {arguments.netlist}, from {arguments.changes}\n")
    file.write(f"`define NAN_FLOP      {flag[0]}\n")
    file.write(f"`define NAN_HELD_FLOP {held[0]}\n")
    file.write(f"`define NAN_RING_FLOP {ring[0]}\n")
print(f"nan_flops: NAN on {flag[0]}, its held copy on {held[0]}, its ring copy on {ring[0]}")
