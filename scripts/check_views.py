# Abstract and layout stream read as the chip would

import collections
import os
import re

import pya


def fail(message):
    print(f"check_views: FAIL {message}", flush=True)
    os._exit(1)


names = {"level", "lef", "gds", "netlist", "blocks"}
missing = [name for name in names if name not in globals()]
if missing:
    fail(f"missing {' '.join(sorted(missing))}")
for path in (lef, gds, netlist):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")

# Take the level's port bits from its netlist
with open(netlist) as handle:
    text = handle.read()
if not re.search(rf"(^|\n)module {level} \(", text):
    fail(f"no module {level} in {netlist}")
ports = set()
for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
    if high:
        ports |= {f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)}
    else:
        ports.add(name)
if not ports:
    fail(f"no ports in {netlist}")

# Read the abstract alone, as its own library
layout = pya.Layout()
try:
    layout.read(lef, pya.LoadLayoutOptions())
except RuntimeError as error:
    fail(f"{lef}: {error}")
cell = layout.cell(level)
if cell is None:
    fail(f"{lef} has no macro {level}")

# Count pins by their labels and shapes, and obstructions by layer
labels = collections.defaultdict(set)
pin_shapes = collections.Counter()
obstructions = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer, _, purpose = info.name.partition(".")
    shapes = cell.shapes(index)
    if purpose == "LABEL":
        for shape in shapes.each():
            if shape.is_text():
                labels[shape.text_string].add(layer)
    elif purpose == "PIN":
        pin_shapes[layer] += shapes.size()
    elif purpose == "OBS":
        obstructions[layer] = pya.Region(shapes)
signals = set(labels) - {"VDD", "VSS"}
print(f"check_views: {os.path.basename(lef)}: {len(signals)} signal pins and {len(set(labels) & {'VDD', 'VSS'})} supply pins, "
      f"{sum(pin_shapes.values())} pin shapes on {', '.join(f'{name} {count}' for name, count in sorted(pin_shapes.items()))}")
if signals != ports - {"VDD", "VSS"}:
    fail(f"pins differ from the netlist's ports: missing {sorted(ports - signals)[:5]}, extra {sorted(signals - ports)[:5]}")

# Supply pins stand on the grid's highest layer, TopMetal1
for supply in ("VDD", "VSS"):
    if labels.get(supply) != {"TopMetal1"}:
        fail(f"supply pin {supply} is on {sorted(labels.get(supply, []))}, not TopMetal1 alone")

# Obstructions cover the level's outline on every layer up to its highest signal layer
# TopMetal2 is the chip's and must stay open.
area = {name: region.area() * layout.dbu ** 2 for name, region in obstructions.items()}
print(f"check_views: {os.path.basename(lef)}: obstructions on {', '.join(f'{name} {area[name]:.0f} um2' for name in sorted(area))}")
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    if name not in obstructions:
        fail(f"no obstruction on {name}")
if "TopMetal2" in obstructions:
    fail("TopMetal2, the chip's layer, is obstructed")
outline = pya.Region(cell.bbox())
if "OVERLAP" in obstructions:
    outline = obstructions["OVERLAP"]
for name, region in obstructions.items():
    if not (region ^ outline).is_empty():
        fail(f"the obstruction on {name} is not the level's outline")

# Read the layout stream and look at what it holds
stream = pya.Layout()
try:
    stream.read(gds)
except RuntimeError as error:
    fail(f"{gds}: {error}")
tops = [top.name for top in stream.top_cells()]
if tops != [level]:
    fail(f"{gds} has top cells {tops}, not {level}")
top = stream.cell(level)
placed = collections.Counter(instance.cell.name for instance in top.each_inst())
memories = {name: count for name, count in placed.items() if name.startswith("RM_IHPSG13_")}
fill = sum(count for name, count in placed.items() if name.startswith("sg13g2_fill_"))
cells = sum(count for name, count in placed.items() if name.startswith("sg13g2_")) - fill
if cells == 0 or fill == 0:
    fail(f"{gds} holds {cells} cells and {fill} fill cells in {level}")
for name in memories:
    if stream.cell(name).child_instances() == 0 and stream.cell(name).is_empty():
        fail(f"{gds} holds no layout for {name}")
for block in blocks.split():
    if placed.get(block, 0) == 0:
        fail(f"{gds} places no {block}")
    inner = collections.Counter(instance.cell.name for instance in stream.cell(block).each_inst())
    if sum(count for name, count in inner.items() if name.startswith("sg13g2_")) == 0:
        fail(f"{gds} holds {block} without its cells")
    inner_fill = sum(count for name, count in inner.items() if name.startswith("sg13g2_fill_"))
    print(f"check_views: {os.path.basename(gds)}: {block} placed {placed[block]} times, each with "
          f"{sum(count for name, count in inner.items() if name.startswith('sg13g2_')) - inner_fill} cells, {inner_fill} fill cells "
          f"and {sum(count for name, count in inner.items() if name.startswith('RM_IHPSG13_'))} memories")
print(f"check_views: {os.path.basename(gds)}: {cells} cells, {fill} fill cells, memories {memories}, {stream.cells()} cell definitions")
print(f"check_views: PASS {os.path.basename(lef)} and {os.path.basename(gds)}")
