# XOR of two layouts through li1: klayout -b -r scripts/gds_xor.py -rd first=GDS -rd second=GDS
#
# A metal-only revision may change mcon and everything above it, metal fill included. Every
# other layer of the two top cells is compared shape by shape. Text labels are not compared. The script prints one line a layer and exits with 1 on any difference, or when a
# layout can't be read or the two have no layer below mcon at all.

import sys

import pya

# mcon (67/44), met1 to met5 with their vias (68 to 72), and the metal fill, which the flow
# writes on each metal's mask layer with datatype 28 (36, 41, 34, 51 and 59)
UPPER_LAYERS = {68, 69, 70, 71, 72}
UPPER_SHAPES = {(67, 44), (36, 28), (41, 28), (34, 28), (51, 28), (59, 28)}


def fail(text):
    print("gds_xor: FAIL, " + text)
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("can't read %s: %s" % (path, error))
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells" % (path, len(layout.top_cells())))
    return layout


def base_layers(layout):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in UPPER_LAYERS or (info.layer, info.datatype) in UPPER_SHAPES:
            continue
        found.add((info.layer, info.datatype))
    return found


first = read(globals()["first"])
second = read(globals()["second"])
layers = sorted(base_layers(first) | base_layers(second))
if not layers:
    fail("no layer below mcon in either layout")

store = pya.DeepShapeStore()
store.threads = 2
differences = 0
for number, datatype in layers:
    regions = []
    for layout in (first, second):
        index = layout.find_layer(number, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    shapes = [region.count() for region in regions]
    difference = (regions[0] ^ regions[1]).merged()
    count = difference.count()
    print("%s %d/%d: %d and %d shapes, %d differ" % ("FAIL" if count else "PASS", number, datatype,
                                                       shapes[0], shapes[1], count))
    if count:
        box = difference.bbox()
        print("  first difference within %s" % box)
        differences += 1

if differences:
    fail("%d of %d layers below mcon differ" % (differences, len(layers)))
print("gds_xor: PASS, %d layers below mcon equal" % len(layers))
