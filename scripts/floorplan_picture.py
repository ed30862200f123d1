#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan_picture.py    Labelled floorplan picture of the cluster
# ----------------------------------------------------------------------
"""Usage: floorplan_picture.py --def FINAL.def --lef A.lef [--lef B.lef ...]
                               --out PICTURE.png [--width PIXELS]

Draws the placed cells of the cluster's units in colours of their own,
the tiles and the SRAMs as outlines, and labels each clear of the
outlines and of the other labels. Wires and the power grid are left out
so that the placement can be seen. Needs the klayout Python module.
"""

import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# Units by instance name prefix, first match wins
UNITS = [
    ("u_spine.u_image_port", "image port", 0xE0A030),
    ("u_spine.g_bank", "bank units", 0x4FA3E0),
    ("u_spine", "spine", 0x7FC8F0),
    ("u_dispatcher", "dispatcher", 0xE05050),
    ("u_fwd_arbiter", "result arbiter", 0x60D060),
    ("u_table_port", "table port", 0xD070E0),
    ("u_core_regs", "registers", 0xC0C0C0),
    ("u_cfg_regs", "registers", 0xC0C0C0),
    ("u_counters", "registers", 0xC0C0C0),
    ("u_ijtag", "1687 network", 0xF0F060),
    ("u_gate", "root gates", 0xFF8000),
]
OTHER_COLOUR = 0x606060

# The view's default font is drawn in pixels whatever the text size, so
# label boxes are sized in pixels and turned into microns for the width
# of the picture.
CHARACTER_PIXELS = 8
LINE_PIXELS = 13
PAD_PIXELS = 2
SWATCH_PIXELS = 8

# Label placement, in microns. A label goes over its own unit where it
# hides at most HIDDEN_SHARE of the unit's cells, on a spot that holds
# at least REGION_SHARE of the best cover and is at least that share
# the unit's own. Otherwise it stands beside the unit with a leader
# line, and each cell of other units that it would hide counts as
# CROWD_COST of extra distance.
GRID = 1.0
CLEARANCE = 3.0
LEADER_MIN = 10.0
LEADER_SPACING = 4.0
REGION_SHARE = 0.5
HIDDEN_SHARE = 0.25
CROWD_COST = 0.1


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units_per_micron = 1000.0
    die = None
    cells = []
    in_components = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = [n / units_per_micron for n in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
            pending = ""
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / units_per_micron,
                              int(y) / units_per_micron, orient))
    if die is None or not cells:
        sys.exit("floorplan_picture: no die or no placed cell in %s" % path)
    return die, cells


def unit_of(name):
    for prefix, label, colour in UNITS:
        if name.startswith(prefix):
            return label, colour
    return None, OTHER_COLOUR


def box_sums(table, width, height):
    """Sums of every width x height window, indexed by its lower left bin"""
    return (table[height:, width:] - table[:-height, width:]
            - table[height:, :-width] + table[:-height, :-width])


def summed(grid):
    table = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    table[1:, 1:] = grid.cumsum(0).cumsum(1)
    return table


