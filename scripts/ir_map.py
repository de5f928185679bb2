#!/usr/bin/env python3
"""Static IR drop maps of one level from a sign-off run's voltage and current tables."""

import argparse
import math
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

NOMINAL = 0.7
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
                  "Node1 Layer,Node1 X location,Node1 Y location,Current")
FONT_PLACES = [
    "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf",
    "/usr/share/fonts/TTF/DejaVuSans.ttf",
    "/usr/share/fonts/dejavu/DejaVuSans.ttf",
]

# ColorBrewer YlOrRd, low to high drop
HEAT = np.array([
    (255, 255, 204), (255, 237, 160), (254, 217, 118), (254, 178, 76), (253, 141, 60),
    (252, 78, 42), (227, 26, 28), (189, 0, 38), (128, 0, 38)]) / 255
BLANK = np.array((222, 222, 222)) / 255
INK = np.array((30, 30, 30)) / 255
GREY = np.array((110, 110, 110)) / 255
WHITE = np.ones(3)
FEED = np.array((20, 70, 220)) / 255
STRAP_STYLE = {
    "M5": ((70, 70, 90), 0.45), "M6": ((70, 70, 90), 0.5),
    "M7": ((20, 20, 20), 0.6), "M8": ((0, 110, 130), 0.25), "M9": ((120, 40, 150), 0.25),
}
OTHER_STRAP = ((60, 60, 60), 0.5)


class InputError(Exception):
    pass


# Tables

def read_voltages(path, net):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    names, rows = [], []
    with path.open() as table:
        header = table.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: header is '{header}', expected '{VOLTAGE_HEADER}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
            if fields[1] != net:
                raise InputError(f"{path}:{number}: terminal {fields[1]} is not on {net}")
            if not 0.0 <= volts <= NOMINAL:
                raise InputError(f"{path}:{number}: {fields[5]} V is outside 0 to {NOMINAL} V")
            names.append(fields[0])
            rows.append((x, y, volts))
    if not rows:
        raise InputError(f"{path}: no rows under the header")
    table = np.array(rows)
    drop = NOMINAL - table[:, 2] if net == "VDD" else table[:, 2]
    return names, table[:, 0], table[:, 1], drop


def read_straps(path, layers):
    """Segments that stay on one of the given layers, as x0, y0, x1, y1 per layer."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    segments = {layer: [] for layer in layers}
    count = 0
    with path.open() as table:
        header = table.readline().rstrip("\n")
        if header != CURRENT_HEADER:
            raise InputError(f"{path}:1: header is '{header}', expected '{CURRENT_HEADER}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'") from None
            count += 1
            if fields[0] == fields[3] and fields[0] in segments:
                segments[fields[0]].append(values[:4])
    if not count:
        raise InputError(f"{path}: no rows under the header")
    for layer, found in segments.items():
        if not found:
            raise InputError(f"{path}: no {layer} segments")
    return {layer: np.array(found) for layer, found in segments.items()}


def read_def(path, nets, masters):
    """Die box, supply pins of the nets and placed instances of the masters, in um."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    scale, die = None, None
    pins = {net: [] for net in nets}
    macros = []
    section, pin_net, port = None, None, []
    with path.open() as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[i]) / scale for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in masters:
                at = words.index("(")
                macros.append((words[1], words[2], float(words[at + 1]) / scale,
                               float(words[at + 2]) / scale, words[at + 4]))
            elif section == "PINS" and words[0] == "-":
                pin_net = words[4] if words[4] in pins else None
                port = []
            elif section == "PINS" and pin_net and words[:2] == ["+", "LAYER"]:
                port.append((words[2], *[float(words[i]) / scale for i in (4, 5, 8, 9)]))
            elif section == "PINS" and pin_net and words[1] in ("FIXED", "PLACED", "COVER"):
                if words[6] != "N":
                    raise InputError(f"{path}:{number}: pin orientation {words[6]} is not handled")
                x, y = float(words[3]) / scale, float(words[4]) / scale
                pins[pin_net] += [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in port]
                port = []
    if die is None:
        raise InputError(f"{path}: no DIEAREA")
    return die, pins, macros


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path}: no such file")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_sources(path, net):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    points = tomllib.loads(path.read_text()).get("power", {}).get("sources", {}).get(net)
    if not points:
        raise InputError(f"{path}: no power.sources.{net}")
    return points


