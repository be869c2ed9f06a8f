import re
import struct
import sys
import zlib
from itertools import accumulate
import klayout.db as db
import klayout.lay as lay

layout_path, image_path = sys.argv[1], sys.argv[2]

width, height = 900, 600
scale = 0.27
die_left, die_bottom = 100, 118
steps = 16
background = (255, 255, 255)

units = [
    ("ptr", "u_sdh.u_ptr, pointer interpreter", (238, 132, 30)),
    ("extract", "u_sdh.u_extract*, payload extractors", (230, 200, 0)),
    ("wrctl", "u_sdh.u_wrctl, write queues", (150, 85, 25)),
    ("sdh", "u_sdh, map and snapshot registers", (170, 170, 60)),
    ("store", "u_store, capture and transport", (214, 39, 40)),
    ("rdctl", "u_core.u_rdctl, read control", (30, 90, 210)),
    ("gmp", "u_core.u_gmp, GMP distributor", (20, 170, 190)),
    ("cm", "u_core.u_cm, Cm engine", (130, 60, 190)),
    ("apb", "u_apb, u_map_core, reset synchronizers", (40, 160, 50)),
    ("passthru", "u_passthru, egress stages", (230, 100, 200)),
    ("clock", "clock tree buffers", (40, 40, 40)),
    ("buffer", "repair and port buffers", (140, 140, 140)),
    ("other", "logic not traced to a unit", (195, 195, 195)),
]

prefixes = [
    ("u_sdh.u_ptr.", "ptr"), ("u_sdh.u_extract", "extract"), ("u_sdh.u_wrctl.", "wrctl"),
    ("u_sdh.", "sdh"), ("u_store.", "store"), ("u_core.u_rdctl.", "rdctl"),
    ("u_core.u_gmp.", "gmp"), ("u_core.u_cm.", "cm"), ("u_apb.", "apb"), ("u_map_core.", "apb"),
    ("u_passthru.", "passthru"),
]
clock_name = re.compile(r"(core_clk|sdh_clk|pclk)_.*_buf$|gated\d+_.*_buf$|clkbuf_")
buffer_name = re.compile(
    r"(place|hold|wire|fanout|load_slew|rebuffer|input|output|scan_in_buffer|scan_out_buffer)\d+$")
reset_sync = re.compile(r"u_(core|sdh|prst|core_sdh)_(rst|reset)_sync\.")


def unit_of(name):
    if clock_name.match(name):
        return "clock"
    for prefix, key in prefixes:
        if name.startswith(prefix):
            return key
    if reset_sync.match(name):
        return "apb"
    if buffer_name.match(name):
        return "buffer"
    return None


# layout dump
macros, cells, nets, pins = [], {}, [], {}
for line in open(layout_path):
    field = line.split()
    if field[0] == "die":
        die = [float(value) for value in field[1:]]
    elif field[0] == "macro":
        macros.append((field[2], field[3], [float(value) for value in field[4:]]))
    elif field[0] == "cell":
        cells[int(field[1])] = (field[2], [float(value) for value in field[4:]])
    elif field[0] == "net":
        nets.append([int(value) for value in field[1:]])
    elif field[0] == "pin":
        pins.setdefault(re.sub(r"\[.*", "", field[1]), []).append([float(value) for value in field[2:]])

# unit of each cell
# Synthesis flattened the design, so most gates carry no hierarchy in their names. Each is
# given the unit most of its neighbours on small nets belong to, spreading out from the
# named registers; clock buffers and large nets (resets, scan enable) take no part.
named = {index: unit_of(name) for index, (name, _) in cells.items()}
spread = {index: key for index, key in named.items() if key not in (None, "buffer", "clock")}
neighbours = {}
for members in nets:
    if len(members) > 12:
        continue
    members = [index for index in members if index in named and named[index] != "clock"]
    weight = 1.0 / max(1, len(members) - 1)
    for index in members:
        neighbours.setdefault(index, []).extend((other, weight) for other in members if other != index)

frontier = set(spread)
while frontier:
    votes = {}
    for index in frontier:
        for other, weight in neighbours.get(index, ()):
            if other not in spread:
                tally = votes.setdefault(other, {})
                tally[spread[index]] = tally.get(spread[index], 0.0) + weight
    for index, tally in votes.items():
        spread[index] = max(sorted(tally), key=tally.get)
    frontier = set(votes)

group = {}
for index in cells:
    group[index] = named[index] or spread.get(index, "other")
for key, _, _ in units:
    print(f"{key:10s} {sum(1 for value in group.values() if value == key):6d} cells")
