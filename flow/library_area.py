#!/usr/bin/env python3
# Outline area of a timing view

import os
import re
import sys


def fail(message):
    print(f"library_area: FAIL {message}", flush=True)
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: library_area.py LEVEL LIBERTY LEF OUTPUT")
level, library, lef, output = sys.argv[1:]
try:
    with open(lef) as handle:
        abstract = handle.read()
    with open(library) as handle:
        text = handle.read()
except OSError as error:
    fail(str(error))

# Take the outline from the abstract, its OVERLAP shapes where it is no rectangle
macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}$", abstract, re.M | re.S)
if macro is None:
    fail(f"{lef} has no macro {level}")
size = re.search(r"^ *SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
if size is None:
    fail(f"{lef} gives {level} no size")
area = float(size.group(1)) * float(size.group(2))
overlap = re.search(r"^ *LAYER OVERLAP ;\n((?: *RECT [^\n]*\n)+)", macro.group(1), re.M)
if overlap:
    rects = [[float(value) for value in rect] for rect in re.findall(r"RECT +([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", overlap.group(1))]
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)

# Write the cell's area as its outline's
# The timing model gives the area of the placed cells, memories and fill, which
# leaves out the channels and halos that the chip must still keep free.
cell = re.search(rf'^ *cell *\( *"?{re.escape(level)}"? *\) *\{{\n *area *: *([\d.]+) *;', text, re.M)
if cell is None:
    fail(f"{library} has no area for cell {level}")
written = text[:cell.start(1)] + f"{area:.3f}" + text[cell.end(1):]
with open(output + ".new", "w") as handle:
    handle.write(written)
os.replace(output + ".new", output)
print(f"library_area: {output}: area {area:.3f} um2 for the outline, {float(cell.group(1)):.3f} placed")
