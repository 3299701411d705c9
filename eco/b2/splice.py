#!/usr/bin/env python3
# ----------------------------------------------------------------------
# splice.py    routed spare nets put back into the placed DEF
# ----------------------------------------------------------------------

import re
import sys


def section(text, name):
    start = re.search(r"^%s (\d+) ;\n" % name, text, re.M)
    end = text.index("\nEND %s" % name, start.end()) + 1
    return start, end


def entries(text, name):
    start, end = section(text, name)
    body = text[start.end():end]
    found = {}
    order = []
    for entry in re.split(r"(?<=;)\n(?=\s*- )", body.strip("\n")):
        entry = entry.rstrip("\n")
        if not entry.lstrip().startswith("- "):
            sys.exit("splice: unread %s entry: %s" % (name, entry[:80]))
        key = entry.split()[1]
        found[key] = entry
        order.append(key)
    return found, order


placed_path, routed_path, nets_path, free_path, output_path = sys.argv[1:6]
placed = open(placed_path).read()
routed = open(routed_path).read()
touched = [line.strip() for line in open(nets_path) if line.strip()]
free = [line.strip() for line in open(free_path) if line.strip()]

placed_nets, placed_order = entries(placed, "NETS")
routed_nets, _ = entries(routed, "NETS")
for name in touched:
    if name not in placed_nets:
        sys.exit("splice: net %s is not in the placed design" % name)
    if name not in routed_nets or "+ ROUTED" not in routed_nets[name]:
        sys.exit("splice: net %s was not routed" % name)
    placed_nets[name] = routed_nets[name]

# Nets left free near the spares keep their wires unless the router
# moved them to make way
moved = []
for name in free:
    if name not in placed_nets or name not in routed_nets:
        sys.exit("splice: free net %s is missing" % name)
    if routed_nets[name] != placed_nets[name]:
        moved.append(name)
        placed_nets[name] = routed_nets[name]

# Vias that the router made for the new wires
placed_vias, via_order = entries(placed, "VIAS") if re.search(r"^VIAS ", placed, re.M) else ({}, [])
routed_vias, routed_via_order = entries(routed, "VIAS") if re.search(r"^VIAS ", routed, re.M) else ({}, [])
new_vias = [name for name in routed_via_order if name not in placed_vias]
for name in new_vias:
    placed_vias[name] = routed_vias[name]
    via_order.append(name)
if new_vias and not via_order[: len(via_order) - len(new_vias)]:
    sys.exit("splice: the placed design has no VIAS section for %d new vias" % len(new_vias))

text = placed
if new_vias:
    start, end = section(text, "VIAS")
    body = "\n".join(placed_vias[name] for name in via_order) + "\n"
    text = text[:start.start()] + "VIAS %d ;\n" % len(via_order) + body + text[end:]
start, end = section(text, "NETS")
body = "\n".join(placed_nets[name] for name in placed_order) + "\n"
text = text[:start.start()] + "NETS %d ;\n" % len(placed_order) + body + text[end:]
open(output_path, "w").write(text)
print("splice: %d nets routed into %s, %d of %d free nets moved, %d new vias"
      % (len(touched), output_path, len(moved), len(free), len(new_vias)))
if moved:
    print("splice: moved " + " ".join(moved))
