# Layout picture of a routed level, drawn from its DEF and the LEF sizes of its cells

import re
import sys

import numpy

try:
    import pya
except ImportError:
    import klayout.db as pya
    import klayout.lay

    pya.LayoutView = klayout.lay.LayoutView
    pya.LayerProperties = klayout.lay.LayerProperties


# KLayout takes the code of SystemExit but drops its message, so the message is printed first.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    if name in globals():
        return globals()[name]
    for argument in sys.argv[1:]:
        key, _, value = argument.partition("=")
        if key == name:
            return value
    if default is None:
        fail(f"{name} is not given")
    return default


def colour(text):
    return int(text.lstrip("#"), 16)


def_file = setting("def_file")
lefs = setting("lefs").split()
out = setting("out")
width = int(setting("width", "800"))
blocks = re.compile(setting("blocks", "lfs_lane"))
macros = re.compile(setting("macros", "fakeram.*"))
physical = re.compile(setting("physical", "(FILLER|DECAP|TAPCELL).*"))
label_macros = setting("label_macros", "0") == "1"
strap_groups = [group.split() for group in setting("straps", "M8 M9,M7").split(",")]
opacity = float(setting("strap_opacity", "0.8"))
strap_fill = float(setting("strap_fill", "0.3"))
inset_text = setting("inset", "")
inset_width = int(setting("inset_width", "200"))

# Class colours
block_fill = "#cddff0"
block_frame = "#3c6e9e"
macro_fill = "#f08c28"
macro_frame = "#9a4d00"
cell_fill = "#2e9a3c"
strap_colours = ["#8c2db4", "#d21e1e", "#1e78d2"]
text_colour = "#000000"

# Cell sizes
sizes = {}
for lef in lefs:
    with open(lef) as stream:
        macro = None
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# DEF statements
# A statement ends at a lone semicolon and may run over many lines.
def statements(stream, end):
    words = []
    for line in stream:
        if line.startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


units = 1000.0
design = None
die = None
components = []
unplaced = 0
straps = [[] for _ in strap_groups]
strap_layers = {layer: index for index, group in enumerate(strap_groups) for layer in group}

with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "COMPONENTS":
            for statement in statements(stream, "END COMPONENTS"):
                name, master = statement[1], statement[2]
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y = float(statement[index + 2]), float(statement[index + 3])
                        orientation = statement[index + 5]
                        components.append((name.replace("\\", ""), master, x / units, y / units, orientation))
                        break
                else:
                    unplaced += 1
        elif words[0] == "SPECIALNETS":
            for statement in statements(stream, "END SPECIALNETS"):
                index = 0
                while index < len(statement):
                    word = statement[index]
                    if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(statement):
                        layer, wire_width = statement[index + 1], float(statement[index + 2]) / units
                        index += 3
                        shape = None
                        points = []
                        while index < len(statement) and statement[index] not in ("NEW", ";"):
                            if statement[index] == "SHAPE":
                                shape = statement[index + 1]
                            if statement[index] == "(":
                                x = statement[index + 1]
                                y = statement[index + 2]
                                last = points[-1] if points else (None, None)
                                points.append((last[0] if x == "*" else float(x) / units,
                                               last[1] if y == "*" else float(y) / units))
                                index = statement.index(")", index)
                            index += 1
                        if shape == "STRIPE" and layer in strap_layers and wire_width > 0:
                            for start, end in zip(points, points[1:]):
                                straps[strap_layers[layer]].append((start, end, wire_width))
                    else:
                        index += 1

if design is None or die is None:
    fail(f"no DESIGN or DIEAREA in {def_file}")
if unplaced:
    fail(f"{unplaced} components are not placed in {def_file}")
empty = ["/".join(layers) for group, layers in zip(straps, strap_groups) if not group]
if empty:
    fail(f"no straps on {', '.join(empty)} in {def_file}")
window = tuple(float(word) for word in inset_text.split()) if inset_text else None
if window and not (die[0] <= window[0] < window[2] <= die[2] and die[1] <= window[1] < window[3] <= die[3]):
    fail(f"inset {inset_text} does not lie inside the die")
unknown = sorted({master for _, master, *_ in components if master not in sizes})
if unknown:
    fail(f"no LEF size for {len(unknown)} cells, such as {', '.join(unknown[:5])}")

# Instance outlines
def outline(master, x, y, orientation):
    w, h = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


block_boxes = []
macro_boxes = []
cell_boxes = []
for name, master, x, y, orientation in components:
    box = outline(master, x, y, orientation)
    if blocks.fullmatch(master):
        block_boxes.append((name, box))
    elif macros.fullmatch(master):
        macro_boxes.append((name, box))
    elif not physical.fullmatch(master):
        cell_boxes.append(box)

