# ==========================================================================
# gds_readback.py -- top cell, blocks and layers of a GDS
# ==========================================================================

# Run as: klayout -zz -r flow/gds_readback.py -rd gds=FILE -rd design=NAME
#   -rd lef=FILE -rd lyp=FILE -rd layers="M1 M2" -rd blocks="gj_part:4"
#   -rd empty="fakeram_256x128"

import re
import sys

import pya


def stop(message):
    print("readback  %s: %s" % (gds.split("/")[-1], message))
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    stop("not readable (%s)" % str(error).splitlines()[0])

# ==========================================================================
# Top cell and outline
# ==========================================================================

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    stop("top cells %s, expected %s alone" % (tops, design))
top = layout.top_cell()

# The outline is the abstract's SIZE, and no shape may leave it.
with open(lef) as lef_file:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_file.read(), re.M)
if size is None:
    stop("no SIZE in %s" % lef)
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    stop("shapes reach %s, outside the outline 0 0 %.3f %.3f" % (box, width, height))

# ==========================================================================
# Cells
# ==========================================================================

# Every cell holds shapes or instances, except those listed as empty: the
# kit has no layout of its SRAM.
allowed_empty = empty.split()
empty_cells = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty() and cell.name not in allowed_empty:
        empty_cells.append(cell.name)
if empty_cells:
    stop("%d empty cells, the first %s" % (len(empty_cells), empty_cells[0]))

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + instance.size()
placed = []
for entry in blocks.split():
    name, expected = entry.split(":")
    found = counts.get(name, 0)
    if found != int(expected):
        stop("%d instances of %s, expected %s" % (found, name, expected))
    placed.append("%d x %s" % (found, name))

# ==========================================================================
# Layers
# ==========================================================================

# Drawing layers are named from the kit's layer properties.
names = {}
with open(lyp) as lyp_file:
    for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>", lyp_file.read()):
        names[(int(number), int(datatype))] = name

drawn = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype))
    if name and not top.bbox(index).empty():
        drawn.append((info.layer, name))
drawn = [name for number, name in sorted(drawn)]
missing = [name for name in layers.split() if name not in drawn]
if missing:
    stop("no shapes on %s" % ", ".join(missing))

summary = ["top cell %s" % design, "%.3f x %.3f um" % (box.width(), box.height())] + placed
summary.append("%d drawing layers (%s)" % (len(drawn), " ".join(drawn)))
print("readback  %-20s %s" % (gds.split("/")[-1], ", ".join(summary)))
