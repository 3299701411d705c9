#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cones.py    fan-in cones of changed registers as a patch
# ----------------------------------------------------------------------

# The patched RTL's netlist and the routed netlist are simulated side by
# side on the same random values of their registers' outputs, ports and
# macro outputs. A net of a changed register's cone is taken from the
# routed netlist where a net there has the same structural support and
# the same values, proved by exhaustive simulation where the support is
# small enough; any other gate of the cone is copied. Registers keep their
# names in both netlists, gates and nets do not.

import argparse
import gzip
import random
import re
import sys

EXHAUSTIVE_INPUTS = 20
PATTERNS          = 4096

# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", text):
        if token not in inputs:
            raise ValueError(f"function {expression!r} names {token}")
    return eval(f"lambda {', '.join(sorted(inputs))}: {text}")

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1])
                continue
            if words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement {statement[:80]}")
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net.strip():
                    pins[pin] = unescape(net)
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, (None, None))[0] if cell else self.macro_direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.cells = cells

    macro_pins = {}

    def macro_direction(self, master, pin):
        directions = self.macro_pins.get(master)
        if directions is None or pin not in directions:
            raise ValueError(f"no direction for pin {pin} of {master}")
        return directions[pin]

    def declare(self, kind, text):
        match = re.match(r"(\[(\d+):(\d+)\])?\s*(.*)", text.strip(), re.S)
        names = [unescape(name) for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

    def leaf(self, net):
        """The leaf that a net is, or None where a combinational gate drives it."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("constant", net[-1])
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("port", net)
            raise ValueError(f"net {net} has no driver")
        name, pin = self.driver[net]
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"] or cell["pins"][pin][1] is None:
            return ("output", name, pin)
        if not [p for p, (d, f) in cell["pins"].items() if d == "input"]:
            return ("constant", "1" if cell["pins"][pin][1].strip() == "1" else "0")
        return None

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

MASK = (1 << (3 * PATTERNS)) - 1


def leaf_value(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] == "1" else 0
    generator = random.Random(repr(leaf))
    plain  = generator.getrandbits(PATTERNS)
    ones   = generator.getrandbits(PATTERNS) | generator.getrandbits(PATTERNS) | generator.getrandbits(PATTERNS)
    zeros  = generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS)
    return plain | (ones << PATTERNS) | (zeros << (2 * PATTERNS))


class Simulator:
    def __init__(self, netlist, functions, leaf_map=None):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.supports = {}
        self.leaf_map = leaf_map or (lambda leaf: leaf)

    def gate(self, net):
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.instances[name]
        function, inputs = self.functions[(master, pin)]
        return name, master, pins, function, inputs

    def value(self, net, leaves=None):
        cache = self.values if leaves is None else leaves.setdefault("_cache", {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                leaf = self.leaf_map(leaf)
                if leaves is None:
                    cache[current] = leaf_value(leaf)
                elif leaf[0] == "constant":
                    cache[current] = leaves["_mask"] if leaf[1] == "1" else 0
                else:
                    cache[current] = leaves[leaf]
                stack.pop()
                continue
            _, _, pins, function, inputs = self.gate(current)
            missing = [pins[pin] for pin in inputs if pins[pin] not in cache]
            if missing:
                stack.extend(missing)
                continue
            mask = MASK if leaves is None else leaves["_mask"]
            cache[current] = function(**{pin: cache[pins[pin]] for pin in inputs}) & mask
            stack.pop()
        return cache[net]

    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                leaf = self.leaf_map(leaf)
                self.supports[current] = frozenset() if leaf[0] == "constant" else frozenset([leaf])
                stack.pop()
                continue
            _, _, pins, _, inputs = self.gate(current)
            missing = [pins[pin] for pin in inputs if pins[pin] not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[pins[pin]] for pin in inputs])
            stack.pop()
        return self.supports[net]


def exhaustive(leaves):
    count = len(leaves)
    size = 1 << count
    mask = (1 << size) - 1
    values = {"_mask": mask}
    for index, leaf in enumerate(sorted(leaves)):
        block = 1 << index
        pattern = 0
        for start in range(0, size, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        values[leaf] = pattern
    return values

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[], help="abstracts of the black boxes")
    parser.add_argument("--register", nargs="+", required=True, help="changed register NAME or NAME=TWIN for a new one")
    parser.add_argument("--scan-master", default="DFFHQN:SDFH", help="flop prefix and its scan twin's")
    parser.add_argument("--prefix", default="eco_b1")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    for path in arguments.macro_lef:
        with open(path) as file:
            text = file.read()
        for macro in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            directions = Netlist.macro_pins.setdefault(macro.group(1), {})
            for pin in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1\s", macro.group(2), re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1).lower() if direction else "input"
    functions = {}
    for master, cell in cells.items():
        if cell["sequential"]:
            continue
        inputs = {pin for pin, (direction, _) in cell["pins"].items() if direction == "input"}
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function is not None and inputs:
                functions[(master, pin)] = (compile_function(function, inputs), sorted(inputs))

    new = Netlist(arguments.new, cells)
    old = Netlist(arguments.old, cells)
    new_sim = Simulator(new, functions)
    old_sim = Simulator(old, functions)

    # Registers: a changed one exists in both, a new one only in the patched
    # netlist and takes its clock and scan enable from a twin
    changed = {}
    for entry in arguments.register:
        name, _, twin = entry.partition("=")
        if name not in new.instances:
            sys.exit(f"cones: register {name} is not in {arguments.new}")
        if twin:
            if name in old.instances or twin not in old.instances:
                sys.exit(f"cones: new register {name} must be missing from {arguments.old} and its twin {twin} there")
        elif name not in old.instances:
            sys.exit(f"cones: changed register {name} is not in {arguments.old}")
        changed[name] = twin or None

    lines = []
    new_nets = {}
    count = {"cells": 0, "nets": 0, "reused": 0}

    def fresh_net():
        count["nets"] += 1
        name = f"{arguments.prefix}_net_{count['nets']}"
        lines.append(f"net {name}")
        return name

    # Outputs of new registers are leaves of the cones too
    scan_old, scan_new = arguments.scan_master.split(":")
    for name, twin in changed.items():
        if twin is None:
            continue
        master, pins = new.instances[name]
        if not master.startswith(scan_old):
            sys.exit(f"cones: new register {name} is a {master}, not a {scan_old}")
        twin_master = old.instances[twin][0]
        scan_master = scan_new + master[len(scan_old):]
        lines.append(f"cell {name} {scan_master}")
        for pin, net in pins.items():
            if new.leaf(net) == ("output", name, pin):
                new_nets[net] = fresh_net()
                lines.append(f"connect {name} {pin} {new_nets[net]}")
        for pin in ("CLK", "SE"):
            lines.append(f"connect {name} {pin} {old.instances[twin][1][pin]}")
        lines.append(f"chain {twin} {name}")
        count["cells"] += 1

    def leaf_net(leaf):
        if leaf[0] == "constant":
            return None
        if leaf[0] == "port":
            return leaf[1]
        _, name, pin = leaf
        if name not in old.instances:
            return None
        if changed.get(name):
            return None
        pins = old.instances[name][1]
        return pins.get(pin)

    # Routed nets by their values, to look candidates up
    by_value = {}
    for net in old.driver:
        try:
            value = old_sim.value(net)
        except KeyError:
            continue
        by_value.setdefault(value, []).append(net)
    for net in old.ports:
        if old.ports[net] == "input":
            by_value.setdefault(old_sim.value(net), []).append(net)

    def equal(new_net, old_net, support):
        if len(support) > EXHAUSTIVE_INPUTS:
            return True
        leaves = exhaustive(support)
        other = exhaustive(support)
        return new_sim.value(new_net, leaves) == old_sim.value(old_net, other)

    def driver_rank(net):
        driver = old.driver.get(net)
        if driver is None or net in old.ports:
            return (2, net)
        master = old.instances[driver[0]][0]
        return (1 if master.startswith(("BUF", "HB")) else 0, net)

    def copy(net):
        if net in new_nets:
            return new_nets[net]
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "constant":
                tie = fresh_net()
                count["cells"] += 1
                cell = f"{arguments.prefix}_tie_{count['cells']}"
                lines.append(f"cell {cell} {'TIEHIx1_ASAP7_75t_R' if leaf[1] == '1' else 'TIELOx1_ASAP7_75t_R'}")
                lines.append(f"connect {cell} {'H' if leaf[1] == '1' else 'L'} {tie}")
                new_nets[net] = tie
                return tie
            target = leaf_net(leaf)
            if target is None:
                sys.exit(f"cones: leaf {leaf} of {net} has no net in {arguments.old}")

            # An input port feeds only its port buffer, so a new load takes
            # the buffer's output
            if leaf[0] == "port":
                copies = [candidate for candidate in by_value.get(old_sim.value(target), [])
                          if candidate != target and old_sim.support(candidate) == frozenset([leaf])]
                buffered = [candidate for candidate in copies
                            if target in old.instances[old.driver[candidate][0]][1].values()]
                if not buffered:
                    sys.exit(f"cones: input {target} has no port buffer in {arguments.old}")
                lines.append(f"# {target} is taken behind its buffer, {sorted(buffered)[0]}")
                target = sorted(buffered)[0]
            new_nets[net] = target
            return target
        support = new_sim.support(net)
        candidates = [candidate for candidate in by_value.get(new_sim.value(net), [])
                      if old_sim.support(candidate) == support and equal(net, candidate, support)]
        if candidates:
            target = sorted(candidates, key=driver_rank)[0]
            count["reused"] += 1
            lines.append(f"# {net} is {target} ({len(support)} inputs)")
            new_nets[net] = target
            return target
        name, master, pins, _, inputs = new_sim.gate(net)
        count["cells"] += 1
        cell = f"{arguments.prefix}_{count['cells']}"
        connections = {pin: copy(pins[pin]) for pin in inputs}
        output = fresh_net()
        new_nets[net] = output
        lines.append(f"cell {cell} {master}")
        for pin, target in connections.items():
            lines.append(f"connect {cell} {pin} {target}")
        for pin, target in pins.items():
            if target == net and pin not in inputs:
                lines.append(f"connect {cell} {pin} {output}")
        return output

    # The data input of each register, where its cone differs
    reconnected = {}
    for name in changed:
        master, pins = new.instances[name]
        data = pins["D"]
        target = copy(data)
        if changed[name] is None:
            old_data = old.instances[name][1]["D"]
            if old_data == target:
                sys.exit(f"cones: changed register {name} has the same data input as before")
            reconnected[name] = old_data
            lines.append(f"disconnect {name} D")
        lines.append(f"connect {name} D {target}")

    # Gates left without a load after the reconnections are swept
    removed = set()
    loads = {net: list(terms) for net, terms in old.loads.items()}
    for name, net in reconnected.items():
        loads[net] = [term for term in loads[net] if term != (name, "D")]
    for line in lines:
        words = line.split()
        if words[0] == "connect" and words[3] in loads:
            loads[words[3]].append((words[1], words[2]))
    stack = list(reconnected.values())
    while stack:
        net = stack.pop()
        if loads.get(net) or old.ports.get(net) == "output" or net not in old.driver:
            continue
        name, _ = old.driver[net]
        master, pins = old.instances[name]
        cell = cells.get(master)
        if name in removed or cell is None or cell["sequential"]:
            continue
        outputs = [pins[pin] for pin, (direction, _) in cell["pins"].items() if direction == "output" and pin in pins]
        if any(loads.get(output) or old.ports.get(output) == "output" for output in outputs):
            continue
        removed.add(name)
        lines.append(f"remove {name}")
        for pin, input_net in pins.items():
            if cell["pins"].get(pin, (None,))[0] == "input":
                loads[input_net] = [term for term in loads.get(input_net, []) if term != (name, pin)]
                stack.append(input_net)

    summary = f"cones: {count['cells']} cells copied, {count['reused']} nets taken from the routed netlist, {len(removed)} gates swept"
    lines.append(f"# {summary}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(summary)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
