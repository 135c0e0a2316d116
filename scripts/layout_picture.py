# Layout pictures from dumps of scripts/layout_dump.tcl
# Floorplan: klayout -zz -r scripts/layout_picture.py -rd layout=DUMP -rd netlist=1_2_yosys.v -rd picture=PNG
# Respin changes: the same with -rd respin=DUMP -rd routes=ROUTES, where ROUTES holds the changed
# nets' segments in the respin.

import collections
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_units import TOP, SynthesizedUnits  # noqa: E402
from layout_changes import Changes, Dump, spare_kind  # noqa: E402

PALETTE = [0x0072B2, 0xE69F00, 0x009E73, 0xD55E00, 0xCC79A7, 0x56B4E9, 0xA89200]
WRAPPER_COLOUR = 0x8B5A2B
NEUTRAL = 0xB0B0B0
TAP = 0xDCDCDC
INK = 0x000000
WIRE = 0xC00000
PICTURE_PIXELS = 1000


def tint(colour, strength):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(255 - (255 - channel) * strength) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


class Canvas:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = {}
        self.texts = self.layout.layer(1000, 0)

    def layer(self, fill, frame=None, width=1, solid=True):
        style = (fill, fill if frame is None else frame, width, solid)
        if style not in self.styles:
            self.styles[style] = self.layout.layer(len(self.styles) + 1, 0)
        return self.styles[style]

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))

    def line(self, layer, points, width):
        self.top.shapes(layer).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], width))

    def text(self, string, x, y, size, align="left", valign="bottom", upright=False):
        text = pya.DText(string, pya.DTrans(pya.DTrans.R90 if upright else pya.DTrans.R0, pya.DVector(x, y)))
        text.font = 2
        text.size = size
        text.halign = {"left": 0, "centre": 1, "right": 2}[align]
        text.valign = {"top": 0, "middle": 1, "bottom": 2}[valign]
        self.top.shapes(self.texts).insert(text)
        return self.text_width(string, size)

    @staticmethod
    def text_width(string, size):
        # The stroke font does not report its extent, and this is a little over its widest average.
        return 0.85 * size * len(string)

    def save(self, path, frame):
        view = pya.LayoutView()
        index = view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-color", "#000000")
        view.max_hier()
        view.clear_layers()

        # The text layer's own colour is the background, so that the origin mark of each text
        # is not seen. The texts take the view's text colour.
        styles = sorted(self.styles.items(), key=lambda item: item[1])
        styles.append(((0xFFFFFF, 0xFFFFFF, 2, True), self.texts))
        for (fill, frame_colour, width, solid), layer in styles:
            node = pya.LayerPropertiesNode()
            node.source_layer_index = layer
            node.source_cellview = index
            node.fill_color = fill
            node.frame_color = frame_colour
            node.dither_pattern = 0 if solid else 1
            node.width = width
            view.insert_layer(view.end_layers(), node)

        x0, y0, x1, y1 = frame
        scale = max(x1 - x0, y1 - y0) / PICTURE_PIXELS
        box = pya.DBox(x0, y0, x1, y1)
        view.save_image_with_options(path, round((x1 - x0) / scale), round((y1 - y0) / scale), 0, 2, 0, box, False)


class Place:
    # Layout coordinates to picture coordinates, keeping only what lies in the clip box
    def __init__(self, scale=1.0, x=0.0, y=0.0, clip=None):
        self.scale = scale
        self.x = x
        self.y = y
        self.clip = clip

    def point(self, x, y):
        return (x * self.scale + self.x, y * self.scale + self.y)

    def box(self, box):
        x0, y0, x1, y1 = box
        if self.clip:
            x0, y0 = max(x0, self.clip[0]), max(y0, self.clip[1])
            x1, y1 = min(x1, self.clip[2]), min(y1, self.clip[3])
            if x0 >= x1 or y0 >= y1:
                return None
        return self.point(x0, y0) + self.point(x1, y1)


def interface(port):
    # sample_in_data[3] belongs to sample_in, scan_in[3] to scan_in, clk_core to clk_core
    words = re.sub(r"\[\d+\]$", "", port).split("_")
    return "_".join(words[:2])


