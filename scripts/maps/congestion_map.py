"""Congestion maps of global routing, routed demand over free tracks per gcell.

The database keeps, for every gcell and layer, the nominal track count and the
usage, where usage already counts the tracks lost to blockages and to the layer
adjustment. We count the routed demand from the saved route guides (one track
for every net that crosses a gcell edge), so blockage = usage - demand, and the
map shows demand / (capacity - blockage), which is the router's own measure
and passes 100 % where it overflows.
"""
import argparse
import bisect
import os
import sys

# keep the source folder free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design
import heatmap


def fail(message):
    raise SystemExit(f"error: {message}")


def layer_range(text, names):
    if "-" in text:
        first, last = text.split("-", 1)
    else:
        first = last = text
    if first not in names or last not in names:
        fail(f"layer group {text} names a layer outside {', '.join(names)}")
    return names[names.index(first):names.index(last) + 1]


parser = argparse.ArgumentParser(description="congestion maps of a global-routed database")
parser.add_argument("--db", required=True, help="database saved after global routing")
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True, help="picture of the worst over all layers")
parser.add_argument("--group", action="append", default=[], help="layer group such as M2-M3, one picture each")
arguments = parser.parse_args()

db, block = design.load(arguments.db)
grid = block.getGCellGrid()
if grid is None:
    fail(f"{arguments.db} holds no global-routing grid")
unit = block.getDbUnitsPerMicron()
die_box = block.getDieArea()
x_lines = list(grid.getGridX())
y_lines = list(grid.getGridY())
if len(x_lines) < 2 or len(y_lines) < 2:
    fail(f"{arguments.db}: the gcell grid is empty")
x_edges = x_lines + [die_box.xMax()]
y_edges = y_lines + [die_box.yMax()]
columns, rows = len(x_lines), len(y_lines)

# capacity and usage of every routing layer that has tracks
layers = {}
for layer in db.getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    capacity = [grid.getCapacity(layer, column, row) for row in range(rows) for column in range(columns)]
    if not any(capacity):
        continue
    usage = [grid.getUsage(layer, column, row) for row in range(rows) for column in range(columns)]
    layers[layer.getName()] = {"horizontal": layer.getDirection() == "HORIZONTAL", "capacity": capacity,
                               "usage": usage, "demand": [0] * (rows * columns)}
if not layers:
    fail(f"{arguments.db}: no layer has routing capacity")
names = list(layers)

# routed demand: every gcell edge that a net's guide runs along, once a net
guides = 0
for net in block.getNets():
    edges = set()
    for guide in net.getGuides():
        guides += 1
        name = guide.getLayer().getName()
        if name not in layers:
            continue
        box = guide.getBox()
        first_column = bisect.bisect_right(x_lines, box.xMin()) - 1
        last_column = bisect.bisect_right(x_lines, box.xMax() - 1) - 1
        first_row = bisect.bisect_right(y_lines, box.yMin()) - 1
        last_row = bisect.bisect_right(y_lines, box.yMax() - 1) - 1
        if layers[name]["horizontal"]:
            edges.update((name, column, row) for row in range(first_row, last_row + 1)
                         for column in range(first_column, last_column))
        else:
            edges.update((name, column, row) for column in range(first_column, last_column + 1)
                         for row in range(first_row, last_row))
    for name, column, row in edges:
        layers[name]["demand"][row * columns + column] += 1
if guides == 0:
    fail(f"{arguments.db} holds no route guides")

# ratio per layer: None where no track is free and nothing is routed
for name, data in layers.items():
    ratios = []
    free_total = demand_total = 0
    for capacity, usage, demand in zip(data["capacity"], data["usage"], data["demand"]):
        free = capacity - max(0, usage - demand)
        free_total += max(free, 0)
        demand_total += demand
        if free <= 0:
            ratios.append(None if demand == 0 else float("inf"))
        else:
            ratios.append(100.0 * demand / free)
    data["ratio"] = ratios
    data["totals"] = (demand_total, free_total)
    share = 100.0 * demand_total / free_total if free_total else 0.0
    print(f"{name}: demand {demand_total} of {free_total:g} free tracks ({share:.2f} %)")

die = design.die(block)
outlines = design.blocks(block)
pictures = [(arguments.out, names)]
stem, suffix = os.path.splitext(arguments.out)
for group in arguments.group:
    pictures.append((f"{stem}_{group}{suffix}", layer_range(group, names)))

for path, group in pictures:
    heat = heatmap.Map(die)
    worst = (-1.0, None, 0, 0)
    for row in range(rows):
        for column in range(columns):
            index = row * columns + column
            value = heatmap.EMPTY
            for name in group:
                ratio = layers[name]["ratio"][index]
                if ratio is None:
                    value = max(value, heatmap.BLOCKED)
                    continue
                value = max(value, ratio)
                if ratio > worst[0]:
                    worst = (ratio, name, column, row)
            box = tuple(edge / unit for edge in (x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1]))
            heat.paint(box, value)
    ratio, name, column, row = worst
    centre = ((x_edges[column] + x_edges[column + 1]) / (2 * unit), (y_edges[row] + y_edges[row + 1]) / (2 * unit))
    span = group[0] if len(group) == 1 else f"{group[0]}-{group[-1]}"
    title = f"{arguments.level}: global-route congestion on {span}, from {arguments.db}"
    over = sum(1 for index in range(rows * columns)
               if any((layers[layer]["ratio"][index] or 0) > 100 for layer in group))
    demand = sum(layers[layer]["totals"][0] for layer in group)
    free = sum(layers[layer]["totals"][1] for layer in group)
    note = (f"worst {ratio:.1f} % on {name} at ({centre[0]:.2f}, {centre[1]:.2f}) um, "
            f"{over} of {rows * columns} gcells over 100 %, {100.0 * demand / free:.1f} % overall")
    temporary = path + ".tmp.png"
    heatmap.save(temporary, heat, 0.0, 100.0, "demand / free tracks (%)", title, note, outlines, centre,
                 blocked_label="no free track")
    os.replace(temporary, path)
    print(f"wrote {path}: {note}")
