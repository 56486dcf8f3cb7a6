import pya

# geometry dumped from the database
die = None
cells, macros, macro_pins, pins, highlights = [], [], [], [], []
for line in open(geometry):
    kind, *values = line.split()
    if kind == "die":
        die = pya.DBox(*map(float, values))
    elif kind == "cell":
        cells.append(pya.DBox(*map(float, values)))
    elif kind in ("partition", "memory"):
        macros.append((kind, *values[:3], pya.DBox(*map(float, values[3:7])), pya.DPoint(*map(float, values[7:9]))))
    elif kind == "macro_pin":
        macro_pins.append((values[0], pya.DBox(*map(float, values[1:]))))
    elif kind == "pin":
        pins.append((values[0], pya.DBox(*map(float, values[2:]))))
    elif kind == "highlight":
        highlights.append(pya.DBox(*map(float, values)))
    else:
        raise RuntimeError("unknown line in %s: %s" % (geometry, line.strip()))
if die is None or not macros:
    raise RuntimeError("no die or no macro in " + geometry)
partitions = [macro for macro in macros if macro[0] == "partition"]
colors = {"partition": ("#dbe5f4", "#1f3b73"), "memory": ("#f7d9a8", "#8a5a14")}
owner = {macro[1]: macro[0] for macro in macros}
frames = {macro[1]: macro[4] for macro in macros}
groups = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#17becf", "#8c564b", "#e377c2", "#7f7f7f", "#bcbd22"]

margin = 14
legend_height = 24
scale = (int(width) - 2 * margin) / die.width()
image = pya.QImage(int(width), int(die.height() * scale) + 2 * margin + legend_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

def pixels(box):
    return pya.QRectF(margin + (box.left - die.left) * scale, margin + (die.top - box.top) * scale,
                      box.width() * scale, box.height() * scale)

def rectangle(box, fill, outline=None, pen_width=1.0):
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(outline)), pen_width) if outline else pya.QPen(pya.Qt.NoPen))
    painter.setBrush(pya.QBrush(pya.QColor(fill)) if fill else pya.QBrush(pya.Qt.NoBrush))
    painter.drawRect(pixels(box))

def font(size, bold=False):
    result = pya.QFont("DejaVu Sans", -1)
    result.setPixelSize(size)
    result.setBold(bold)
    return result

def label(text, box, size, color="#000000", vertical=False, bold=False):
    painter.setFont(font(size, bold))
    painter.setPen(pya.QColor(color))
    area = pixels(box)
    painter.save()
    painter.translate(area.center())
    if vertical:
        painter.rotate(-90)
        area = pya.QRectF(-area.height / 2, -area.width / 2, area.height, area.width)
    else:
        area = pya.QRectF(-area.width / 2, -area.height / 2, area.width, area.height)
    painter.drawText(area, pya.Qt.AlignCenter.to_i(), text)
    painter.restore()

# a pin as a tick across the nearest edge of its frame, outward or inward
def tick(box, frame, length, color):
    distances = {"west": box.left - frame.left, "east": frame.right - box.right,
                 "south": box.bottom - frame.bottom, "north": frame.top - box.top}
    edge = min(distances, key=distances.get)
    x, y = box.center().x, box.center().y
    length /= scale
    line = {"west": pya.DBox(frame.left - length, y, frame.left, y), "east": pya.DBox(frame.right, y, frame.right + length, y),
            "south": pya.DBox(x, frame.bottom - length, x, frame.bottom), "north": pya.DBox(x, frame.top, x, frame.top + length)}[edge]
    rectangle(line.enlarged(0.6 / scale, 0.6 / scale), color)

rectangle(die, "#ffffff", "#000000", 2.0)