untraced = sum(1 for value in group.values() if value == "other")
if untraced > 0.05 * len(cells):
    sys.exit(f"{untraced} of {len(cells)} cells not traced to a unit")


# picture coordinates, pixels with y up
def px(x):
    return die_left + x * scale


def py(y):
    return die_bottom + y * scale


def to_box(x0, y0, x1, y1):
    return db.Box(round(x0 * steps), round(y0 * steps), round(x1 * steps), round(y1 * steps))


def die_box(x0, y0, x1, y1):
    return to_box(px(x0), py(y0), px(x1), py(y1))


canvas = [list(background) for _ in range(width * height)]


def coverage(region):
    bbox = region.bbox()
    if bbox.empty():
        return 0, 0, []
    x0, y0 = max(0, bbox.left // steps), max(0, bbox.bottom // steps)
    x1, y1 = min(width, -(-bbox.right // steps)), min(height, -(-bbox.top // steps))
    rows = region.rasterize(db.Point(x0 * steps, y0 * steps), db.Vector(steps, steps),
                            db.Vector(steps, steps), x1 - x0, y1 - y0)
    return x0, y0, [[value / steps ** 2 for value in row] for row in rows]


def paint(region, color):
    x0, y0, rows = coverage(region)
    for row_index, row in enumerate(rows):
        base = (y0 + row_index) * width + x0
        for column, value in enumerate(row):
            if value > 0:
                pixel = canvas[base + column]
                for channel in range(3):
                    pixel[channel] += (color[channel] - pixel[channel]) * value


labels = []


def text(string, x, y, size=9, align="left"):
    labels.append((string, x, y, size, align))


def arrow(x0, y0, x1, y1, shaft=1.5, head=5.0):
    length = ((x1 - x0) ** 2 + (y1 - y0) ** 2) ** 0.5
    ux, uy = (x1 - x0) / length, (y1 - y0) / length
    nx, ny = -uy, ux
    bx, by = x1 - ux * head * 1.6, y1 - uy * head * 1.6
    points = [
        (x0 + nx * shaft, y0 + ny * shaft), (bx + nx * shaft, by + ny * shaft),
        (bx + nx * head, by + ny * head), (x1, y1), (bx - nx * head, by - ny * head),
        (bx - nx * shaft, by - ny * shaft), (x0 - nx * shaft, y0 - ny * shaft),
    ]
    return db.Region(db.Polygon([db.Point(round(x * steps), round(y * steps)) for x, y in points]))


def frame(box, thickness=1.0):
    outer = db.Region(box)
    return outer - outer.sized(-round(thickness * steps))


# standard cells
# Each pixel takes the colour of the unit with the most cell area in the 7 x 7 pixels
# around it, shaded by the density of all cells there, which keeps the picture small.
left, bottom = int(px(die[0])), int(py(die[1]))
die_columns, die_rows = int(px(die[2])) + 1 - left, int(py(die[3])) + 1 - bottom
reach = 3


def blur(lines):
    blurred = []
    for line in lines:
        running = [0.0] + list(accumulate(line))
        size = len(line)
        blurred.append([running[min(size, index + reach + 1)] - running[max(0, index - reach)]
                        for index in range(size)])
    return blurred


planes = []
for key, _, color in units:
    region = db.Region()
    for index, (_, box) in cells.items():
        if group[index] == key:
            region.insert(die_box(*box))
    grid = region.rasterize(db.Point(left * steps, bottom * steps), db.Vector(steps, steps),
                            db.Vector(steps, steps), die_columns, die_rows)
    grid = list(zip(*blur(list(zip(*blur(grid))))))
    planes.append((color, grid))

window = (2 * reach + 1) ** 2 * steps ** 2
for row in range(die_rows):
    for column in range(die_columns):
        values = [grid[row][column] for _, grid in planes]
        total = sum(values)
        if total > 0:
            color = planes[values.index(max(values))][0]
            strength = min(4, round(6 * total / window)) / 4
            pixel = canvas[(bottom + row) * width + left + column]
            for channel in range(3):
                pixel[channel] += (color[channel] - pixel[channel]) * strength

# macros, pin edge dark
for name, orient, box in macros:
    bank, word = re.search(r"u_bank(\d+)_word(\d+)", name).groups()
    paint(db.Region(die_box(*box)), (228, 228, 228))
    paint(frame(die_box(*box)), (90, 90, 90))
    edge = box[3] if orient == "MX" else box[1]
    paint(db.Region(die_box(box[0], edge - 4, box[2], edge + 4)), (60, 60, 60))
    middle_x, middle_y = px((box[0] + box[2]) / 2), py((box[1] + box[3]) / 2)
    text(f"B{bank} W{word}", middle_x, middle_y, 11, "center")

paint(frame(die_box(*die)), (60, 60, 60))

# pin groups, arrows in the direction of the data
ink = (30, 30, 30)


def span(names, axis):
    values = [box[axis] for name in names for box in pins[name]]
    return min(values), max(values)


def west(names, label, inbound):
    low, high = span(names, 1)
    edge, y = px(die[0]), py((low + high) / 2)
    paint(db.Region(to_box(edge - 3, py(low), edge, py(high))), ink)
    start, end = (edge - 60, edge - 6) if inbound else (edge - 6, edge - 60)
    paint(arrow(start, y, end, y), ink)
    text(label, edge - 6, y + 9, 10, "right")


def east(names, label, inbound):
    low, high = span(names, 1)
    edge, y = px(die[2]), py((low + high) / 2)
    paint(db.Region(to_box(edge, py(low), edge + 3, py(high))), ink)
    start, end = (edge + 60, edge + 6) if inbound else (edge + 6, edge + 60)
    paint(arrow(start, y, end, y), ink)
    text(label, edge + 6, y + 9, 10)


def north(names, label):
    low, high = span(names, 0)
    edge, x = py(die[3]), px((low + high) / 2)
    paint(db.Region(to_box(px(low) - 0.5, edge, px(high) + 0.5, edge + 3)), ink)
    paint(arrow(x, edge + 24, x, edge + 6), ink)
    text(label, x, edge + 32, 10, "center")


west(["stm0_data", "stm0_frame", "stm0_oh"], "SDH stm0_", True)
west(["stm1_data", "stm1_frame", "stm1_oh"], "SDH stm1_", True)
west(["egr_out"], "egr_out", False)
east(["odtu_req_start", "odtu_req_trib", "odtu_req_valid"], "ODTU requests", True)
east(["odtu_ready", "odtu_jc_data", "odtu_jc_trib", "odtu_jc_valid",
      "odtu_rsp_valid", "odtu_rsp_trib", "odtu_rsp_data"], "ODTU answers", False)
east(["egr_in"], "egr_in", True)
north(["sdh_clk", "sdh_rst_n"], "sdh_clk")
north(["test_mode", "scan_en", "scan_in", "scan_out"], "scan")
north(["pclk", "presetn"] + [name for name in pins if name.startswith("apb_")], "APB, pclk")
north(["core_clk", "core_rst_n"], "core_clk")

# legend, three columns under the block
for position, (key, label, color) in enumerate(units):
    column, row = divmod(position, 5)
    x, y = 20 + column * 300, 98 - row * 19
    paint(db.Region(to_box(x, y, x + 12, y + 12)), color)
    text(label, x + 18, y + 6, 10)

bar = 500 * scale
paint(db.Region(to_box(width - 20 - bar, 10, width - 20, 12)), ink)
text("500 um", width - 20 - bar / 2, 21, 10, "center")

# labels, drawn by KLayout and laid over as ink
# The view draws nothing in a cell whose bounding box is a single point, so a frame of
# the full picture is added on a layer that is not shown.
overlay = db.Layout()
overlay.dbu = 0.001
top = overlay.create_cell("labels")
label_layer = overlay.layer(1, 0)
top.shapes(overlay.layer(2, 0)).insert(db.DBox(0, 0, width, height))
alignment = {"left": db.Text.HAlignLeft, "center": db.Text.HAlignCenter, "right": db.Text.HAlignRight}
for string, x, y, size, align in labels:
    label = db.DText(string, db.DTrans(db.DVector(x, y)), size, 0)
    label.halign = alignment[align]
    label.valign = db.Text.VAlignCenter
    top.shapes(label_layer).insert(label)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(overlay, False)
view.clear_layers()
node = lay.LayerPropertiesNode()
node.source = "1/0"
node.frame_color = 0xffffff
view.insert_layer(view.end_layers(), node)
view.max_hier()
picture = view.get_pixels_with_options(width, height, 0, 2, 0.0, db.DBox(0, 0, width, height))
pixels = picture.to_bytes()[8:]
for row in range(height):
    for column in range(width):
        value = pixels[4 * ((height - 1 - row) * width + column) + 1]
        if value < 255:
            pixel = canvas[row * width + column]
            for channel in range(3):
                pixel[channel] += (ink[channel] - pixel[channel]) * (255 - value) / 255

# RGB PNG, top row first
raw = bytearray()
for row in range(height - 1, -1, -1):
    raw.append(0)
    for pixel in canvas[row * width:(row + 1) * width]:
        raw.extend(max(0, min(255, round(value))) for value in pixel)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    image.write(chunk(b"IEND", b""))
