import argparse
import math
import struct
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# Ten steps of the viridis map, then the colour of a GCell over capacity.
STEPS = [0x440154, 0x482878, 0x3e4989, 0x31688e, 0x26828e,
         0x1f9e89, 0x35b779, 0x6ece58, 0xb5de2b, 0xfde725]
OVERFLOW = 0xe8112d

# Row area under this share of a bin is left blank, since a ratio over a
# sliver of row beside a macro says nothing about the placement.
MINIMUM_ROW_SHARE = 0.25

# The view draws texts in its sans-serif stroke font (number 2), scaled with
# the text size. A character is about 0.85 of the size wide.
TEXT_FONT = 2
TEXT_WIDTH = 0.85
TEXT_PIXELS = {"title": 17, "panel": 14, "label": 14, "note": 12}


def read_data(path):
    data = {"blocks": [], "density": [], "usage": {}, "layers": {}}
    with open(path) as lines:
        for line in lines:
            kind, *values = line.split()
            if kind == "design":
                data["design"] = values[0]
            elif kind == "die":
                data["die"] = db.DBox(*(float(value) for value in values))
            elif kind == "block":
                name, master, orient = values[:3]
                box = db.DBox(*(float(value) for value in values[3:]))
                data["blocks"].append((name.replace("\\", ""), master, orient, box))
            elif kind == "bins":
                data["bin"] = float(values[0])
                data["bin_shape"] = (int(values[2]), int(values[1]))
                data["bin_origin"] = (float(values[3]), float(values[4]))
            elif kind == "density":
                data["density"].append((int(values[0]), int(values[1]), float(values[2]), float(values[3])))
            elif kind in ("gcell_x", "gcell_y"):
                data[kind] = numpy.array([float(value) for value in values])
            elif kind == "layer":
                data["layers"][values[0]] = values[1]
            elif kind == "usage":
                data["usage"].setdefault(values[0], []).append(
                    (int(values[1]), int(values[2]), float(values[3]), float(values[4])))
    return data


# GRIDS
def density_grid(data):
    rows, columns = data["bin_shape"]
    cells = numpy.zeros((rows, columns))
    row_area = numpy.zeros((rows, columns))
    for ix, iy, cell, row in data["density"]:
        cells[iy, ix] = cell
        row_area[iy, ix] = row
    ratio = numpy.full((rows, columns), numpy.nan)
    shown = row_area >= MINIMUM_ROW_SHARE
    ratio[shown] = cells[shown] / row_area[shown]
    mean = cells.sum() / row_area.sum()
    return ratio, mean


def congestion_grid(data):
    columns = len(data["gcell_x"]) - 1
    rows = len(data["gcell_y"]) - 1
    usage = {direction: numpy.zeros((rows, columns)) for direction in ("horizontal", "vertical")}
    capacity = {direction: numpy.zeros((rows, columns)) for direction in ("horizontal", "vertical")}
    over = numpy.zeros((rows, columns), dtype=bool)
    overflow = 0
    for layer, cells in data["usage"].items():
        direction = data["layers"][layer]
        for ix, iy, used, tracks in cells:
            usage[direction][iy, ix] += used
            capacity[direction][iy, ix] += tracks
            if used > tracks:
                over[iy, ix] = True
                overflow += 1
    ratio = numpy.zeros((rows, columns))
    for direction in usage:
        with numpy.errstate(divide="ignore", invalid="ignore"):
            share = numpy.where(capacity[direction] > 0, usage[direction] / capacity[direction], 0.0)
        ratio = numpy.maximum(ratio, share)
    return ratio, over, overflow


