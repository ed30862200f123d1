#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_map.py    Picture of the static drop at peak
# ----------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib

import numpy

GAP = 12
BAR = 14
TICK = 4
MARGIN = 6
EMPTY = (225, 225, 225)
INK = (0, 0, 0)
STOPS = [
    (0.00, (40, 40, 150)),
    (0.35, (40, 170, 200)),
    (0.65, (240, 220, 60)),
    (1.00, (200, 30, 30)),
]


# Scale figures in a 5 x 7 pixel font, drawn at twice that size
GLYPH_SCALE = 2
GLYPHS = {
    "0": (".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."),
    "1": ("..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "2": (".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"),
    "3": ("#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."),
    "4": ("...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."),
    "5": ("#####", "#....", "####.", "....#", "....#", "#...#", ".###."),
    "6": ("..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."),
    "7": ("#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."),
    "8": (".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."),
    "9": (".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."),
    ".": (".....", ".....", ".....", ".....", ".....", ".##..", ".##.."),
    "m": (".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"),
    "V": ("#...#", "#...#", "#...#", "#...#", ".#.#.", ".#.#.", "..#.."),
    " ": (".....",) * 7,
}
TEXT_HEIGHT = 7 * GLYPH_SCALE


def draw_text(image, text, x, top, align):
    """Text in INK with its left, centre or right at x"""
    advance = 6 * GLYPH_SCALE
    width = len(text) * advance - GLYPH_SCALE
    left = {"left": x, "centre": x - width // 2, "right": x + 1 - width}[align]
    for index, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "#":
                    x0 = left + index * advance + column * GLYPH_SCALE
                    y0 = top + row * GLYPH_SCALE
                    image[y0:y0 + GLYPH_SCALE, x0:x0 + GLYPH_SCALE] = INK


def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    return figures


def read_drops(path, net, supply):
    xs, ys, drops = [], [], []
    with open(path) as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            volts = float(row[5])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append((supply - volts if net == "VDD" else volts) * 1e3)
    if not drops:
        sys.exit(f"drop_map: no terminals in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def colours(values):
    """RGB of values from 0 to 1 along the stops"""
    result = numpy.zeros(values.shape + (3,))
    positions = [stop[0] for stop in STOPS]
    for channel in range(3):
        result[..., channel] = numpy.interp(values, positions, [stop[1][channel] for stop in STOPS])
    return result


def panel(xs, ys, drops, extent, width, height, top_mv):
    """Worst drop in every pixel, with empty pixels marked"""
    x0, y0, x1, y1 = extent
    columns = numpy.clip(((xs - x0) / (x1 - x0) * width).astype(int), 0, width - 1)
    rows = numpy.clip(((y1 - ys) / (y1 - y0) * height).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)

    # Pixels between cell rows take their neighbours' worst, two pixels
    # at most, so that only areas without cells stay empty
    for _ in range(2):
        padded = numpy.pad(worst, 1, constant_values=-1.0)
        around = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst = numpy.where(worst < 0, around, worst)
    image = colours(numpy.clip(worst / top_mv, 0.0, 1.0))
    image[worst < 0] = EMPTY
    return image


def write_png(path, image, text):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + row.astype(numpy.uint8).tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in text.items():
            out.write(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_figures(args.figures)
    supply = float(figures["supply_v"])
    rails = [read_drops(args.vdd, "VDD", supply), read_drops(args.vss, "VSS", supply)]
    top_mv = max(float(figures["ir_VDD_peak_mv"]), float(figures["ir_VSS_peak_mv"]))
    if top_mv <= 0:
        sys.exit("drop_map: no drop to draw")

    # Both rails on one scale, VDD on the left and VSS on the right
    extent = (min(rail[0].min() for rail in rails), min(rail[1].min() for rail in rails),
              max(rail[0].max() for rail in rails), max(rail[1].max() for rail in rails))
    panel_width = (args.width - 2 * MARGIN - GAP) // 2
    panel_height = int(round(panel_width * (extent[3] - extent[1]) / (extent[2] - extent[0])))
    height = 2 * MARGIN + panel_height + GAP + BAR + TICK + 2 + TEXT_HEIGHT
    image = numpy.full((height, args.width, 3), 255.0)
    for index, (xs, ys, drops) in enumerate(rails):
        left = MARGIN + index * (panel_width + GAP)
        image[MARGIN:MARGIN + panel_height, left:left + panel_width] = \
            panel(xs, ys, drops, extent, panel_width, panel_height, top_mv)

    # Scale from no drop on the left to the worst drop on the right
    bar_top = MARGIN + panel_height + GAP
    ramp = numpy.linspace(0.0, 1.0, args.width - 2 * MARGIN)
    image[bar_top:bar_top + BAR, MARGIN:args.width - MARGIN] = colours(ramp)[numpy.newaxis, :, :]

    # Ticks and figures at both ends and the middle
    tick_top = bar_top + BAR
    text_top = tick_top + TICK + 2
    last = args.width - MARGIN - 1
    middle = MARGIN + round((last - MARGIN) / 2)
    for x, value, align in [(MARGIN, 0.0, "left"), (middle, top_mv / 2, "centre"), (last, top_mv, "right")]:
        image[tick_top:tick_top + TICK, x] = INK
        draw_text(image, "0 mV" if value == 0 else f"{value:.2f} mV", x, text_top, align)

    write_png(args.out, image, {
        "Software": "scripts/drop_map.py",
        "Description": f"static drop at peak, VDD left, VSS right, 0 to {top_mv:.2f} mV",
        "Source": f"{figures.get('layout', '?')} run {figures.get('layout_hash', 'none')[:12]}",
    })
    print(f"drop_map: {args.out}, {args.width} x {height} px, 0 to {top_mv:.2f} mV")


if __name__ == "__main__":
    main()