# spine and channel, the gaps between the partition columns and rows
if len(partitions) > 1:
    middle = die.center()
    west = [macro[4] for macro in partitions if macro[4].center().x < middle.x]
    east = [macro[4] for macro in partitions if macro[4].center().x >= middle.x]
    south = [macro[4] for macro in partitions if macro[4].center().y < middle.y]
    north = [macro[4] for macro in partitions if macro[4].center().y >= middle.y]
    if west and east:
        spine = pya.DBox(max(box.right for box in west), die.bottom, min(box.left for box in east), die.top)
        rectangle(spine, "#e8f2de")
        label("spine", pya.DBox(spine.left, die.bottom, spine.right, min(box.bottom for box in south)), 13, "#3d6b1f", True, True)
    if south and north:
        channel = pya.DBox(min(box.left for box in west), max(box.top for box in south),
                           max(box.right for box in east), min(box.bottom for box in north))
        rectangle(channel, "#e8f2de")
        label("channel", pya.DBox(channel.left, channel.bottom, max(box.right for box in west), channel.top), 12, "#3d6b1f", bold=True)

# standard cells as a light density map
step = 3.0 / scale
bins = {}
for box in cells:
    key = (int((box.center().x - die.left) / step), int((box.center().y - die.bottom) / step))
    bins[key] = bins.get(key, 0.0) + box.area()
for (column, row), area in bins.items():
    shade = 250 - int(40 * min(1.0, area / (0.6 * step * step)))
    rectangle(pya.DBox(die.left + column * step, die.bottom + row * step, die.left + (column + 1) * step,
                       die.bottom + (row + 1) * step), pya.QColor(shade, shade, shade))

# macros, the partitions with their origin corner marked
for kind, name, master, orientation, box, origin in macros:
    fill, outline = colors[kind]
    rectangle(box, fill, outline, 2.0 if kind == "partition" else 1.5)
    if kind == "partition":
        corner = 0.12 * min(box.width(), box.height())
        x = corner if origin.x <= box.center().x else -corner
        y = corner if origin.y <= box.center().y else -corner
        painter.setBrush(pya.QBrush(pya.QColor(outline)))
        painter.drawPolygon(pya.QPolygonF([pixels(pya.DBox(point, point)).center() for point in
                                           (origin, origin + pya.DVector(x, 0), origin + pya.DVector(0, y))]))
        label(name, box.moved(pya.DVector(0, 0.06 * box.height())), 20, outline, bold=True)
        label(master + " " + orientation, box.moved(pya.DVector(0, -0.06 * box.height())), 14, outline)
    else:
        short = name.replace(".u_ram", "").replace("/u_ram", "")
        tall = box.height() > box.width()
        size = int(min(13, 0.6 * (box.width() if tall else box.height()) * scale))
        text = "%s   %s %s" % (short, master, orientation)
        if pya.QFontMetrics(font(size)).width(text) > 0.9 * (box.height() if tall else box.width()) * scale:
            text = short
        label(text, box, size, "#5a3a0c", tall)
for name, box in macro_pins:
    tick(box, frames[name], -5, colors[owner[name]][1])

# marked cells in red, at least 4 pixels wide so that a single cell shows
for box in highlights:
    grow = max(0.0, 2.0 / scale - box.width() / 2), max(0.0, 2.0 / scale - box.height() / 2)
    rectangle(box.enlarged(*grow), "#e0001b", "#e0001b")

# pins as ticks outside the die, coloured by name group
def group(name):
    return name.split("_")[0].split("[")[0]

prefixes = sorted({group(name) for name, _ in pins})
for name, box in pins:
    tick(box, die, 9, groups[prefixes.index(group(name)) % len(groups)])

# legend
painter.setFont(font(12))
metrics = pya.QFontMetrics(font(12))
x = margin
y = image.height() - legend_height / 2 + 4
text = "%s, %.1f x %.1f um, marked corner = partition origin, pins:" % (title, die.width(), die.height())
if not partitions:
    text = "%s, %.1f x %.1f um, pins:" % (title, die.width(), die.height())
if highlights:
    text = text.replace(", pins:", ", red: %d ECO cells, pins:" % len(highlights))
painter.setPen(pya.QColor("#000000"))
painter.drawText(x, y, text)
x += metrics.width(text) + 8
for index, prefix in enumerate(prefixes):
    painter.fillRect(pya.QRectF(x, y - 10, 10, 10), pya.QColor(groups[index % len(groups)]))
    painter.drawText(x + 13, y, prefix)
    x += metrics.width(prefix) + 22

painter.end()
if not image.save(out, "PNG"):
    raise RuntimeError("cannot write " + out)
