# li1 shapes that differ between two layouts, one line each:
# klayout -b -r scripts/li1_slivers.py -rd first=GDS -rd second=GDS

import sys

import pya


def li1(path, store):
    layout = pya.Layout()
    layout.read(path)
    index = layout.find_layer(67, 20)
    if index is None:
        print("li1_slivers: FAIL, no li1 in %s" % path)
        sys.exit(1)
    return pya.Region(layout.top_cell().begin_shapes_rec(index), store), layout.dbu


store = pya.DeepShapeStore()
first_li1, dbu = li1(globals()["first"], store)
second_li1, _ = li1(globals()["second"], store)
difference = (first_li1 ^ second_li1).merged()
difference.flatten()
print("li1_slivers: %d" % difference.count())
for polygon in difference.each():
    box = polygon.bbox()
    print("%.3f %.3f %.3f %.3f" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