def draw_pins(canvas, dump, size):
    ink = canvas.layer(INK)
    groups = collections.defaultdict(list)
    for port, shapes in dump.ports.items():
        for kind, box in shapes:
            if kind == "SIGNAL":
                groups[interface(port)].append(box)
    die_x0, die_y0, die_x1, die_y1 = dump.die
    west = {name for name, boxes in groups.items() if all(box[0] <= die_x0 + 2 for box in boxes)}
    south = {name for name, boxes in groups.items() if all(box[1] <= die_y0 + 2 for box in boxes)}
    elsewhere = set(groups) - west - south
    if elsewhere:
        raise ValueError("pins neither on the west nor the south edge: %s" % ", ".join(sorted(elsewhere)))

    # West edge, a bracket and a name for each interface
    labels = []
    for name in west:
        low = min(box[1] for box in groups[name])
        high = max(box[3] for box in groups[name])
        x = die_x0 - 12
        canvas.line(ink, [(x + 8, low), (x, low), (x, high), (x + 8, high)], 3)
        labels.append("%s (%d)" % (name, len(groups[name])))
        canvas.text(labels[-1], x - 14, (low + high) / 2, size, "right", "middle")

    # South edge
    # Its pins lie within some 50 um, so the names stand in a row below with leaders.
    x = die_x0
    y = die_y0 - 2.5 * size
    for centre, name in sorted(((min(box[0] for box in groups[name]) + max(box[2] for box in groups[name])) / 2, name)
                               for name in south):
        count = len(groups[name])
        width = canvas.text(name if count == 1 else "%s (%d)" % (name, count), x, y, size, "left", "top")
        canvas.line(ink, [(centre, die_y0), (x + width / 2, y + 6)], 2)
        x += width + size
    return max(canvas.text_width(label, size) for label in labels) + 40


def unit_colours(units, strength=1.0):
    counts = collections.Counter(units.units.values())
    order = sorted((unit for unit in counts if unit not in units.wrappers and unit != TOP),
                   key=lambda unit: -counts[unit])
    if len(order) > len(PALETTE):
        raise ValueError("%d units and %d colours" % (len(order), len(PALETTE)))
    colours = {unit: tint(colour, strength) for unit, colour in zip(order, PALETTE)}
    for unit in list(units.wrappers) + [TOP]:
        colours[unit] = tint(WRAPPER_COLOUR, strength)
    return order, colours


def draw_cells(canvas, dump, units, colours, strength, place):
    # Taps first and unit cells last, so that a unit shows where cells share a pixel
    taps = canvas.layer(tint(TAP, strength))
    neutral = canvas.layer(tint(NEUTRAL, strength))
    for colour in sorted(set(colours.values())):
        canvas.layer(colour)
    macros = []
    for name, (master, kind, box) in dump.instances.items():
        if kind == "CORE_SPACER" or name.startswith("spare_"):
            continue
        shown = place.box(box)
        if shown is None:
            continue
        if kind == "BLOCK":
            macros.append((name, shown))
        elif kind == "CORE_WELLTAP":
            canvas.box(taps, *shown)
        else:
            unit = units.units.get(name.replace("\\", ""))
            canvas.box(canvas.layer(colours[unit]) if unit else neutral, *shown)
    return sorted(macros)


def draw_macros(canvas, macros, fill, frame, size):
    layer = canvas.layer(fill, frame, 2)
    for name, (x0, y0, x1, y1) in macros:
        canvas.box(layer, x0, y0, x1, y1)
        if not size:
            continue
        wrapper, _, macro = name.partition(".")
        if canvas.text_width(wrapper, size) < x1 - x0:
            canvas.text(wrapper, (x0 + x1) / 2, (y0 + y1) / 2 + 0.2 * size, size, "centre", "bottom")
            canvas.text(macro, (x0 + x1) / 2, (y0 + y1) / 2 - 0.2 * size, 0.8 * size, "centre", "top")
        elif canvas.text_width(name, size) < y1 - y0:
            canvas.text(name, (x0 + x1) / 2, (y0 + y1) / 2, size, "centre", "middle", upright=True)
    return layer