def top_layer(layers):
    return max(layers, key=lambda name: int("".join(c for c in name if c.isdigit()) or 0))


# Font: a TrueType reader and a scanline rasteriser, because the plotting
# packages are not installed here

class Font:
    def __init__(self, path):
        self.data = data = Path(path).read_bytes()
        count = struct.unpack_from(">H", data, 4)[0]
        self.tables = {}
        for index in range(count):
            tag, _, offset, _ = struct.unpack_from(">4sIII", data, 12 + 16 * index)
            self.tables[tag.decode("latin-1")] = offset
        head = self.tables["head"]
        self.units = struct.unpack_from(">H", data, head + 18)[0]
        glyphs = struct.unpack_from(">H", data, self.tables["maxp"] + 4)[0]
        if struct.unpack_from(">h", data, head + 50)[0]:
            self.loca = struct.unpack_from(f">{glyphs + 1}I", data, self.tables["loca"])
        else:
            self.loca = [2 * v for v in struct.unpack_from(f">{glyphs + 1}H", data, self.tables["loca"])]
        hhea = self.tables["hhea"]
        self.ascent, self.descent = struct.unpack_from(">hh", data, hhea + 4)
        metrics = struct.unpack_from(">H", data, hhea + 34)[0]
        self.advances = struct.unpack_from(">" + "Hh" * metrics, data, self.tables["hmtx"])[0::2]
        self.segments = self.read_cmap()
        self.outlines = {}

    def read_cmap(self):
        data, base = self.data, self.tables["cmap"]
        for index in range(struct.unpack_from(">H", data, base + 2)[0]):
            platform, encoding, offset = struct.unpack_from(">HHI", data, base + 4 + 8 * index)
            table = base + offset
            if (platform, encoding) in ((3, 1), (0, 3)) and struct.unpack_from(">H", data, table)[0] == 4:
                break
        else:
            raise InputError("font has no Unicode character map of format 4")
        count = struct.unpack_from(">H", data, table + 6)[0] // 2
        ends = struct.unpack_from(f">{count}H", data, table + 14)
        starts = struct.unpack_from(f">{count}H", data, table + 16 + 2 * count)
        deltas = struct.unpack_from(f">{count}h", data, table + 16 + 4 * count)
        ranges_at = table + 16 + 6 * count
        ranges = struct.unpack_from(f">{count}H", data, ranges_at)
        return [(starts[i], ends[i], deltas[i], ranges[i], ranges_at + 2 * i) for i in range(count)]

    def glyph(self, character):
        code = ord(character)
        for start, end, delta, offset, at in self.segments:
            if start <= code <= end:
                if not offset:
                    return (code + delta) & 0xFFFF
                glyph = struct.unpack_from(">H", self.data, at + offset + 2 * (code - start))[0]
                return (glyph + delta) & 0xFFFF if glyph else 0
        return 0

    def advance(self, glyph):
        return self.advances[min(glyph, len(self.advances) - 1)]

    def contours(self, glyph):
        data = self.data
        start, end = self.loca[glyph], self.loca[glyph + 1]
        if start == end:
            return []
        base = self.tables["glyf"] + start
        count = struct.unpack_from(">h", data, base)[0]
        if count < 0:
            return self.composite(base + 10)
        ends = struct.unpack_from(f">{count}H", data, base + 10)
        total = ends[-1] + 1
        at = base + 10 + 2 * count
        at += 2 + struct.unpack_from(">H", data, at)[0]
        flags = []
        while len(flags) < total:
            flag = data[at]
            at += 1
            flags.append(flag)
            if flag & 8:
                flags += [flag] * data[at]
                at += 1
        flags = flags[:total]
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            values, value = [], 0
            for flag in flags:
                if flag & short:
                    value += data[at] if flag & same else -data[at]
                    at += 1
                elif not flag & same:
                    value += struct.unpack_from(">h", data, at)[0]
                    at += 2
                values.append(value)
            coordinates.append(values)
        xs, ys = coordinates
        result, first = [], 0
        for last in ends:
            result.append([(xs[i], ys[i], flags[i] & 1) for i in range(first, last + 1)])
            first = last + 1
        return result

    def composite(self, at):
        data, result = self.data, []
        while True:
            flags, glyph = struct.unpack_from(">HH", data, at)
            at += 4
            if not flags & 2:
                raise InputError("font glyph places a component by point numbers")
            dx, dy = struct.unpack_from(">hh" if flags & 1 else ">bb", data, at)
            at += 4 if flags & 1 else 2
            a, b, c, d = 1.0, 0.0, 0.0, 1.0
            if flags & 8:
                a = d = struct.unpack_from(">h", data, at)[0] / 16384
                at += 2
            elif flags & 0x40:
                a, d = (v / 16384 for v in struct.unpack_from(">hh", data, at))
                at += 4
            elif flags & 0x80:
                a, b, c, d = (v / 16384 for v in struct.unpack_from(">hhhh", data, at))
                at += 8
            for contour in self.contours(glyph):
                result.append([(a * x + c * y + dx, b * x + d * y + dy, on) for x, y, on in contour])
            if not flags & 0x20:
                return result

    def outline(self, glyph):
        if glyph not in self.outlines:
            self.outlines[glyph] = [flatten(contour) for contour in self.contours(glyph)]
        return self.outlines[glyph]

    def width(self, text, size):
        return sum(self.advance(self.glyph(c)) for c in text) * size / self.units

    def render(self, text, size):
        """Coverage mask of a line of text and the row of its baseline."""
        scale = size / self.units
        top = math.ceil(self.ascent * scale) + 1
        height = top + math.ceil(-self.descent * scale) + 1
        width = math.ceil(self.width(text, size)) + 2
        polygons, pen = [], 1.0
        for character in text:
            glyph = self.glyph(character)
            for path in self.outline(glyph):
                polygons.append([(pen + x * scale, top - y * scale) for x, y in path])
            pen += self.advance(glyph) * scale
        return fill_polygons(polygons, width, height), top


