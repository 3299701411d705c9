# ----------------------------------------------------------------------
# layers.py    GDS of a metal-only change against its start, by layer
# ----------------------------------------------------------------------

# Run as klayout -zz -r eco/b3/layers.py -rd level=NAME -rd start=GDS
# -rd change=GDS -rd technology=LYT. Any fault in reading or naming the
# layers stops the run with a nonzero exit, never a pass.

import collections
import hashlib
import re
import sys

import pya

misses = 0


def report(verdict, item, text):
    print(f"{verdict:<5} {item:<14} {text}")


def judge(item, faults, text):
    global misses
    if faults:
        misses += 1
        report("miss", item, f"{text}, {len(faults)} faults, first {faults[0]}")
        for fault in faults[1:5]:
            report("note", item, fault)
    else:
        report("pass", item, text)


# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# Layer names come from the kit's layer map. Metal and via layers from
# M1 and V1 up may change. Every other layer is a base layer, V0 and the
# cells' own layers among them.
with open(technology) as file:
    layer_map = re.search(r"layer_map\(('[^)]*)\)", file.read())
if not layer_map:
    sys.exit(f"layers: no layer map in {technology}")
layer_names = {}
for entry in re.findall(r"'([^']+)'", layer_map.group(1)):
    name, numbers = (part.strip() for part in entry.split(":"))
    layer, datatype = (int(number) for number in numbers.split("/"))
    layer_names[(layer, datatype)] = name
if not any(re.match(r"M1(\.|$)", name) for name in layer_names.values()):
    sys.exit(f"layers: no M1 in the layer map of {technology}")


def layer_name(info):
    return layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def is_metal(name):
    return re.match(r"[MV][1-9](\.|$)", name) is not None


# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------


def read_layout(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


before, before_top = read_layout(start)
after, after_top = read_layout(change)
print(f"layers: {start} against {change}")
if before.dbu != after.dbu:
    sys.exit(f"layers: database units {before.dbu} and {after.dbu}")

# Each cell's layers with its children's. A wiring cell holds shapes on
# metal and via layers only (the router's vias), and its instances count
# as shapes of those layers. Every other cell, an empty black box too,
# is a base cell.
def cell_layers(layout):
    own = {}
    for cell in layout.each_cell():
        own[cell.cell_index()] = {
            layer_name(layout.get_info(index)) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()
        }
    found = {}
    for index in layout.each_cell_bottom_up():
        names = set(own[index])
        for child in layout.cell(index).each_child_cell():
            names |= found[child]
        found[index] = names
    return {layout.cell(index).name: names for index, names in found.items()}


before_layers = cell_layers(before)
after_layers = cell_layers(after)


def is_wiring(names):
    return bool(names) and all(is_metal(name) for name in names)


# ----------------------------------------------------------------------
# Cells below the top
# ----------------------------------------------------------------------


def shape_lines(layout, cell):
    lines = []
    for index in layout.layer_indexes():
        name = layer_name(layout.get_info(index))
        lines.extend(f"{name} {shape}" for shape in cell.shapes(index).each())
    return lines


def instance_line(layout, instance):
    line = f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}"
    if instance.is_regular_array():
        line += f" array {instance.da} {instance.db} {instance.na} {instance.nb}"
    return line


def digest(layout, cell):
    lines = shape_lines(layout, cell) + [instance_line(layout, instance) for instance in cell.each_inst()]
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


changed_layers = collections.defaultdict(list)
cell_faults = []
wiring_cells = 0
names = sorted((set(before_layers) | set(after_layers)) - {before_top.name, after_top.name})
for name in names:
    old = before.cell_by_name(name) if before.has_cell(name) else None
    new = after.cell_by_name(name) if after.has_cell(name) else None
    wiring = is_wiring(before_layers.get(name, set())) if old is not None else is_wiring(after_layers[name])
    if old is not None and new is not None and wiring != is_wiring(after_layers[name]):
        cell_faults.append(f"{name} holds base layers in one layout only")
        continue
    if old is None or new is None or digest(before, before.cell(old)) != digest(after, after.cell(new)):
        where = "only in the start" if new is None else "only in the change" if old is None else "drawn differently"
        if wiring:
            for layer in before_layers.get(name, set()) | after_layers.get(name, set()):
                changed_layers[layer].append(f"wiring cell {name} {where}")
        else:
            cell_faults.append(f"{name} {where}")
    wiring_cells += wiring