print(f"{design}: {len(block_boxes)} blocks, {len(macro_boxes)} macros, {len(cell_boxes)} cells, "
      + ", ".join(f"{len(group)} straps on {'/'.join(layers)}" for group, layers in zip(straps, strap_groups)))

# Sizes in the picture
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = width / (die_width * 1.04)
margin = die_width * 0.02
text_size = 13 / scale

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return layers[name]


def add_box(name, box):
    top.shapes(layer(name)).insert(pya.DBox(*box))


def add_text(text, x, y, size, halign=pya.HAlign.HAlignCenter):
    item = pya.DText(text, pya.DTrans(x, y))
    item.size = size
    item.halign = halign
    item.valign = pya.VAlign.VAlignCenter
    top.shapes(layer("text")).insert(item)


add_box("die", die)
if window:
    add_box("window", window)
for name, box in block_boxes:
    add_box("block", box)
for name, box in macro_boxes:
    add_box("macro", box)
for box in cell_boxes:
    add_box("cell", box)

# Labels
# Each label gets a white plate, and straps are left out over it.
plates = []


def add_label(text, x, y, size):
    half_width = 0.34 * size * len(text) + 0.3 * size
    half_height = 0.75 * size
    plate = (x - half_width, y - half_height, x + half_width, y + half_height)
    add_box("plate", plate)
    add_text(text, x, y, size)
    plates.append(plate)


for name, box in block_boxes:
    add_label(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 1.2 * text_size)

if label_macros:
    for name, box in macro_boxes:
        size = min(0.8 * text_size, (box[2] - box[0]) / (0.68 * len(name.split(".")[0]) + 0.8))
        add_label(name.split(".")[0], (box[0] + box[2]) / 2, box[3] - 1.5 * size, size)

# Legend
sram_sizes = {re.search(r"(\d+)x(\d+)", master) for _, master, *_ in components if macros.fullmatch(master)}
sram_sizes = sorted({size.group() for size in sram_sizes if size},
                    key=lambda size: [-int(number) for number in size.split("x")])
legend = [("macro", " ".join(["SRAM"] + sram_sizes)), ("cell", "standard cells")]
if block_boxes:
    legend.insert(0, ("block", "partition"))
for index, group in enumerate(strap_groups):
    legend.append((f"strap{index}", f"{'/'.join(group)} straps" + (", in the inset" if window else "")))

x = die[0]
row = die[1] - margin - 1.1 * text_size
for name, label in legend:
    add_box(name, (x, row - 0.4 * text_size, x + 1.2 * text_size, row + 0.4 * text_size))
    add_text(label, x + 1.7 * text_size, row, text_size, pya.HAlign.HAlignLeft)
    if window:
        row -= 1.7 * text_size
    else:
        x += (2.6 + 0.62 * len(label)) * text_size

# Scale bar and caption
bar = 10 ** int(numpy.floor(numpy.log10(die_width / 4)))
if 5 * bar <= die_width / 4:
    bar *= 5
elif 2 * bar <= die_width / 4:
    bar *= 2
row -= 1.6 * text_size if not window else 0.5 * text_size
add_box("bar", (die[0], row - 0.15 * text_size, die[0] + bar, row + 0.15 * text_size))
add_text(f"{bar:g} um", die[0] + bar + 0.6 * text_size, row, text_size, pya.HAlign.HAlignLeft)
caption = f"{design}, die {die_width:.1f} x {die_height:.1f} um"
if window:
    magnification = inset_width / ((window[2] - window[0]) * scale)
    row -= 1.7 * text_size
    add_text(caption, die[0], row, text_size, pya.HAlign.HAlignLeft)
    row -= 1.7 * text_size
    add_text(f"inset: the framed {window[2] - window[0]:g} x {window[3] - window[1]:g} um window, "
             f"{magnification:.0f}x", die[0], row, text_size, pya.HAlign.HAlignLeft)
else:
    add_text(caption, die[2], row, text_size, pya.HAlign.HAlignRight)

# Frame of the picture
# The legend and caption sit in a band under the die, beside the inset if there is one.
if window:
    inset_height = int(round(inset_width * (window[3] - window[1]) / (window[2] - window[0])))
    band = max(inset_height / scale + margin, die[1] - row + 1.5 * text_size)
else:
    band = 3.6 * text_size
view = (die[0] - margin, die[1] - margin - band, die[2] + margin, die[3] + margin)
height = int(round((view[3] - view[1]) * scale))

# Drawing
layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("apply-text-trans", "true")
layout_view.set_config("text-font", "0")
layout_view.set_config("text-color", text_colour)
layout_view.set_config("text-lazy-rendering", "false")
layout_view.show_layout(layout, False)
layout_view.max_hier()
layout_view.clear_layers()