def flatten(contour, steps=5):
    points = list(contour)
    if not any(on for _, _, on in points):
        (x0, y0, _), (x1, y1, _) = points[-1], points[0]
        points.insert(0, ((x0 + x1) / 2, (y0 + y1) / 2, 1))
    start = next(i for i, point in enumerate(points) if point[2])
    points = points[start:] + points[:start + 1]
    path, control = [points[0][:2]], None

    def curve(end):
        (x0, y0), (cx, cy), (x1, y1) = path[-1], control, end
        for step in range(1, steps + 1):
            t = step / steps
            path.append(((1 - t) ** 2 * x0 + 2 * t * (1 - t) * cx + t * t * x1,
                         (1 - t) ** 2 * y0 + 2 * t * (1 - t) * cy + t * t * y1))

    for x, y, on in points[1:]:
        if on:
            if control is None:
                path.append((x, y))
            else:
                curve((x, y))
                control = None
        else:
            if control is not None:
                curve(((control[0] + x) / 2, (control[1] + y) / 2))
            control = (x, y)
    return path


def fill_polygons(polygons, width, height, samples=4):
    """Nonzero-winding coverage, with exact spans across and 4 samples down each pixel."""
    edges = []
    for polygon in polygons:
        for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
            if y0 != y1:
                edges.append((x0, y0, x1, y1))
    mask = np.zeros((height, width))
    if not edges:
        return mask
    x0, y0, x1, y1 = np.array(edges).T
    direction = np.where(y1 > y0, 1, -1)
    low, high = np.minimum(y0, y1), np.maximum(y0, y1)
    columns = np.arange(width)
    for row in range(height):
        for sample in range(samples):
            y = row + (sample + 0.5) / samples
            crossing = (low <= y) & (y < high)
            if not crossing.any():
                continue
            xs = x0[crossing] + (y - y0[crossing]) * (x1[crossing] - x0[crossing]) / (y1[crossing] - y0[crossing])
            order = np.argsort(xs)
            xs, winding = xs[order], np.cumsum(direction[crossing][order])
            inside = winding[:-1] != 0
            left, right = xs[:-1][inside], xs[1:][inside]
            mask[row] += (np.clip(right[:, None] - columns, 0, 1) - np.clip(left[:, None] - columns, 0, 1)).sum(0)
    return np.clip(mask / samples, 0, 1)