judge(
    "cells",
    cell_faults,
    f"{len(names) - wiring_cells} base cells below the top of {before_top.name} compared with the start",
)
if after_top.name != before_top.name:
    judge("cells", [f"top cell {after_top.name}, the start's {before_top.name}"], "top cell")

# ----------------------------------------------------------------------
# Instances in the top
# ----------------------------------------------------------------------

# Base cells: the same cells in the same places, fill and tiles included.
# Wiring cells count on their layers.
def top_instances(layout, top, layers):
    base = collections.Counter()
    wiring = collections.defaultdict(collections.Counter)
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index).name
        line = instance_line(layout, instance)
        if is_wiring(layers[child]):
            for layer in layers[child]:
                wiring[layer][line] += 1
        else:
            base[line] += 1
    return base, wiring


before_base, before_wiring = top_instances(before, before_top, before_layers)
after_base, after_wiring = top_instances(after, after_top, after_layers)


def differences(old, new):
    lost = old - new
    gained = new - old
    lines = [f"{line} only in the start" for line in sorted(lost)]
    lines += [f"{line} only in the change" for line in sorted(gained)]
    return lines, sum(lost.values()), sum(gained.values())


lines, lost, gained = differences(before_base, after_base)
judge(
    "instances",
    lines,
    f"{sum(after_base.values())} instances of base cells in the top, "
    f"{sum(before_base.values())} in the start, {lost} only in the start, {gained} only in the change",
)

for layer in set(before_wiring) | set(after_wiring):
    lines, lost, gained = differences(before_wiring.get(layer, collections.Counter()),
                                      after_wiring.get(layer, collections.Counter()))
    if lines:
        changed_layers[layer].append(f"{lost} via instances only in the start, {gained} only in the change")

# ----------------------------------------------------------------------
# Shapes of the top
# ----------------------------------------------------------------------


def top_shapes(layout, top):
    found = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        name = layer_name(layout.get_info(index))
        for shape in top.shapes(index).each():
            found[name][str(shape)] += 1
    return found


before_shapes = top_shapes(before, before_top)
after_shapes = top_shapes(after, after_top)
for layer in set(before_shapes) | set(after_shapes):
    lines, lost, gained = differences(before_shapes.get(layer, collections.Counter()),
                                      after_shapes.get(layer, collections.Counter()))
    if lines:
        changed_layers[layer].append(f"{lost} shapes only in the start, {gained} only in the change")


# ----------------------------------------------------------------------
# Layers that differ
# ----------------------------------------------------------------------


def layer_order(name):
    found = re.match(r"([MV])(\d)(.*)", name)
    if not found:
        return (1, 0, name)
    return (0, int(found.group(2)) * 2 + (found.group(1) == "V"), found.group(3))


base_changed = sorted((layer for layer in changed_layers if not is_metal(layer)), key=layer_order)
metal_changed = sorted((layer for layer in changed_layers if is_metal(layer)), key=layer_order)
for layer in base_changed + metal_changed:
    report("note", "layer", f"{layer}: {'; '.join(changed_layers[layer][:3])}")
judge(
    "base_layers",
    [f"{layer} differs" for layer in base_changed],
    f"{len(base_changed)} base layers differ in the top",
)
report("note", "masks", f"layers that differ: {', '.join(metal_changed + base_changed) or 'none'}")

if misses:
    print(f"{level} layers: {misses} misses")
else:
    print(f"{level} layers: base as in the start, {len(metal_changed)} metal and via layers differ")
sys.exit(1 if misses else 0)
