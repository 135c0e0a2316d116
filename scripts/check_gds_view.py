# Reads a hand-off GDS back: klayout -b -r scripts/check_gds_view.py -rd gds=FILE -rd lef=FILE

import re
import sys

import pya

# Metal fill is written on each metal's mask layer with datatype 28. Fill stops at met4,
# because met5 belongs to the chip grid.
FILL = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}
SRAMS = {"sky130_sram_1kbyte_1rw1r_8x1024_8": 6, "sky130_sram_1kbyte_1rw1r_32x256_8": 2,
         "sky130_sram_2kbyte_1rw1r_32x512_8": 1}

failures = 0


def verdict(ok, what):
    global failures
    print("%-4s %s" % ("PASS" if ok else "FAIL", what))
    if not ok:
        failures += 1


with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", file.read(), re.MULTILINE)
if not size:
    print("check_gds_view: FAIL, no SIZE in %s" % lef)
    sys.exit(1)
die_width, die_height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print("check_gds_view: FAIL, can't read %s: %s" % (gds, error))
    sys.exit(1)

tops = layout.top_cells()
verdict(len(tops) == 1 and tops[0].name == "channel_estimator",
        "top cells: %s" % ", ".join(cell.name for cell in tops))
top = tops[0]

box = top.dbbox()
verdict(box.left >= 0 and box.bottom >= 0 and box.right <= die_width and box.top <= die_height,
        "extent %.3f, %.3f to %.3f, %.3f um, within the LEF size %.2f x %.2f um"
        % (box.left, box.bottom, box.right, box.top, die_width, die_height))

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in SRAMS:
        placed[name] = placed.get(name, 0) + 1
for name, count in SRAMS.items():
    verdict(placed.get(name, 0) == count and not layout.cell(layout.cell_by_name(name)).is_empty(),
            "%s: %d placed, %d planned, with its layout merged" % (name, placed.get(name, 0), count))

for metal, (number, datatype) in FILL.items():
    index = layout.find_layer(number, datatype)
    shapes = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    if metal == "met5":
        verdict(shapes == 0, "%s fill (%d/%d): %d shapes, none wanted" % (metal, number, datatype, shapes))
    else:
        verdict(shapes > 0, "%s fill (%d/%d): %d shapes" % (metal, number, datatype, shapes))

print("check_gds_view: %d failures" % failures)
sys.exit(1 if failures else 0)