# Drawing on an RGB canvas of floats, rows from the top

class Canvas:
    def __init__(self, width, height, font):
        self.pixels = np.ones((height, width, 3))
        self.font = font

    def blend(self, top, left, mask, colour, alpha=1.0):
        height, width = self.pixels.shape[:2]
        rows, columns = mask.shape
        clip_top, clip_left = max(0, -top), max(0, -left)
        bottom, right = min(rows, height - top), min(columns, width - left)
        if clip_top >= bottom or clip_left >= right:
            return
        part = mask[clip_top:bottom, clip_left:right, None] * alpha
        area = self.pixels[top + clip_top:top + bottom, left + clip_left:left + right]
        area[:] = area * (1 - part) + np.asarray(colour) * part

    def box(self, left, top, right, bottom, colour, alpha=1.0):
        left, top, right, bottom = (int(round(v)) for v in (left, top, right, bottom))
        if right > left and bottom > top:
            self.blend(top, left, np.ones((bottom - top, right - left)), colour, alpha)

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.box(left, top, right, top + thickness, colour)
        self.box(left, bottom - thickness, right, bottom, colour)
        self.box(left, top, left + thickness, bottom, colour)
        self.box(right - thickness, top, right, bottom, colour)

    def ring(self, x, y, radius, thickness, colour):
        size = int(radius + thickness) + 2
        rows, columns = np.mgrid[-size:size + 1, -size:size + 1]
        distance = np.hypot(columns + (round(x) - x), rows + (round(y) - y))
        mask = np.clip(thickness / 2 + 0.5 - np.abs(distance - radius), 0, 1)
        self.blend(round(y) - size, round(x) - size, mask, colour)

    def text(self, text, x, y, size, colour=INK, align="left", valign="baseline", rotate=False):
        mask, baseline = self.font.render(text, size)
        if rotate:
            mask = np.rot90(mask)
            height, width = mask.shape
            left = {"left": x, "centre": x - baseline, "right": x - width}[align]
            top = {"top": y, "middle": y - height / 2, "bottom": y - height}[valign]
        else:
            height, width = mask.shape
            left = {"left": x - 1, "centre": x - width / 2, "right": x - width + 1}[align]
            top = {"baseline": y - baseline, "top": y - baseline + 0.72 * size,
                   "middle": y - baseline + 0.36 * size, "bottom": y - height}[valign]
        self.blend(int(round(top)), int(round(left)), mask, colour)
        return width

    def write_png(self, path, notes):
        image = (np.clip(self.pixels, 0, 1) * 255 + 0.5).astype(np.uint8)
        height, width = image.shape[:2]
        rows = image.reshape(height, width * 3).astype(np.int16)
        left = np.zeros_like(rows)
        left[:, 3:] = rows[:, :-3]
        above = np.zeros_like(rows)
        above[1:] = rows[:-1]
        corner = np.zeros_like(rows)
        corner[1:, 3:] = rows[:-1, :-3]
        estimate = left + above - corner
        nearest = np.where((np.abs(estimate - left) <= np.abs(estimate - above))
                           & (np.abs(estimate - left) <= np.abs(estimate - corner)), left,
                           np.where(np.abs(estimate - above) <= np.abs(estimate - corner), above, corner))
        candidates = np.stack([rows, rows - left, rows - above, rows - (left + above) // 2, rows - nearest]) & 0xFF
        signed = np.where(candidates > 127, 256 - candidates, candidates).sum(axis=2)
        choice = signed.argmin(axis=0)
        filtered = candidates[choice, np.arange(height)].astype(np.uint8)
        raw = np.concatenate([choice.astype(np.uint8)[:, None], filtered], axis=1).tobytes()

        def chunk(kind, body):
            return (struct.pack(">I", len(body)) + kind + body
                    + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))

        text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
                        for key, value in notes.items())
        png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
               + text + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
        Path(path).write_bytes(png)
        return len(png)


