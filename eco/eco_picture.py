# Layout picture of the revised top with the nets that the revision touched
#
# Run by KLayout in batch mode with -rd gds=, def_file=, nets=, layers= and
# out=. The layout is drawn dimmed from the GDS; the touched nets' wires,
# taken from the DEF, and the cells on them are drawn over it in colour.

import re
import pya

names = {"gds", "def_file", "nets", "layers", "out"}
missing = [name for name in sorted(names) if name not in globals()]
if missing:
    raise SystemExit(f"eco_picture: FAIL missing -rd {', '.join(missing)}")

touched = [line.strip() for line in open(nets) if line.strip()]
text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# Wires of the touched nets: each routed segment from point to point
nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
segments = []
cells = set()
for name in touched:
    match = re.search(r"^\s*- " + re.escape(name) + r"\b(.*?);", nets_text, re.M | re.S)
    if not match:
        raise SystemExit(f"eco_picture: FAIL net {name} is not in {def_file}")
    body = match.group(1)
    cells.update(inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+ ROUTED")[0]) if inst != "PIN")
    for route in re.split(r"\bNEW\b|\+ ROUTED", body)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
            px = points[-1][0] if x == "*" else int(x)
            py = points[-1][1] if y == "*" else int(y)
            points.append((px, py))
        for start, end in zip(points, points[1:]):
            segments.append((start, end))
print(f"eco_picture: {len(touched)} nets, {len(segments)} segments, {len(cells)} cells")

# Places of the cells on the touched nets
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
places = {}
for inst, x, y in re.findall(r"^\s*- (\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    if inst in cells:
        places[inst] = (int(x), int(y))

# Draw the layout dimmed, then the marks: the whole top with a frame round
# the change, and the change itself
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    props.dither_pattern = 1
    props.frame_color = 0x505050
    props.fill_color = 0x383838
    view.set_layer_properties(iterator, props)
    iterator.next()
xs = [point[0] / units for segment in segments for point in segment] + [x / units for x, y in places.values()]
ys = [point[1] / units for segment in segments for point in segment] + [y / units for x, y in places.values()]
area = pya.DBox(min(xs) - 40, min(ys) - 40, max(xs) + 40, max(ys) + 40)
markers = []
frame = pya.Marker(view)
frame.set(area.enlarged(pya.DVector(60, 60)))
frame.color = 0xff3030
frame.line_width = 3
markers.append(frame)
view.zoom_fit()
view.save_image(out, 1000, 840)
frame.line_width = 0
frame.vertex_size = 0
for start, end in segments:
    marker = pya.Marker(view)
    marker.set(pya.DPath([pya.DPoint(start[0] / units, start[1] / units), pya.DPoint(end[0] / units, end[1] / units)], 0.8))
    marker.color = 0xff3030
    marker.line_width = 2
    markers.append(marker)
for inst, (x, y) in places.items():
    marker = pya.Marker(view)
    marker.set(pya.DBox(x / units, y / units, x / units + 4, y / units + 3.78))
    marker.color = 0x30ff30
    marker.line_width = 2
    markers.append(marker)
view.zoom_box(area)
detail = out.replace(".png", "_detail.png")
view.save_image(detail, 1000, 840)
print(f"eco_picture: wrote {out} and {detail}")