def spare_clusters(dump):
    clusters = collections.defaultdict(list)
    for name, (master, kind, box) in dump.instances.items():
        match = re.match(r"spare_[a-z0-9]+_(\d+)$", name)
        if match:
            clusters[match.group(1)].append(box)
    return [((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
             (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2) for boxes in clusters.values()]


def legend(canvas, x, y, size, title, entries):
    canvas.text(title, x, y, 1.2 * size, "left", "top")
    widest = canvas.text_width(title, 1.2 * size)
    y -= 2.6 * size
    for layer, label in entries:
        if layer is not None:
            canvas.box(layer, x, y - size, x + 1.4 * size, y)
        canvas.text(label, x + 2.0 * size, y - 0.5 * size, size, "left", "middle")
        widest = max(widest, 2.0 * size + canvas.text_width(label, size))
        y -= 1.6 * size
    return y, widest


def floorplan_picture(dump, units, picture):
    canvas = Canvas()
    size = 30.0
    order, colours = unit_colours(units)
    macros = draw_cells(canvas, dump, units, colours, 1.0, Place())
    macro_layer = draw_macros(canvas, macros, 0xF4F4F4, 0x303030, size)

    clusters = spare_clusters(dump)
    spare_layer = canvas.layer(INK)
    for x, y in clusters:
        canvas.box(spare_layer, x - 6, y - 6, x + 6, y + 6)

    canvas.box(canvas.layer(0xFFFFFF, 0x303030, 1, solid=False), *dump.die)
    left = draw_pins(canvas, dump, size)

    die_x0, die_y0, die_x1, die_y1 = dump.die
    entries = [(canvas.layer(colours[unit]), unit) for unit in order]
    entries += [(canvas.layer(WRAPPER_COLOUR), "SRAM wrappers and top level"),
                (canvas.layer(NEUTRAL), "clock tree, repair, port and tie cells"),
                (canvas.layer(TAP), "tap cells"),
                (spare_layer, "spare cluster (%d)" % len(clusters)),
                (macro_layer, "SRAM macro"),
                (None, "fill, routing and supplies hidden")]
    x = die_x1 + 60
    y, widest = legend(canvas, x, die_y1, size, "channel_estimator A0 final layout", entries)
    y -= size
    canvas.line(canvas.layer(INK), [(x, y), (x + 500, y)], 6)
    canvas.text("500 um", x + 250, y - 0.5 * size, size, "centre", "top")
    canvas.save(picture, (die_x0 - left, die_y0 - 4.5 * size, x + widest + 20, die_y1 + 20))


def changes_picture(before, after, units, routes_path, picture):
    changes = Changes(before, after)
    segments = collections.defaultdict(list)
    with open(routes_path) as routes:
        for line in routes:
            fields = line.split()
            if fields[0] == "wire":
                segments[fields[1]].append(tuple(map(float, fields[2:6])))
    missing = set(changes.nets) - set(segments)
    if missing:
        raise ValueError("no routed segments for %d changed nets, first %s" % (len(missing), sorted(missing)[0]))
    labelled = [name for name in changes.spares if spare_kind(name) != "tie"]
    ties = len(changes.spares) - len(labelled)

    # The close view takes in every changed wire with a margin.
    margin = 60.0
    points = [point for lines in segments.values() for segment in lines for point in (segment[:2], segment[2:])]
    zoom = (min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
            max(x for x, _ in points) + margin, max(y for _, y in points) + margin)
    size = 15.0
    strength = 0.3
    canvas = Canvas()
    order, colours = unit_colours(units, strength)

    # Close view
    close = Place(clip=zoom)
    macros = draw_cells(canvas, before, units, colours, strength, close)
    draw_macros(canvas, macros, 0xFCFCFC, 0xB0B0B0, size)
    wires = canvas.layer(WIRE)
    marks = canvas.layer(0xFFFFFF, INK, 2)
    canvas.box(canvas.layer(0xFFFFFF, 0x606060, 1, solid=False), *zoom)
    for lines in segments.values():
        for x0, y0, x1, y1 in lines:
            canvas.line(wires, [(x0, y0), (x1, y1)], 2.5)

    # Whole block below it, with the close view outlined
    die_x0, die_y0, die_x1, die_y1 = before.die
    scale = 0.5 * (zoom[3] - zoom[1]) / (die_y1 - die_y0)
    whole = Place(scale, zoom[0] - die_x0 * scale, zoom[1] - 3 * size - die_y1 * scale)
    macros = draw_cells(canvas, before, units, colours, strength, whole)
    draw_macros(canvas, macros, 0xFCFCFC, 0xB0B0B0, 0)
    canvas.box(canvas.layer(0xFFFFFF, 0x606060, 1, solid=False), *whole.box(before.die))
    for lines in segments.values():
        for x0, y0, x1, y1 in lines:
            canvas.line(wires, [whole.point(x0, y0), whole.point(x1, y1)], 2)
    canvas.box(canvas.layer(0xFFFFFF, INK, 2, solid=False), *whole.box(zoom))
    bottom = whole.box(before.die)[1]

    # Spares taken
    # Each cluster is tagged with its index in the close view, and the column beside it names
    # every spare taken, by cluster.
    clusters = collections.defaultdict(list)
    for name in labelled:
        clusters[int(name.rsplit("_", 1)[1])].append(name)
    backing = canvas.layer(0xFFFFFF, 0x808080, 1)
    taken = []
    for index in sorted(clusters, key=lambda index: after.instances[clusters[index][0]][2][0]):
        boxes = [after.instances[name][2] for name in clusters[index]]
        for x0, y0, x1, y1 in boxes:
            mark = ((x0 + x1) / 2 - 2.5, (y0 + y1) / 2 - 2.5, (x0 + x1) / 2 + 2.5, (y0 + y1) / 2 + 2.5)
            canvas.box(marks, *mark)
            taken.append(mark)

        # The tag goes to the first place near the cluster that no other tag or mark covers.
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        width = canvas.text_width(str(index), size) + 4
        for dx, dy in ((0, 1), (0, -1), (1, 0), (-1, 0), (0, 2), (0, -2), (1, 1), (-1, 1), (1, -1), (-1, -1)):
            centre_x = x + dx * (width / 2 + 6)
            centre_y = y + dy * (size / 2 + 6)
            tag = (centre_x - width / 2, centre_y - size / 2 - 2, centre_x + width / 2, centre_y + size / 2 + 2)
            if not any(tag[0] < other[2] and other[0] < tag[2] and tag[1] < other[3] and other[1] < tag[3]
                       for other in taken):
                break
        taken.append(tag)
        canvas.box(backing, *tag)
        canvas.text(str(index), centre_x, centre_y, size, "centre", "middle")

    pitch = 1.5 * size
    label_x = zoom[2] + 40
    label_y = zoom[3] - size
    widest = 0
    for index in sorted(clusters):
        for name in sorted(clusters[index]):
            reached = sorted(item for item in changes.connections(name, units.units) if not item.startswith("spare_"))
            label = "%s  %s" % (name, ", ".join(reached) if reached else "(other spares only)")
            widest = max(widest, canvas.text(label, label_x, label_y, size, "left", "middle"))
            label_y -= pitch

    entries = [(wires, "net changed by A1 (%d)" % len(changes.nets)),
               (marks, "spare taken by A1 (%d, and %d tie cells)" % (len(labelled), ties))]
    entries += [(canvas.layer(colours[unit]), unit) for unit in order]
    entries += [(canvas.layer(tint(WRAPPER_COLOUR, strength)), "SRAM wrappers and top level"),
                (canvas.layer(tint(NEUTRAL, strength)), "clock tree, repair, port and tie cells")]
    end, legend_width = legend(canvas, label_x, label_y - size, size, "A1 changes over the A0 layout", entries)
    canvas.save(picture, (zoom[0] - 10, min(bottom, end) - 10, label_x + max(widest, legend_width) + 10, zoom[3] + 10))


units = SynthesizedUnits(netlist)
before = Dump(layout)
if "respin" in globals():
    changes_picture(before, Dump(respin), units, routes, picture)
else:
    floorplan_picture(before, units, picture)
