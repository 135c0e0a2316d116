# deliberate test bug: one li1 rectangle is added to a layout, as a router's via that reaches
# past a narrow pin would add one: klayout -b -r tests/faults/a1_li1_shape.py -rd input=GDS -rd output=GDS

import sys

import pya

LI1 = (67, 20)

layout = pya.Layout()
layout.read(globals()["input"])
top = layout.top_cell()
layer = layout.layer(*LI1)

# A 0.17 um square in the strip between die and core edge, where no cell has li1
box = pya.DBox(2.0, 2.0, 2.17, 2.17)
near = pya.Region(top.begin_shapes_rec_touching(layer, box.enlarged(1.0, 1.0)))
if not near.is_empty():
    print("a1_li1_shape: li1 already lies near %s" % box)
    sys.exit(1)
top.shapes(layer).insert(box)
layout.write(globals()["output"])
print("a1_li1_shape: li1 %s added to %s" % (box, top.name))