def show(name, fill, frame=None, pattern=0, line_width=1):
    properties = pya.LayerProperties()
    properties.source = f"{layout.get_info(layer(name)).layer}/0@1"
    properties.fill_color = colour(fill)
    properties.frame_color = colour(frame or fill)
    properties.dither_pattern = pattern
    properties.width = line_width
    layout_view.insert_layer(layout_view.end_layers(), properties)


# Layers are drawn in list order, so the last one is on top.
show("die", "#ffffff", "#404040", pattern=1)
show("block", block_fill, block_frame, line_width=2)
show("macro", macro_fill, macro_frame, line_width=2)
show("cell", cell_fill)
show("plate", "#ffffff")
for index, _ in enumerate(strap_groups):
    show(f"strap{index}", strap_colours[index])
show("window", "#000000", "#000000", pattern=1, line_width=2)
show("bar", text_colour)
show("text", text_colour, pattern=1)


def render(box, columns, rows):
    pixels = layout_view.get_pixels_with_options(columns, rows, 0, 2, 0, pya.DBox(*box))
    image = numpy.array([[pixels.pixel(column, row) for column in range(columns)] for row in range(rows)],
                        dtype=numpy.uint32)
    return pixels, numpy.stack([(image >> 16) & 255, (image >> 8) & 255, image & 255], axis=-1).astype(float)


# Straps
# A strap narrower than a pixel is widened to one, so that every strap shows. A strap of four
# pixels or more is drawn as its outline over a light fill, so that the cells under it still show.
def coverage(low, high, count):
    if high - low < 1:
        low, high = (low + high - 1) / 2, (low + high + 1) / 2
    edges = numpy.arange(count + 1)
    return numpy.clip(numpy.minimum(edges[1:], high) - numpy.maximum(edges[:-1], low), 0, 1)


def strap_profile(low, high, count):
    body = coverage(low, high, count)
    if high - low < 4:
        return body
    inner = coverage(low + 1, high - 1, count)
    return (body - inner) + strap_fill * inner


def draw_straps(rgb, box):
    rows, columns = rgb.shape[:2]
    x_scale = columns / (box[2] - box[0])
    y_scale = rows / (box[3] - box[1])

    def to_x(low, high, profile=coverage):
        return profile((low - box[0]) * x_scale, (high - box[0]) * x_scale, columns)

    def to_y(low, high, profile=coverage):
        return profile((box[3] - high) * y_scale, (box[3] - low) * y_scale, rows)

    for index, group in enumerate(straps):
        alpha = numpy.zeros((rows, columns))
        for (x0, y0), (x1, y1), strap_width in group:
            if x0 == x1:
                shape = numpy.outer(to_y(min(y0, y1), max(y0, y1)),
                                    to_x(x0 - strap_width / 2, x0 + strap_width / 2, strap_profile))
            else:
                shape = numpy.outer(to_y(y0 - strap_width / 2, y0 + strap_width / 2, strap_profile),
                                    to_x(min(x0, x1), max(x0, x1)))
            alpha = numpy.maximum(alpha, shape)
        for plate in plates:
            alpha *= 1 - numpy.outer(to_y(plate[1], plate[3]), to_x(plate[0], plate[2]))
        value = colour(strap_colours[index])
        strap_rgb = numpy.array([(value >> 16) & 255, (value >> 8) & 255, value & 255], dtype=float)
        alpha = (alpha * opacity)[..., None]
        rgb = rgb * (1 - alpha) + strap_rgb * alpha
    return rgb


pixels, original = render(view, width, height)

# A mesh with a strap every four pixels hides all else, so with an inset straps are drawn only there.
if window:
    rgb = original.copy()
    _, inset = render(window, inset_width, inset_height)
    inset = draw_straps(inset, window)
    left = width - int(round(margin * scale)) - inset_width
    upper = int(round((view[3] - die[1] + margin) * scale))
    rgb[upper - 2:upper + inset_height + 2, left - 2:left + inset_width + 2] = 0
    rgb[upper:upper + inset_height, left:left + inset_width] = inset
else:
    rgb = draw_straps(original, view)

# Output
changed = numpy.argwhere(numpy.any(numpy.rint(rgb) != original, axis=-1))
rgb = numpy.clip(numpy.rint(rgb), 0, 255).astype(int)
for row, column in changed:
    red, green, blue = (int(value) for value in rgb[row, column])
    pixels.set_pixel(int(column), int(row), 0xff000000 | (red << 16) | (green << 8) | blue)
pixels.write_png(out)
print(f"wrote {out}: {width} x {height} px")