def heat_colour(fraction):
    position = np.clip(fraction, 0, 1) * (len(HEAT) - 1)
    low = np.minimum(position.astype(int), len(HEAT) - 2)
    weight = (position - low)[..., None]
    return HEAT[low] * (1 - weight) + HEAT[low + 1] * weight


def nice_step(span, count):
    raw = span / count
    magnitude = 10 ** math.floor(math.log10(raw))
    return next(m * magnitude for m in (1, 2, 2.5, 5, 10) if m * magnitude >= raw)


def label(value, step):
    places = 0
    while abs(step * 10 ** places - round(step * 10 ** places)) > 1e-9:
        places += 1
    return f"{value:.{places}f}"


# One map

def draw_map(args, font, net, names, xs, ys, drop, scale_mv, die, straps, feed, macros, sizes):
    x_low, y_low, x_high, y_high = die
    span_x, span_y = x_high - x_low, y_high - y_low
    plot_width = args.width
    per_um = plot_width / span_x
    plot_height = int(round(span_y * per_um))
    left, top = 78, 80
    right_margin, bottom_margin = 150, 140
    canvas = Canvas(left + plot_width + right_margin, top + plot_height + bottom_margin, font)

    def to_pixel(x, y):
        return left + (np.asarray(x) - x_low) * per_um, top + (y_high - np.asarray(y)) * per_um

    # Drop per bin, worst pin of each bin, macro rows apart
    macro_names = {macro[0] for macro in macros}
    rows_of = {name: index for index, name in enumerate(names) if name in macro_names}
    labels = []
    cells = np.ones(len(drop), bool)
    cells[list(rows_of.values())] = False
    cell = args.bin
    columns, rows = math.ceil(plot_width / cell), math.ceil(plot_height / cell)
    pixel_x, pixel_y = to_pixel(xs, ys)
    column = np.clip(((pixel_x - left) // cell).astype(int), 0, columns - 1)
    row = np.clip(((pixel_y - top) // cell).astype(int), 0, rows - 1)
    worst_bin = np.full(rows * columns, -1.0)
    np.maximum.at(worst_bin, (row * columns + column)[cells], drop[cells])
    worst_bin = worst_bin.reshape(rows, columns)
    # 64 shades are as many as the eye tells apart here, and keep the file small
    shade = np.ceil(worst_bin * 1e3 / scale_mv * 64) / 64
    colours = np.where((worst_bin < 0)[..., None], BLANK, heat_colour(shade))
    colours = colours.repeat(cell, 0).repeat(cell, 1)[:plot_height, :plot_width]
    canvas.pixels[top:top + plot_height, left:left + plot_width] = colours

    # Macros without cell pins
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        (x0, x1), (y1, y0) = to_pixel([x, x + width], [y, y + height])
        canvas.frame(x0, y0, x1, y1, GREY)
        labels.append((args.macro_label.format(name=name.split(".")[0], master=master),
                       rows_of.get(name), (x0 + x1) / 2, (y0 + y1) / 2))

    # Straps
    for layer, segments in straps.items():
        colour, alpha = STRAP_STYLE.get(layer, OTHER_STRAP)
        mask = np.zeros((plot_height, plot_width))
        (a_x, b_x), (a_y, b_y) = to_pixel(segments[:, [0, 2]].T, segments[:, [1, 3]].T)
        for x0, x1, y0, y1 in zip(np.minimum(a_x, b_x) - left, np.maximum(a_x, b_x) - left,
                                  np.minimum(a_y, b_y) - top, np.maximum(a_y, b_y) - top):
            c0, r0 = int(math.floor(x0)), int(math.floor(y0))
            mask[max(r0, 0):max(r0 + 1, int(math.ceil(y1))), max(c0, 0):max(c0 + 1, int(math.ceil(x1)))] = 1
        canvas.blend(top, left, mask, np.array(colour) / 255, alpha)

    # Feed points: pins on the level's top supply layer, or bump sources
    for layer, x0, y0, x1, y1 in feed["pins"]:
        (a_x, b_x), (a_y, b_y) = to_pixel([x0, x1], [y0, y1])
        middle = (a_y + b_y) / 2
        canvas.box(a_x, middle - 0.5, b_x, middle + 1, FEED, 0.85)
    for layer, x, y in feed["points"]:
        p_x, p_y = to_pixel(x, y)
        canvas.box(p_x - 3, p_y - 3, p_x + 3, p_y + 3, WHITE)
        canvas.box(p_x - 2, p_y - 2, p_x + 2, p_y + 2, FEED)

    # Macro labels, with the macro's own row of the table where it has one
    for text, index, x, y in labels:
        if index is not None:
            text = f"{text}: {drop[index] * 1e3:.2f} mV"
            x, y = (float(v) for v in to_pixel(xs[index], ys[index]))
        width = font.width(text, 12) + 10
        canvas.box(x - width / 2, y - 9, x + width / 2, y + 9, WHITE, 0.9)
        canvas.frame(x - width / 2, y - 9, x + width / 2, y + 9, GREY)
        canvas.text(text, x, y, 12, INK, align="centre", valign="middle")

    # Worst point
    worst = int(drop.argmax())
    worst_mv, worst_pct = drop[worst] * 1e3, drop[worst] / NOMINAL * 100
    w_x, w_y = (float(v) for v in to_pixel(xs[worst], ys[worst]))
    canvas.ring(w_x, w_y, 8, 4, WHITE)
    canvas.ring(w_x, w_y, 8, 2, INK)
    note = f"worst {worst_mv:.2f} mV ({worst_pct:.2f}%) at ({xs[worst]:.1f}, {ys[worst]:.1f}) µm"
    note_width, note_height = font.width(note, 13) + 12, 20
    for offset_x, offset_y in ((14, -14 - note_height), (-14 - note_width, -14 - note_height),
                               (14, 14), (-14 - note_width, 14)):
        box_x, box_y = w_x + offset_x, w_y + offset_y
        if left <= box_x and box_x + note_width <= left + plot_width and top <= box_y \
                and box_y + note_height <= top + plot_height:
            break
    canvas.box(box_x, box_y, box_x + note_width, box_y + note_height, WHITE, 0.92)
    canvas.frame(box_x, box_y, box_x + note_width, box_y + note_height, INK)
    canvas.text(note, box_x + 6, box_y + 14.5, 13)

    # Axes
    canvas.frame(left - 1, top - 1, left + plot_width + 1, top + plot_height + 1, INK)
    step = args.tick
    for value in np.arange(math.ceil(x_low / step) * step, x_high + 1e-6, step):
        p_x = float(to_pixel(value, 0)[0])
        canvas.box(p_x, top + plot_height + 1, p_x + 1, top + plot_height + 6, INK)
        canvas.text(f"{value:g}", p_x + 0.5, top + plot_height + 20, 12, align="centre")
    for value in np.arange(math.ceil(y_low / step) * step, y_high + 1e-6, step):
        p_y = float(to_pixel(0, value)[1])
        canvas.box(left - 6, p_y, left - 1, p_y + 1, INK)
        canvas.text(f"{value:g}", left - 9, p_y + 0.5, 12, align="right", valign="middle")
    canvas.text("x (µm)", left + plot_width / 2, top + plot_height + 38, 13, align="centre")
    canvas.text("y (µm)", left - 62, top + plot_height / 2, 13, align="left", valign="middle", rotate=True)

    # Colour scale in mV and in % of the supply
    bar_left, bar_width = left + plot_width + 44, 18
    ramp = np.linspace(1, 0, plot_height)[:, None].repeat(bar_width, 1)
    canvas.pixels[top:top + plot_height, bar_left:bar_left + bar_width] = heat_colour(ramp)
    canvas.frame(bar_left - 1, top - 1, bar_left + bar_width + 1, top + plot_height + 1, INK)
    mv_step = nice_step(scale_mv, 6)
    for value in np.arange(0, scale_mv + 1e-9, mv_step):
        p_y = top + plot_height - value / scale_mv * plot_height
        canvas.box(bar_left - 5, p_y - 0.5, bar_left, p_y + 0.5, INK)
        canvas.text(label(value, mv_step), bar_left - 7, p_y, 12, align="right", valign="middle")
    scale_pct = scale_mv / (NOMINAL * 1e3) * 100
    pct_step = nice_step(scale_pct, 5)
    for value in np.arange(0, scale_pct + 1e-9, pct_step):
        p_y = top + plot_height - value / scale_pct * plot_height
        canvas.box(bar_left + bar_width, p_y - 0.5, bar_left + bar_width + 5, p_y + 0.5, INK)
        canvas.text(label(value, pct_step), bar_left + bar_width + 7, p_y, 12, valign="middle")
    canvas.text("mV", bar_left - 7, top - 8, 12, align="right")
    canvas.text("% of 0.7 V", bar_left + bar_width + 7, top - 8, 12)
    p_y = top + plot_height - worst_mv / scale_mv * plot_height
    canvas.box(bar_left - 3, p_y - 1, bar_left + bar_width + 3, p_y + 1, INK)

    # Titles and notes
    canvas.text(f"{args.title}: static IR drop on {net} (estimate)", left, 26, 17)
    canvas.text("Estimate: each SRAM counted at 3 mW with a typical-only model. "
                f"Sign-off run {args.signoff}.", left, 47, 12.5, GREY)
    mean_mv = drop.mean() * 1e3
    y = top + plot_height + 108
    canvas.text(f"{len(drop):,} supply pins: worst {worst_mv:.2f} mV ({worst_pct:.2f}%), "
                f"mean {mean_mv:.2f} mV ({mean_mv / 7:.3f}%), sign-off limit {args.limit_pct:g}%.", left, y, 12.5)
    canvas.text(f"Each {cell / per_um:.1f} µm square shows its worst pin. Drawn by scripts/ir_map.py "
                f"(make ir-maps) from {net}.voltage.csv and {net}.current.csv.", left, y + 18, 11, GREY)

    # Legend
    y = top + plot_height + 64
    x = left
    for layer in straps:
        colour, alpha = STRAP_STYLE.get(layer, OTHER_STRAP)
        canvas.box(x, y - 6, x + 22, y - 3, np.array(colour) / 255, min(1, alpha * 2))
        x += 28 + canvas.text(f"{layer} strap", x + 28, y, 12) + 18
    if feed["pins"]:
        canvas.box(x, y - 5, x + 22, y - 3, FEED)
        x += 28 + canvas.text(f"{feed['pins'][0][0]} supply pin and strap: fed over its length",
                              x + 28, y, 12) + 18
    if feed["points"]:
        canvas.box(x + 7, y - 8, x + 15, y, WHITE)
        canvas.box(x + 8, y - 7, x + 14, y - 1, FEED)
        x += 28 + canvas.text(f"feed point ({feed['points'][0][0]}, under a bump)", x + 28, y, 12) + 18
    canvas.ring(x + 11, y - 4, 6, 2, INK)
    x += 28 + canvas.text("worst pin", x + 28, y, 12) + 18
    y += 22
    canvas.box(left, y - 11, left + 22, y + 1, BLANK)
    canvas.frame(left, y - 11, left + 22, y + 1, GREY)
    canvas.text(args.blank_label, left + 28, y, 12)

    out = Path(args.out_dir) / f"ir_{args.level}_{net.lower()}.png"
    size = canvas.write_png(out, {
        "Title": f"{args.title}: static IR drop on {net} (estimate)",
        "Software": "scripts/ir_map.py",
        "Source": f"{args.signoff}/ir/{net}.voltage.csv",
    })
    print(f"ir_map: {args.level} {net}: worst {worst_mv:.3f} mV ({worst_pct:.3f}% of 0.7 V) "
          f"at ({xs[worst]:.3f}, {ys[worst]:.3f}) um on {names[worst]}, mean {mean_mv:.3f} mV "
          f"({mean_mv / 7:.4f}%) over {len(drop)} pins; {out} ({size / 1024:.0f} kB)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name used in the file names")
    parser.add_argument("--title", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--straps", nargs="+", required=True, help="strap layers to draw")
    parser.add_argument("--sources", type=Path, help="TOML with power.sources; else the top-layer supply pins")
    parser.add_argument("--lef", type=Path, nargs="*", default=[], help="LEF of macros to outline")
    parser.add_argument("--limits", type=Path, required=True, help="TOML with limits.ir_drop_pct")
    parser.add_argument("--macro-label", default="{name}")
    parser.add_argument("--blank-label", default="no cell pins")
    parser.add_argument("--width", type=int, default=560, help="plot width in pixels")
    parser.add_argument("--bin", type=int, default=4, help="colour square in pixels")
    parser.add_argument("--tick", type=float, default=20, help="axis tick step in um")
    parser.add_argument("--font", type=Path)
    parser.add_argument("--out-dir", type=Path, required=True)
    args = parser.parse_args()

    try:
        tables = {net: read_voltages(args.signoff / "ir" / f"{net}.voltage.csv", net) for net in args.nets}
        if not args.limits.is_file():
            raise InputError(f"{args.limits}: no such file")
        args.limit_pct = tomllib.loads(args.limits.read_text()).get("limits", {}).get("ir_drop_pct")
        if args.limit_pct is None:
            raise InputError(f"{args.limits}: no limits.ir_drop_pct")
        font_path = args.font or next((Path(p) for p in FONT_PLACES if Path(p).is_file()), None)
        if font_path is None or not font_path.is_file():
            raise InputError("DejaVuSans.ttf not found (Debian package fonts-dejavu-core), or give --font")
        font = Font(font_path)
        sizes = read_sizes(args.lef)
        die, pins, macros = read_def(args.signoff / "layout" / "final.def", args.nets, set(sizes))
        args.out_dir.mkdir(parents=True, exist_ok=True)
        worst_mv = max(drop.max() for _, _, _, drop in tables.values()) * 1e3
        step = nice_step(worst_mv, 6)
        scale_mv = math.ceil(worst_mv / step - 1e-9) * step
        for net in args.nets:
            straps = read_straps(args.signoff / "ir" / f"{net}.current.csv", args.straps)
            if args.sources:
                feed = {"pins": [], "points": read_sources(args.sources, net)}
            else:
                if not pins[net]:
                    raise InputError(f"{args.signoff}/layout/final.def: no {net} pins")
                layer = top_layer({pin[0] for pin in pins[net]})
                feed = {"pins": [pin for pin in pins[net] if pin[0] == layer], "points": []}
                straps.pop(layer, None)
            draw_map(args, font, net, *tables[net], scale_mv, die, straps, feed, macros, sizes)
    except InputError as error:
        print(f"ir_map: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