def coarsen(ratio, factor):
    # The worst GCell of each tile is kept, so that a hot spot smaller than
    # a tile still shows.
    rows = math.ceil(ratio.shape[0] / factor) * factor
    columns = math.ceil(ratio.shape[1] / factor) * factor
    padded = numpy.zeros((rows, columns))
    padded[:ratio.shape[0], :ratio.shape[1]] = ratio
    return padded.reshape(rows // factor, factor, columns // factor, factor).max(axis=(1, 3))


def step_of(value):
    return f"step{min(int(value * len(STEPS)), len(STEPS) - 1)}"


# DRAWING
class Picture:
    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.style = {}
        self.extent = db.DBox()

    def layer(self, name, frame, fill, dither=0, width=1):
        self.style[name] = (self.layout.layer(len(self.style) + 1, 0), frame, fill, dither, width)

    def box(self, name, box):
        self.cell.shapes(self.layer_index(name)).insert(box)

    def polygon(self, name, points):
        self.cell.shapes(self.layer_index(name)).insert(db.DPolygon(points))

    def layer_index(self, name):
        return self.style[name][0]

    def pixels(self, count):
        return count / self.scale

    def text(self, string, x, y, size="label", pixels=None, rotate=False, align="left", middle=False):
        height = self.pixels(pixels or TEXT_PIXELS[size])
        text = db.DText(string, db.DTrans(1 if rotate else 0, False, db.DVector(x, y)), height, TEXT_FONT)
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = db.VAlign.VAlignCenter if middle else db.VAlign.VAlignBottom
        self.cell.shapes(self.layer_index("text")).insert(text)
        length = self.text_length(string, pixels or TEXT_PIXELS[size])
        left = -{"left": 0, "centre": length / 2, "right": length}[align]
        extent = db.DBox(left, -height / 2 if middle else 0, left + length, height)
        self.extent += extent.transformed(db.DCplxTrans(1, 90 if rotate else 0, False, x, y))

    def text_length(self, string, pixels):
        return TEXT_WIDTH * self.pixels(pixels) * len(string)

    def save(self, path, width, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, frame, fill, dither, line_width in sorted(self.style.values()):
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = dither
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
        return height


def add_comment(path, comment):
    # A tEXt chunk right after the header chunk, which ends at byte 33.
    with open(path, "rb") as file:
        content = file.read()
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as file:
        file.write(content[:33] + chunk + content[33:])


def scale_bar(picture, die, x, y):
    target = die.width() / 5
    length = max(value * 10 ** power for power in range(-1, 4) for value in (1, 2, 5)
                 if value * 10 ** power <= target)
    thickness = picture.pixels(4)
    picture.box("ink", db.DBox(x, y, x + length, y + thickness))
    for end in (x, x + length):
        picture.box("ink", db.DBox(end - thickness / 4, y, end + thickness / 4, y + 3 * thickness))
    picture.text(f"{length:g} um", x + length + picture.pixels(8), y, "note")


def colour_legend(picture, x, y, width, overflow_note=None):
    height = picture.pixels(12)
    step = width / len(STEPS)
    for index in range(len(STEPS)):
        picture.box(f"step{index}", db.DBox(x + index * step, y, x + (index + 1) * step, y + height))
    label_y = y - picture.pixels(18)
    picture.text("0%", x, label_y, "note")
    picture.text("50%", x + width / 2, label_y, "note", align="centre")
    picture.text("100%", x + width, label_y, "note", align="right")
    if overflow_note:
        left = x + width + picture.pixels(12)
        picture.box("overflow", db.DBox(left, y, left + step, y + height))
        picture.text(overflow_note, left + step + picture.pixels(6), y, "note")


def orientation_mark(box, orient, size):
    # The triangle sits at the corner where the master's own origin lands.
    corner = {"R0": "ll", "R90": "lr", "R180": "ur", "R270": "ul",
              "MX": "ul", "MY": "lr", "MXR90": "ll", "MYR90": "ur"}[orient]
    x = box.left if corner[1] == "l" else box.right
    y = box.bottom if corner[0] == "l" else box.top
    dx = size if corner[1] == "l" else -size
    dy = size if corner[0] == "l" else -size
    return [db.DPoint(x, y), db.DPoint(x + dx, y), db.DPoint(x, y + dy)]


def wrap(text, length):
    lines = [""]
    for part in text.replace(".", ". ").split(" "):
        if lines[-1] and len(lines[-1]) + len(part) + 1 > length:
            lines.append("")
        lines[-1] += (" " if lines[-1] and not lines[-1].endswith(".") else "") + part
    return lines


def fit_label(picture, box, name, master, orient):
    # The largest size at which the name and the master, broken at dots
    # and spaces, fit the block, set along either side.
    best = None
    for rotate in (box.height() > box.width(), box.height() <= box.width()):
        along = (box.height() if rotate else box.width()) - picture.pixels(10)
        across = (box.width() if rotate else box.height()) - picture.pixels(6)
        for pixels in range(TEXT_PIXELS["label"], 7, -1):
            length = int(along / picture.text_length("x", pixels))
            lines = wrap(name, length) + wrap(f"{master} {orient}", length)
            if max(picture.text_length(line, pixels) for line in lines) <= along \
                    and picture.pixels(1.4 * pixels * len(lines)) <= across:
                if best is None or pixels > best[0]:
                    best = (pixels, rotate, lines)
                break
    return best


def macro_labels(picture, blocks, shift):
    # A block too small for its label gets a number, and the numbers are
    # listed under the panels.
    listed = []
    for name, master, orient, box in blocks:
        box = box.moved(shift)
        label = fit_label(picture, box, name, master, orient)
        if label is None:
            listed.append((len(listed) + 1, name, master, orient))
            label = (TEXT_PIXELS["label"], box.height() > box.width(), [str(len(listed))])
        pixels, rotate, lines = label
        spacing = picture.pixels(1.4 * pixels)
        centre = box.center()
        for index, line in enumerate(lines):
            offset = ((len(lines) - 1) / 2 - index) * spacing
            if rotate:
                picture.text(line, centre.x - offset, centre.y, pixels=pixels, rotate=True, align="centre", middle=True)
            else:
                picture.text(line, centre.x, centre.y + offset, pixels=pixels, align="centre", middle=True)
    return listed


def panel_title(picture, die, shift, title):
    picture.text(title, die.left + shift.x, die.top + shift.y + picture.pixels(8), "panel")


def block_outlines(picture, blocks, die, shift, layer):
    for name, master, orient, box in blocks:
        picture.box(layer, box.moved(shift))
    picture.box("outline", die.moved(shift))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("output")
    parser.add_argument("--title")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    data = read_data(arguments.data)
    die = data["die"]
    blocks = data["blocks"]
    density, mean_density = density_grid(data)
    congestion, over, overflow = congestion_grid(data)
    layers = sorted(data["layers"])

    # PANEL ARRANGEMENT
    # A die much wider than tall gets its panels stacked.
    side_by_side = die.width() / die.height() < 1.6
    gap = 0.08 * (die.width() if side_by_side else die.height())
    content_width = 3 * die.width() + 2 * gap if side_by_side else die.width()
    margin = 0.02 * content_width
    picture = Picture(arguments.width / (content_width + 2 * margin))
    # Layers are drawn in this order, each over the ones before.
    picture.layer("rows", 0xececec, 0xececec)
    for index, colour in enumerate(STEPS):
        picture.layer(f"step{index}", colour, colour)
    picture.layer("covered", 0x404040, 0xbdbdbd)
    picture.layer("overflow", OVERFLOW, OVERFLOW)
    picture.layer("macro", 0x404040, 0xd8d8d8)
    picture.layer("outline", 0x303030, 0xffffff, 1)
    picture.layer("mark", 0x404040, 0x404040)
    picture.layer("ink", 0x000000, 0x000000)
    # A text layer of zero line width still draws its texts, but not the
    # dot that marks each text origin.
    picture.layer("text", 0x000000, 0x000000, width=0)
    above = picture.pixels(30)
    if side_by_side:
        shifts = [db.DVector(index * (die.width() + gap) - die.left, -die.bottom) for index in range(3)]
    else:
        pitch = die.height() + above + picture.pixels(90)
        shifts = [db.DVector(-die.left, (2 - index) * pitch - die.bottom) for index in range(3)]
    legend_width = min(0.6 * die.width(), picture.pixels(320))

    size = data["bin"]
    origin_x, origin_y = data["bin_origin"]

    def bin_box(ix, iy):
        return db.DBox(origin_x + ix * size, origin_y + iy * size,
                       origin_x + (ix + 1) * size, origin_y + (iy + 1) * size) & die

    # BLOCKS
    shift = shifts[0]
    for (iy, ix), value in numpy.ndenumerate(density):
        if not numpy.isnan(value):
            picture.box("rows", bin_box(ix, iy).moved(shift))
    picture.box("outline", die.moved(shift))
    for name, master, orient, box in blocks:
        placed = box.moved(shift)
        picture.box("macro", placed)
        mark = min(0.15 * min(placed.width(), placed.height()), picture.pixels(14))
        picture.polygon("mark", orientation_mark(placed, orient, mark))
    listed = macro_labels(picture, blocks, shift)
    panel_title(picture, die, shift, f"Blocks ({len(blocks)})")
    bottom = die.bottom + shift.y
    scale_bar(picture, die, die.left + shift.x, bottom - picture.pixels(26))
    picture.text("shaded: rows, triangle: master origin", die.left + shift.x,
                 bottom - picture.pixels(48), "note")

    # PLACEMENT DENSITY
    shift = shifts[1]
    for (iy, ix), value in numpy.ndenumerate(density):
        if not numpy.isnan(value):
            picture.box(step_of(value), bin_box(ix, iy).moved(shift))
    block_outlines(picture, blocks, die, shift, "outline")
    panel_title(picture, die, shift, f"Placement density (mean {100 * mean_density:.1f}%)")
    bottom = die.bottom + shift.y
    picture.text(f"cell area over row area, {size:g} um bins", die.left + shift.x,
                 bottom - picture.pixels(26), "note")
    colour_legend(picture, die.left + shift.x, bottom - picture.pixels(50), legend_width)

    # ROUTING CONGESTION
    # A GCell with any layer over capacity is drawn as over, even where the
    # other layers of that direction leave room. Blocks are drawn over the
    # map, because the router counts the tracks that they take as used, and
    # tiles over capacity stay on top of them.
    shift = shifts[2]
    grid_x = data["gcell_x"]
    grid_y = data["gcell_y"]
    gcell = numpy.median(numpy.diff(grid_x))
    factor = max(1, math.ceil(picture.pixels(3) / gcell))
    tiles = coarsen(congestion, factor)
    tiles_over = coarsen(over.astype(float), factor) > 0

    def tile_box(ix, iy):
        return db.DBox(grid_x[min(ix * factor, len(grid_x) - 1)], grid_y[min(iy * factor, len(grid_y) - 1)],
                       grid_x[min((ix + 1) * factor, len(grid_x) - 1)],
                       grid_y[min((iy + 1) * factor, len(grid_y) - 1)])

    for (iy, ix), value in numpy.ndenumerate(tiles):
        picture.box("overflow" if tiles_over[iy, ix] else step_of(value), tile_box(ix, iy).moved(shift))
    block_outlines(picture, blocks, die, shift, "covered")
    panel_title(picture, die, shift, f"Global route usage over capacity ({layers[0]}-{layers[-1]})")
    bottom = die.bottom + shift.y
    note = f"worse direction per {gcell:.2f} um GCell"
    if factor > 1:
        note += f", worst of {factor} x {factor} shown"
    picture.text(note, die.left + shift.x, bottom - picture.pixels(26), "note")
    colour_legend(picture, die.left + shift.x, bottom - picture.pixels(50), legend_width,
                  f"over: {overflow} GCell layers")

    # FRAME
    content = db.DBox()
    for shift in shifts:
        content += die.moved(shift)

    # Blocks too small for their labels are listed in columns under the
    # panels.
    if listed:
        entries = [f"{number}: {name} ({master}, {orient})" for number, name, master, orient in listed]
        column_width = max(picture.text_length(entry, TEXT_PIXELS["note"]) for entry in entries) + picture.pixels(20)
        columns = max(1, int(content.width() // column_width))
        depth = math.ceil(len(entries) / columns)
        top = content.bottom - picture.pixels(90)
        for index, entry in enumerate(entries):
            picture.text(entry, content.left + (index // depth) * column_width,
                         top - (index % depth) * picture.pixels(18), "note")

    title = arguments.title or data["design"]
    picture.text(title, content.left, content.top + above + picture.pixels(4), "title")
    frame = (content + picture.extent).enlarged(margin, margin)
    height = picture.save(arguments.output, arguments.width, frame)
    add_comment(arguments.output, f"Generated by flow/scripts/level_images.py (make images): {title}")
    centres_x = (grid_x[:-1] + grid_x[1:]) / 2
    centres_y = (grid_y[:-1] + grid_y[1:]) / 2
    open_area = numpy.ones(congestion.shape, dtype=bool)
    for name, master, orient, box in blocks:
        inside_x = (centres_x > box.left) & (centres_x < box.right)
        inside_y = (centres_y > box.bottom) & (centres_y < box.top)
        open_area &= ~numpy.outer(inside_y, inside_x)
    print(f"{arguments.output}: {arguments.width} x {height} px, mean density {100 * mean_density:.1f}%, "
          f"worst GCell outside the blocks {100 * congestion[open_area].max():.0f}%, "
          f"{overflow} GCell layers over capacity")


if __name__ == "__main__":
    main()
