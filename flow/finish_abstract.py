# Abstract pins and obstructions from the routed level

import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"finish_abstract: FAIL {message}", flush=True)
    sys.exit(1)


for name in ("LEVEL", "BUILD_DIR", "BUILD_ROOT", "PDK_ROOT", "FLOW_HOME"):
    if name not in os.environ:
        fail(f"{name} is not set")
level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
blocks = os.environ.get("BLOCKS", "").split()
abstract = f"{build}/abstract/{level}.lef"
def_file = f"{build}/final.def"

# Read the routed level on the kit's views and the blocks' abstracts
lefs = [os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefs += [f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_{memory}_c2_bm_bist.lef" for memory in ("256x64", "256x16", "64x64", "256x32")]
lefs += [f"{os.environ['BUILD_ROOT']}/{block}/abstract/{block}.lef" for block in blocks]
for path in lefs + [def_file, abstract]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
tech = Tech()
for path in lefs:
    tech.readLef(path)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
if block is None or block.getName() != level:
    fail(f"{def_file} holds no design {level}")
microns = block.getDbUnitsPerMicron()
print(f"finish_abstract: read {level} from {def_file}", flush=True)


def um(value):
    return f"{value / microns:.3f}".rstrip("0").rstrip(".")


def routing_level(name):
    layer = tech.getDB().getTech().findLayer(name)
    return layer.getRoutingLevel() if layer is not None and layer.getType() == "ROUTING" else 0


# Routing layers that a net's wires use
def wire_layers(net):
    wire = net.getWire() if net is not None else None
    layers = set()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING":
            layers.add(layer.getName())
    return layers


# Add up the gate and diffusion areas that a port's net reaches inside the level
# A load without antenna figures in its LEF counts nothing and is reported.
def pin_areas(bterm):
    gate = 0.0
    diffusion = 0.0
    bare = []
    net = bterm.getNet()
    if net is None:
        return gate, diffusion, bare
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        gates = model.getGateArea() if model is not None else []
        diffusions = mterm.getDiffArea()
        gate += sum(area for area, layer in gates)
        diffusion += sum(area for area, layer in diffusions)
        if iterm.isInputSignal() and not gates and not diffusions:
            bare.append(f"{iterm.getInst().getName()}/{mterm.getName()}")
    return gate, diffusion, bare


# Set one antenna statement of a pin before its first port, keeping a stated layer
def set_statement(body, keyword, value, layer):
    match = re.search(rf"^ *{keyword} ([\d.]+) LAYER (\S+) ;$", body, re.M)
    if match:
        old = float(match.group(1))
        line = f"    {keyword} {value:.6f} LAYER {match.group(2)} ;"
        return body[:match.start()] + line + body[match.end():], abs(old - value) > 5e-7, old
    line = f"    {keyword} {value:.6f} LAYER {layer} ;"
    if keyword == "ANTENNAGATEAREA" and not re.search(r"^ *ANTENNAMODEL ", body, re.M):
        line = "    ANTENNAMODEL OXIDE1 ;\n" + line
    at = re.search(r"^ *PORT$", body, re.M)
    if at is None:
        raise ValueError("no PORT")
    return body[:at.start()] + line + "\n" + body[at.start():], True, None


# Rectangles of a port body by layer, in microns
def port_rects(body):
    rects = {}
    layer = None
    for line in body.splitlines():
        found = re.match(r"^ *LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"^ *RECT +([-\d.]+) +([-\d.]+) +([-\d.]+) +([-\d.]+) ;", line)
        if found and layer:
            rects.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return rects


with open(abstract) as handle:
    text = handle.read()
pins = list(re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S))
if not pins:
    fail(f"{abstract} has no pins")

# Supply shapes of the grid's highest layer
# The supply pins are the level's own straps on the grid's highest layer. A
# strap that the abstract left out, such as the top's straps over the banks, is
# added to its net's pin.
supplies = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                supplies.setdefault(net.getName(), []).append((box.getTechLayer().getName(), box))
if not supplies:
    fail(f"{level} has no supply wires")
grid_layer = max((layer for shapes in supplies.values() for layer, box in shapes), key=routing_level)

# Write each pin's figures from the routed design
counts = {"pins": 0, "gate": 0, "diffusion": 0, "changed": 0, "neither": 0, "stated": 0, "agreed": 0, "straps": 0}
bare_loads = []
worst_change = (0.0, "")
pieces = []
last = 0
seen_supplies = set()
for pin in pins:
    name, body = pin.group(1), pin.group(2)

    # Supply pins: add the straps that no port rectangle holds
    if re.search(r"^ *USE (POWER|GROUND) ;", body, re.M):
        seen_supplies.add(name)
        rects = port_rects(body)
        stray = [layer for layer in rects if layer != grid_layer]
        if stray:
            fail(f"supply pin {name} has shapes on {' '.join(stray)}, off the grid's {grid_layer}")
        added = []
        for layer, box in supplies.get(name, []):
            if layer != grid_layer:
                continue
            x0, y0, x1, y1 = (box.xMin() / microns, box.yMin() / microns, box.xMax() / microns, box.yMax() / microns)
            if not any(a <= x0 + 1e-6 and b <= y0 + 1e-6 and c >= x1 - 1e-6 and d >= y1 - 1e-6 for a, b, c, d in rects.get(layer, [])):
                added.append(f"        RECT  {um(box.xMin())} {um(box.yMin())} {um(box.xMax())} {um(box.yMax())} ;\n")
        if added:
            at = body.rfind("    END\n")
            if at < 0:
                fail(f"supply pin {name} has no port")
            if not rects:
                added.insert(0, f"      LAYER {grid_layer} ;\n")
            body = body[:at] + "".join(added) + body[at:]
            counts["straps"] += len(added)
        pieces.append(text[last:pin.start(2)] + body)
        last = pin.end(2)
        continue

    # Signal pins: gate and diffusion areas
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"{abstract} has pin {name}, which {level} has not")
    port_layer = re.search(r"^ *LAYER (\S+) ;", body[body.find("PORT"):], re.M)
    if port_layer is None:
        fail(f"pin {name} has no port layer")
    layers = wire_layers(bterm.getNet())
    layer = max(layers, key=routing_level) if layers else port_layer.group(1)
    for stated in re.findall(r"^ *ANTENNA(?:GATE|DIFF)AREA [\d.]+ LAYER (\S+) ;$", body, re.M):
        counts["stated"] += 1
        counts["agreed"] += stated == layer
    gate, diffusion, bare = pin_areas(bterm)
    bare_loads += bare
    counts["pins"] += 1
    for keyword, value in (("ANTENNADIFFAREA", diffusion), ("ANTENNAGATEAREA", gate)):
        if value <= 0.0:
            if re.search(rf"^ *{keyword} ", body, re.M):
                fail(f"pin {name} states {keyword}, but its net reaches none")
            continue
        counts["gate" if keyword == "ANTENNAGATEAREA" else "diffusion"] += 1
        try:
            body, changed, old = set_statement(body, keyword, value, layer)
        except ValueError as error:
            fail(f"pin {name}: {error}")
        if changed:
            counts["changed"] += 1
            change = abs(value - old) if old is not None else value
            if change > worst_change[0]:
                worst_change = (change, f"{name} {keyword} {value:.6f}" + ("" if old is None else f", was {old}"))
    if gate <= 0.0 and diffusion <= 0.0:
        counts["neither"] += 1
    pieces.append(text[last:pin.start(2)] + body)
    last = pin.end(2)
pieces.append(text[last:])
updated = "".join(pieces)

# Add a supply pin that the abstract left out
for name in sorted(set(supplies) - seen_supplies):
    kind = block.findNet(name).getSigType()
    shapes = [box for layer, box in supplies[name] if layer == grid_layer]
    rects = "".join(f"        RECT  {um(box.xMin())} {um(box.yMin())} {um(box.xMax())} {um(box.yMax())} ;\n" for box in shapes)
    pin = f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {kind} ;\n    PORT\n      LAYER {grid_layer} ;\n{rects}    END\n  END {name}\n"
    at = updated.find("  OBS\n")
    if at < 0:
        at = updated.find(f"END {level}\n")
    updated = updated[:at] + pin + updated[at:]
    counts["straps"] += len(shapes)

# Check that every signal port of the level is in the abstract
signals = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
if counts["pins"] != len(signals):
    fail(f"{abstract} has {counts['pins']} signal pins, {level} has {len(signals)}")

# Obstructions: every routing layer up to the highest signal layer, over the outline
# A layer that only supply straps or blockages use is left open, so that the
# level above can lay its straps on the supply pins there and route between
# them. A die that is no rectangle gets its outline on the OVERLAP layer, so
# that the chip can place into its notch.
signal_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        signal_layers |= wire_layers(net)
top_signal = max(signal_layers, key=routing_level)
points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
xs = sorted({x for x, y in points})
ys = sorted({y for x, y in points})


def inside(x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


outline = []
for y0, y1 in zip(ys, ys[1:]):
    for x0, x1 in zip(xs, xs[1:]):
        if inside((x0 + x1) / 2, (y0 + y1) / 2):
            if outline and outline[-1][1] == y0 and outline[-1][3] == y1 and outline[-1][2] == x0:
                outline[-1] = (outline[-1][0], y0, x1, y1)
            else:
                outline.append((x0, y0, x1, y1))
merged = []
for rect in outline:
    above = [other for other in merged if other[0] == rect[0] and other[2] == rect[2] and other[3] == rect[1]]
    if above:
        merged[merged.index(above[0])] = (rect[0], above[0][1], rect[2], rect[3])
    else:
        merged.append(rect)
rect_lines = "".join(f"     RECT  {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;\n" for x0, y0, x1, y1 in merged)
obstruction = "  OBS\n"
if len(merged) > 1:
    obstruction += "    LAYER OVERLAP ;\n" + rect_lines
for layer in sorted((layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"), key=routing_level):
    if routing_level(layer) <= routing_level(top_signal):
        obstruction += f"    LAYER {layer} ;\n" + rect_lines
obstruction += "  END\n"
found = re.search(r"^  OBS\n.*?^  END\n", updated, re.M | re.S)
if found:
    updated = updated[:found.start()] + obstruction + updated[found.end():]
else:
    at = updated.find(f"END {level}\n")
    updated = updated[:at] + obstruction + updated[at:]

if updated != text:
    with open(abstract + ".new", "w") as handle:
        handle.write(updated)
    os.replace(abstract + ".new", abstract)
print(f"finish_abstract: {level}: {counts['pins']} signal pins, {counts['gate']} with gate area, "
      f"{counts['diffusion']} with diffusion area, {counts['neither']} reach neither, {counts['changed']} figures written anew")
if counts["stated"]:
    print(f"finish_abstract: {level}: {counts['agreed']} of {counts['stated']} stated layers are the net's highest")
if worst_change[1]:
    print(f"finish_abstract: {level}: largest change {worst_change[1]}")
if bare_loads:
    print(f"finish_abstract: {level}: {len(bare_loads)} loads without antenna figures, such as {bare_loads[0]}")
print(f"finish_abstract: {level}: supply pins on {grid_layer}, {counts['straps']} straps added; "
      f"obstructions up to {top_signal} over {len(merged)} rectangles")
print(f"finish_abstract: wrote {abstract}")
