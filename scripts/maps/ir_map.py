# IR-drop map of one supply net from the per-instance voltages of a static analysis
import argparse
import csv
import os
import sys

# keep the source folder free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design
import heatmap

BIN_PIXELS = 6
COLUMNS = ("Instance", "X location", "Y location", "Voltage")


def fail(message):
    raise SystemExit(f"error: {message}")


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"voltage file {path} is missing")
    nodes = []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or any(column not in header for column in COLUMNS):
            fail(f"{path}: header {header} lacks one of {', '.join(COLUMNS)}")
        index = [header.index(column) for column in COLUMNS]
        for line, row in enumerate(reader, start=2):
            try:
                name = row[index[0]].replace("\\", "")
                x, y, volts = (float(row[position]) for position in index[1:])
            except (IndexError, ValueError):
                fail(f"{path}:{line}: cannot read {row}")
            nodes.append((name, x, y, volts))
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


parser = argparse.ArgumentParser(description="IR-drop map of a supply net")
parser.add_argument("--layout", required=True, help="database that the analysis read")
parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the analysis")
parser.add_argument("--net", required=True)
parser.add_argument("--supply", required=True, type=float, help="supply voltage in V, the base of the percentage")
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

db, block = design.load(arguments.layout)
net = block.findNet(arguments.net)
if net is None:
    fail(f"{arguments.layout} has no net {arguments.net}")
ground = net.getSigType() == "GROUND"
if not ground and net.getSigType() != "POWER":
    fail(f"{arguments.net} is neither a power nor a ground net")
die = design.die(block)
outlines = design.blocks(block)
boxes = dict(outlines)

nodes = read_voltages(arguments.voltage)
heat = heatmap.Map(die)
step = BIN_PIXELS / heat.scale
bins = {}
worst = None
for name, x, y, volts in nodes:
    if not (die[0] - 1 <= x <= die[2] + 1 and die[1] - 1 <= y <= die[3] + 1):
        fail(f"{arguments.voltage}: {name} at ({x}, {y}) lies outside the die {die} (coordinates not in um?)")
    drop = 1000 * (volts if ground else arguments.supply - volts)
    if worst is None or drop > worst[0]:
        worst = (drop, name, x, y)
    if name in boxes:
        # a hardened block has one node for its whole pin, so its outline takes the value
        heat.paint(boxes[name], drop)
        continue
    key = (int((x - die[0]) / step), int((y - die[1]) / step))
    if drop > bins.get(key, heatmap.EMPTY):
        bins[key] = drop

for (column, row), drop in bins.items():
    left = die[0] + column * step
    bottom = die[1] + row * step
    heat.paint((left, bottom, left + step, bottom + step), drop)

drop, name, x, y = worst
percent = drop / (10 * arguments.supply)
title = f"{arguments.level}: static IR drop of {arguments.net}, from {arguments.voltage}"
note = f"worst {drop:.2f} mV ({percent:.3f} % of {arguments.supply:g} V) at {name} ({x:g}, {y:g}) um"
detail = f"{len(nodes)} nodes, worst in {step:.2f} um bins"
temporary = arguments.out + ".tmp.png"
heatmap.save(temporary, heat, 0.0, max(drop, 1e-6), "IR drop (mV)", title, note, outlines, (x, y),
             detail=detail)
os.replace(temporary, arguments.out)
print(f"wrote {arguments.out}: {note}, {detail}")
