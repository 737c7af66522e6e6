# ----------------------------------------------------------------------
# layout_picture.py    Layout readers and a small picture canvas
# ----------------------------------------------------------------------

import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as kdb
import numpy as np

# Physical cells, which the pictures leave out
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def fail(message):
    print(f"PICTURE FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------

def read_components(path, pins=None):
    # Components of a DEF, and the places of its signal pins into pins
    # when a list is given
    if not Path(path).is_file():
        fail(f"missing {path}")
    units = None
    die = None
    components = []
    inside = False
    pin = None
    with open(path) as text:
        for line in text:
            if pins is not None and line.startswith("PINS"):
                inside = "pins"
                continue
            if inside == "pins":
                if line.startswith("END PINS"):
                    break
                words = line.split()
                if words[:1] == ["-"]:
                    pin = None if "SPECIAL" in words or "POWER" in words or "GROUND" in words else words[1]
                elif pin and "PLACED" in words or pin and "FIXED" in words:
                    found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    pins.append((pin, int(found.group(1)) / units, int(found.group(2)) / units))
                continue
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in (min(values[0::2]), min(values[1::2]),
                                                   max(values[0::2]), max(values[1::2]))]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
                if pins is None:
                    break
            elif inside and line.lstrip().startswith("-"):
                found = COMPONENT.match(line)
                if not found:
                    fail(f"{path}: unparsed component line {line.strip()[:80]!r}")
                name, master, x, y, orient = found.groups()
                components.append({"name": name, "master": master, "x": int(x) / units, "y": int(y) / units,
                                   "orient": orient})
    if units is None or die is None or not components:
        fail(f"{path}: no units, die area or components")
    return die, components


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing {path}")
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = []
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                masters[name]["pins"][pin].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def place_box(component, size, box):
    # Box of a master (x0, y0, x1, y1) in the die, for the four upright
    # orientations
    width, height = size
    x0, y0, x1, y1 = box
    orient = component["orient"]
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"{component['name']} stands in orientation {orient}")
    return (component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1)


# ----------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------

class Canvas:
    # Pixels over a window of the layout in um, north up, with room
    # around the window for titles and legends
    def __init__(self, window, scale, left=10, top=10, right=10, bottom=10, background=(255, 255, 255)):
        self.window = window
        self.scale = scale
        self.left = left
        self.top = top
        self.plot_width = int(round((window[2] - window[0]) * scale))
        self.plot_height = int(round((window[3] - window[1]) * scale))
        self.width = left + self.plot_width + right
        self.height = top + self.plot_height + bottom
        self.image = np.empty((self.height, self.width, 3), dtype=float)
        self.image[:] = background

    def pixel(self, x, y):
        return (self.left + (x - self.window[0]) * self.scale,
                self.top + (self.window[3] - y) * self.scale)

    def blend(self, coverage, row, column, colour, alpha=1.0):
        # coverage is a fraction per pixel, row 0 at the top
        rows, columns = coverage.shape
        bottom = min(self.height, row + rows)
        right = min(self.width, column + columns)
        if bottom <= row or right <= column:
            return
        share = (np.clip(coverage[:bottom - row, :right - column], 0, 1) * alpha)[..., None]
        area = self.image[row:bottom, column:right]
        area[:] = area * (1 - share) + np.array(colour, dtype=float) * share

    def region(self, region, colour, alpha=1.0):
        # Region in nanometres of the layout
        if region.is_empty():
            return
        step = 1000.0 / self.scale
        origin = kdb.Point(int(self.window[0] * 1000), int(self.window[1] * 1000))
        grid = kdb.Vector(int(round(step)), int(round(step)))
        values = np.array(region.rasterize(origin, grid, self.plot_width, self.plot_height), dtype=float)
        coverage = values[::-1] / (grid.x * grid.y)
        self.blend(coverage, self.top, self.left, colour, alpha)

    def boxes(self, boxes, colour, alpha=1.0):
        region = kdb.Region()
        for x0, y0, x1, y1 in boxes:
            region.insert(kdb.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))
        self.region(region.merged(), colour, alpha)

    def frames(self, boxes, colour, thickness=1.0, alpha=1.0):
        # Outlines drawn inside each box, thickness in pixels
        inset = thickness / self.scale
        region = kdb.Region()
        for x0, y0, x1, y1 in boxes:
            outer = kdb.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))
            inner = outer.enlarged(-int(inset * 1000), -int(inset * 1000))
            region.insert(outer)
            if not inner.empty():
                region -= kdb.Region(inner)
        self.region(region, colour, alpha)

    def rectangle(self, column, row, width, height, colour, alpha=1.0):
        # Rectangle in pixels of the whole picture
        coverage = np.ones((int(height), int(width)))
        self.blend(coverage, int(row), int(column), colour, alpha)

    def text(self, words, column, row, height, colour=(0, 0, 0), anchor="left"):
        # Text in pixels of the whole picture; row is the baseline
        generator = kdb.TextGenerator.default_generator()
        region = generator.text(words, 0.001, 1.0)
        if region.is_empty():
            return 0
        line = generator.height()
        step = max(1, int(round(line / height)))
        box = region.bbox()
        columns = box.width() // step + 3
        rows = int(round(line * 1.25 / step))
        origin = kdb.Point(box.left - step, -int(line * 0.25))
        values = np.array(region.rasterize(origin, kdb.Vector(step, step), columns, rows), dtype=float)
        coverage = values[::-1] / step ** 2
        if anchor == "centre":
            column -= columns / 2
        elif anchor == "right":
            column -= columns
        self.blend(coverage, int(round(row - rows + line * 0.25 / step)), int(round(column)), colour)
        return columns

    def save(self, path):
        image = np.clip(np.round(self.image), 0, 255).astype(np.uint8)
        height, width, _ = image.shape
        raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                               + chunk(b"IEND", b""))
