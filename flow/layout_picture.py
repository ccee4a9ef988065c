import pya

# Variables listing and picture come from klayout -rd.
picture_width = 640
margin = 2.0
label_size = 2.6
legend_size = 3.0
ink = 0x202020
paper = 0xffffff
macro_colour = 0xb4bac4

# LISTING
outline = None
cuts = []
groups = {}
macros = []
cells = {}
with open(listing) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        try:
            if fields[0] == "outline":
                values = [float(value) for value in fields[1:]]
                outline = pya.DPolygon([pya.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])])
            elif fields[0] == "cut":
                cuts.append(pya.DBox(*[float(value) for value in fields[1:5]]))
            elif fields[0] == "group":
                groups[fields[1]] = (int(fields[2].lstrip("#"), 16), " ".join(fields[3:]))
            elif fields[0] == "macro":
                macros.append((pya.DBox(*[float(value) for value in fields[1:5]]), " ".join(fields[5:]).split("|")))
            elif fields[0] == "cell":
                cells.setdefault(fields[1], []).append(pya.DBox(*[float(value) for value in fields[2:6]]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise RuntimeError(f"{listing}:{number} is not parsed: {line.strip()}")
if outline is None or not macros or not cells:
    raise RuntimeError(f"{listing} lacks the outline, the macros or the cells")
unknown = set(cells) - set(groups)
if unknown:
    raise RuntimeError(f"{listing} has cells of groups without a colour: {', '.join(sorted(unknown))}")

# LAYERS
# The viewer draws later layers over earlier ones. It also puts a dot of the frame colour on every
# text origin, so a text layer takes the colour of what lies under its texts as its frame colour
# and the texts are drawn in the common text colour.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = []


def layer(fill, frame):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame))
    return top.shapes(index)


def write(shapes, text, x, y, size, rotation=pya.DTrans.R0, centred=False):
    label = pya.DText(text, pya.DTrans(rotation, pya.DVector(x, y)))
    label.size = size
    if centred:
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
    shapes.insert(label)


# OUTLINE
# Whatever the bounding box holds outside the die and its corner blockages is the notch.
die = pya.Region(outline.to_itype(layout.dbu))
for box in cuts:
    die -= pya.Region(box.to_itype(layout.dbu))
bounds = die.bbox().to_dtype(layout.dbu)
layer(0xf4f4f4, 0x404040).insert(die)
pieces = [polygon.bbox().to_dtype(layout.dbu) for polygon in (pya.Region(die.bbox()) - die).each()]
notch = max(pieces, key=lambda box: box.area(), default=None)

# CELLS
# Spare cells are drawn last and grown by a micron, so that their small clusters show at this scale.
group_shapes = {}
for key, boxes in sorted(cells.items(), key=lambda item: item[0] == "spare"):
    group_shapes[key] = layer(groups[key][0], groups[key][0])
    for box in boxes:
        group_shapes[key].insert(box.enlarged(1.0, 1.0) if key == "spare" else box)

# MACROS
macro_shapes = layer(macro_colour, 0x606060)
label_shapes = layer(macro_colour, macro_colour)
for box, lines in macros:
    macro_shapes.insert(box)
    for line_number, text in enumerate(lines):
        offset = (line_number - (len(lines) - 1) / 2) * label_size * 1.3
        if box.height() > box.width():
            write(label_shapes, text, box.center().x + offset, box.center().y, label_size, pya.DTrans.R90, True)
        else:
            write(label_shapes, text, box.center().x, box.center().y - offset, label_size, centred=True)

# LEGEND
# The legend stands in the notch, shrunk to fit if need be, or east of the die when the notch is too small.
entries = [key for key in groups if key in cells]
rows = (len(entries) + 1) // 2
columns_width = 2 * (1.5 + 0.9 * max(len(groups[key][1]) for key in entries))
rows_height = 1.6 * (rows + 1.5)
fit = 0
if notch:
    fit = min(legend_size, (notch.width() - 2) / (columns_width + 1), (notch.height() - 2) / (rows_height + 1))
if fit >= 2:
    legend_size = fit
    left, upper = notch.left + legend_size, notch.top - 2.5 * 1.6 * legend_size
else:
    left, upper = bounds.right + 2 * margin, bounds.top - 1.6 * legend_size
line_height = 1.6 * legend_size
column_width = columns_width / 2 * legend_size
legend_shapes = layer(paper, paper)
if notch:
    write(legend_shapes, "notch for TAGE", notch.left + legend_size, notch.top - 2 * legend_size, legend_size)
for position, key in enumerate(entries):
    column, row = divmod(position, rows)
    x = left + column * column_width
    y = upper - row * line_height
    group_shapes[key].insert(pya.DBox(x, y, x + legend_size, y + legend_size))
    write(legend_shapes, groups[key][1], x + 1.3 * legend_size, y, legend_size)
legend = pya.DBox(left, upper - rows * line_height, left + 2 * column_width, upper + line_height)

# DRAWING
# Font 2 is the plain stroke font, which scales with the text size. Each pixel is drawn from four samples
# so that the texts stay legible at this width.
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", f"#{paper:06x}")
view.set_config("text-color", f"#{ink:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
for index, fill, frame in layers:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = (bounds + legend).enlarged(margin, margin)
picture_height = round(picture_width * area.height() / area.width())
view.save_image_with_options(picture, picture_width, picture_height, 0, 2, 0, area, False)