class Labeller:
    """Places labels clear of the macro outlines and of one another"""

    def __init__(self, die, macros, scale):
        self.die = die
        self.scale = scale
        self.columns = int(math.ceil((die[2] - die[0]) / GRID))
        self.rows = int(math.ceil((die[3] - die[1]) / GRID))
        self.label_blocked = numpy.zeros((self.rows, self.columns))
        self.leader_blocked = numpy.zeros((self.rows, self.columns))
        edge = int(math.ceil(2.0 / GRID))
        self.label_blocked[:edge, :] = self.label_blocked[-edge:, :] = 1
        self.label_blocked[:, :edge] = self.label_blocked[:, -edge:] = 1
        for shape in macros:
            self.block(self.label_blocked, shape, CLEARANCE)
            self.block(self.leader_blocked, shape, 0.0)
        self.leaders = []

    def bins(self, x, y):
        return (int(math.floor((y - self.die[1]) / GRID)), int(math.floor((x - self.die[0]) / GRID)))

    def block(self, grid, shape, margin):
        row0, column0 = self.bins(shape.left - margin, shape.bottom - margin)
        row1, column1 = self.bins(shape.right + margin, shape.top + margin)
        grid[max(row0, 0):max(row1 + 1, 0), max(column0, 0):max(column1 + 1, 0)] = 1

    def size(self, text, swatch):
        width = CHARACTER_PIXELS * len(text) + 2 * PAD_PIXELS + (SWATCH_PIXELS + PAD_PIXELS if swatch else 0)
        return width / self.scale, (LINE_PIXELS + 2 * PAD_PIXELS) / self.scale

    def histogram(self, points):
        grid = numpy.zeros((self.rows, self.columns))
        for x, y in points:
            row, column = self.bins(x, y)
            grid[min(max(row, 0), self.rows - 1), min(max(column, 0), self.columns - 1)] += 1
        return grid

    def box_at(self, row, column, width, height):
        x = self.die[0] + column * GRID
        y = self.die[1] + row * GRID
        return db.DBox(x, y, x + width, y + height)

    def leader_clear(self, start, end):
        steps = int(math.ceil(start.distance(end) / (GRID / 2))) + 1
        for step in range(steps + 1):
            point = start + (end - start) * (step / steps)
            row, column = self.bins(point.x, point.y)
            if 0 <= row < self.rows and 0 <= column < self.columns and self.leader_blocked[row, column]:
                return False
        return True

    def take(self, box, anchor=None):
        self.block(self.label_blocked, box, CLEARANCE)
        self.block(self.leader_blocked, box, 0.0)
        if anchor is not None:
            end = nearest_point(box, anchor)
            self.leaders.append((anchor, end))
            steps = int(math.ceil(anchor.distance(end) / (GRID / 2))) + 1
            for step in range(steps + 1):
                point = anchor + (end - anchor) * (step / steps)
                self.block(self.label_blocked, db.DBox(point, point), CLEARANCE)
                self.block(self.leader_blocked, db.DBox(point, point), LEADER_SPACING)
            self.block(self.leader_blocked, db.DBox(anchor, anchor), 2 * LEADER_SPACING)
        return box

    def fixed(self, text, x, y):
        width, height = self.size(text, False)
        return self.take(db.DBox(x - width / 2, y - height / 2, x + width / 2, y + height / 2))

    def place(self, text, points=None, anchor=None, everything=None):
        """Over the unit's own cells where it can, else beside them with a leader"""
        width, height = self.size(text, points is not None)
        box_columns = int(math.ceil(width / GRID))
        box_rows = int(math.ceil(height / GRID))
        free = box_sums(summed(self.label_blocked), box_columns, box_rows) == 0
        rows, columns = numpy.indices(free.shape)
        centre_x = self.die[0] + (columns + box_columns / 2) * GRID
        centre_y = self.die[1] + (rows + box_rows / 2) * GRID
        if points is not None:
            cover = box_sums(summed(self.histogram(points)), box_columns, box_rows)
            crowd = box_sums(summed(everything), box_columns, box_rows)
            row, column = numpy.unravel_index(numpy.argmax(cover), cover.shape)
            densest = self.box_at(row, column, box_columns * GRID, box_rows * GRID)
            inside = [(x, y) for x, y in points if densest.contains(db.DPoint(x, y))]
            middle_x = sum(x for x, _ in inside) / len(inside)
            middle_y = sum(y for _, y in inside) / len(inside)
            anchor = None
            # The densest part's cells first, then the unit's others,
            # nearest its middle first, where a label already covers
            # the densest part
            by_distance = lambda point: math.hypot(point[0] - middle_x, point[1] - middle_y)
            for x, y in sorted(inside, key=by_distance) + sorted(points, key=by_distance):
                row, column = self.bins(x, y)
                if not self.leader_blocked[min(max(row, 0), self.rows - 1), min(max(column, 0), self.columns - 1)]:
                    anchor = db.DPoint(x, y)
                    break
            if anchor is None:
                sys.exit("floorplan_picture: every cell of %s lies under a label" % text)
            region = (free & (cover >= REGION_SHARE * cover.max()) & (cover >= REGION_SHARE * crowd)
                      & (cover <= HIDDEN_SHARE * len(points)))
            if region.any():
                distance = numpy.hypot(centre_x - anchor.x, centre_y - anchor.y)
                row, column = numpy.unravel_index(numpy.argmin(numpy.where(region, distance, numpy.inf)), region.shape)
                return self.take(self.box_at(row, column, width, height))
        gap_x = numpy.maximum(numpy.abs(centre_x - anchor.x) - width / 2, 0.0)
        gap_y = numpy.maximum(numpy.abs(centre_y - anchor.y) - height / 2, 0.0)
        gap = numpy.hypot(gap_x, gap_y)
        distance = numpy.where(free, gap, numpy.inf)
        if points is not None:
            distance[gap < LEADER_MIN] = numpy.inf
            distance += CROWD_COST * box_sums(summed(everything), box_columns, box_rows)
        for index in numpy.argsort(distance, axis=None):
            row, column = numpy.unravel_index(index, distance.shape)
            if not numpy.isfinite(distance[row, column]):
                break
            box = self.box_at(row, column, width, height)
            if points is None and distance[row, column] <= CLEARANCE + GRID:
                return self.take(box)
            if self.leader_clear(anchor, nearest_point(box, anchor)):
                return self.take(box, anchor)
        sys.exit("floorplan_picture: no room for the label %s" % text)


def nearest_point(box, point):
    return db.DPoint(min(max(point.x, box.left), box.right), min(max(point.y, box.bottom), box.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = read_def(args.def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}
    centres = {}

    def layer_for(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    outline = layer_for("die")
    top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                         db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                         db.DPoint(die[0], die[1])], 1.0))
    missing = set()
    sram_boxes = []
    tiles = []
    every_cell = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == "torp_tile" or master.startswith("fakeram"):
            shape = box(x, y, x + width, y + height)
            top.shapes(layer_for("macros")).insert(db.DPath([shape.p1, db.DPoint(shape.right, shape.bottom),
                                                             shape.p2, db.DPoint(shape.left, shape.top), shape.p1], 0.8))
            if master.startswith("fakeram"):
                sram_boxes.append(shape)
            else:
                tiles.append((name, shape))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        label, colour = unit_of(name)
        key = label or "other"
        top.shapes(layer_for(key)).insert(box(x, y, x + width, y + height))
        if label:
            centres.setdefault(label, []).append((x + width / 2, y + height / 2))
        every_cell.append((x + width / 2, y + height / 2))
    if missing:
        sys.exit("floorplan_picture: no LEF size for %s" % ", ".join(sorted(missing)[:5]))

    # Labels
    # Tiles are named at their centres and the SRAMs beside the east end
    # of their row. Each unit is named over the densest part of its own
    # cells where that is clear, else at the nearest clear spot with a
    # leader line to those cells. Larger units are placed first.
    scale = args.width / (die[2] - die[0] + 4)
    labeller = Labeller(die, [shape for _, shape in tiles] + sram_boxes, scale)
    texts = []
    for name, shape in tiles:
        texts.append((name, labeller.fixed(name, shape.center().x, shape.center().y)))
    if sram_boxes:
        right = max(shape.right for shape in sram_boxes)
        middle = (min(shape.bottom for shape in sram_boxes) + max(shape.top for shape in sram_boxes)) / 2
        texts.append(("SRAMs", labeller.place("SRAMs", anchor=db.DPoint(right, middle))))
    everything = labeller.histogram(every_cell)
    for label, points in sorted(centres.items(), key=lambda item: -len(item[1])):
        texts.append((label, labeller.place(label, points=points, everything=everything)))

    # Label layers come last, since the view draws later layers on top.
    # Unit labels carry a swatch of the unit's colour.
    backing = layer_for("label background")
    swatches = {label: layer_for("swatch " + label) for label in centres}
    labels = layer_for("labels")
    for text, shape in texts:
        top.shapes(backing).insert(shape)
        x = shape.center().x
        if text in swatches:
            left = shape.left + PAD_PIXELS / scale
            half = SWATCH_PIXELS / 2 / scale
            top.shapes(swatches[text]).insert(db.DBox(left, shape.center().y - half,
                                                      left + 2 * half, shape.center().y + half))
            x += (SWATCH_PIXELS + PAD_PIXELS) / 2 / scale
        item = db.DText(text, x, shape.center().y)
        item.size = 7.0
        item.halign = db.HAlign.HAlignCenter
        item.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(item)
    for start, end in labeller.leaders:
        top.shapes(labels).insert(db.DPath([start, end], 1.0 / scale))
        dot = 2.0 / scale
        top.shapes(labels).insert(db.DBox(start.x - dot, start.y - dot, start.x + dot, start.y + dot))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#ffffff")
    view.set_config("text-visible", "true")
    index = view.show_layout(layout, False)
    colours = {label: colour for _, label, colour in UNITS}
    colours.update({"swatch " + label: colour for label, colour in colours.items()})
    colours.update({"other": OTHER_COLOUR, "macros": 0xFFFFFF, "die": 0xFFFFFF, "labels": 0xFFFFFF,
                    "label background": 0x000000})
    for key, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0 if key not in ("macros", "die") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.out, args.width, height)
    print("floorplan_picture: %d cells, %d units, %s" % (len(cells), len(centres), args.out))


if __name__ == "__main__":
    main()
