# Clock-region picture, drawn from the outlines that region_picture.tcl writes
#
# Run as klayout -z -nc -rx -r region_picture.py -rd boxes_file=... -rd
# image_file=... (with QT_QPA_PLATFORM=offscreen). Batch mode (-b) has no
# font database, and Qt crashes on the first text.
import math
import os
import pya

region_colors = {
    "common": (0xCC, 0x79, 0xA7),
    "0": (0xE6, 0x9F, 0x00),
    "1": (0x00, 0x9E, 0x73),
    "2": (0x00, 0x72, 0xB2),
    "3": (0xD5, 0x5E, 0x00),
    "other": (0xF0, 0xE4, 0x42),
    "none": (0xB4, 0xB4, 0xB4),
}
region_names = {
    "common": "common", "0": "region 0", "1": "region 1", "2": "region 2", "3": "region 3",
    "other": "clk_fab, clk_stage", "none": "no clock",
}
macro_color = (0x5A, 0x64, 0x70)
halo_color = (0xC2, 0xC8, 0xD0)

# Outlines
shapes = {}
with open(boxes_file) as boxes:
    for line in boxes:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        label = fields[1] if len(fields) == 6 else ""
        shapes.setdefault(kind, []).append((label, [float(value) for value in fields[-4:]]))

if len(shapes.get("die", [])) != 1:
    raise RuntimeError("%s has no die outline" % boxes_file)
if not shapes.get("trunk"):
    raise RuntimeError("%s has no clk_core trunk" % boxes_file)
if sorted(label for label, box in shapes.get("gate", [])) != ["0", "1", "2", "3"]:
    raise RuntimeError("%s does not hold the four regional gates" % boxes_file)
if len(shapes.get("hub", [])) != 1:
    raise RuntimeError("%s has no hub" % boxes_file)
die = shapes["die"][0][1]

# Canvas
# The die takes the left 740 px, the legend and the hub close-up the rest.
width = 1000
margin = 14
scale = 730.0 / (die[2] - die[0])
plot_width = int(math.ceil((die[2] - die[0]) * scale))
plot_height = int(math.ceil((die[3] - die[1]) * scale))
height = plot_height + 2 * margin
side_x = margin + plot_width + 22


def to_pixel(x, y):
    return margin + (x - die[0]) * scale, margin + (die[3] - y) * scale


def pixel_rect(box, transform=to_pixel):
    x0, y0 = transform(box[0], box[3])
    x1, y1 = transform(box[2], box[1])
    return pya.QRectF(x0, y0, x1 - x0, y1 - y0)


def color(rgb, alpha=255):
    return pya.QColor(rgb[0], rgb[1], rgb[2], alpha)


def pen(rgb, line_width, style=None):
    result = pya.QPen(pya.QBrush(color(rgb)), line_width)
    if style is not None:
        result.style = style
    result.capStyle = pya.Qt.RoundCap
    result.joinStyle = pya.Qt.RoundJoin
    return result


image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))

# Cell density per pixel
# Each pixel takes the region with the most cell area over it and its eight
# neighbours, faded in eight steps toward white where cells cover less than
# 35% of them. Without the averaging the rows alias into speckle at this
# scale, and the few colours keep the file small.
count = plot_width * plot_height
area = {region: [0.0] * count for region in region_colors}
for region, box in shapes.get("cell", []):
    cells = area[region]
    x0 = (box[0] - die[0]) * scale
    x1 = (box[2] - die[0]) * scale
    y0 = (die[3] - box[3]) * scale
    y1 = (die[3] - box[1]) * scale
    for row in range(max(0, int(y0)), min(plot_height, int(math.ceil(y1)))):
        overlap_y = min(y1, row + 1) - max(y0, row)
        for column in range(max(0, int(x0)), min(plot_width, int(math.ceil(x1)))):
            cells[row * plot_width + column] += overlap_y * (min(x1, column + 1) - max(x0, column))


def box_sum(values):
    rows = []
    for row in range(plot_height):
        line = values[row * plot_width:(row + 1) * plot_width]
        padded = [line[0]] + line + [line[-1]]
        rows.append([a + b + c for a, b, c in zip(padded, padded[1:], padded[2:])])
    rows = [rows[0]] + rows + [rows[-1]]
    result = []
    for above, middle, below in zip(rows, rows[1:], rows[2:]):
        result.extend(a + b + c for a, b, c in zip(above, middle, below))
    return result


steps = 8
shades = {}
for region, rgb in region_colors.items():
    for level in range(1, steps + 1):
        mix = [int(round(255 + (value - 255) * level / steps)) for value in rgb]
        shades[region, level] = 0xFF000000 | mix[0] << 16 | mix[1] << 8 | mix[2]
sums = {region: box_sum(values) for region, values in area.items()}
for index in range(count):
    total = 0.0
    largest = 0.0
    for region, values in sums.items():
        share = values[index]
        total += share
        if share > largest:
            largest = share
            dominant = region
    if total < 1e-3:
        continue
    level = min(steps, int(math.ceil(total / 9.0 / 0.35 * steps)))
    image.setPixel(margin + index % plot_width, margin + index // plot_width, shades[dominant, level])

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(13)
bold = pya.QFont("DejaVu Sans")
bold.setPixelSize(13)
bold.setBold(True)
small = pya.QFont("DejaVu Sans")
small.setPixelSize(11)
painter.setFont(font)


def draw_floorplan(transform, clip):
    painter.save()
    painter.setClipRect(clip)
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    for label, box in shapes.get("halo", []):
        painter.fillRect(pixel_rect(box, transform), pya.QBrush(color(halo_color)))
    for label, box in shapes.get("macro", []):
        painter.fillRect(pixel_rect(box, transform), pya.QBrush(color(macro_color)))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen((0x20, 0x20, 0x20), 1.2, pya.Qt.DashLine))
    for label, box in shapes.get("blockage", []):
        painter.drawRect(pixel_rect(box, transform))
    for label, box in shapes.get("keepout", []):
        rect = pixel_rect(box, transform)
        painter.fillRect(rect, pya.QBrush(pya.QColor(255, 255, 255)))
        painter.fillRect(rect, pya.QBrush(pya.QColor(0x20, 0x20, 0x20), pya.Qt.BDiagPattern))
        painter.setPen(pen((0x20, 0x20, 0x20), 1.5))
        painter.drawRect(rect)
    painter.restore()


def draw_trunk(transform, clip, line_width):
    painter.save()
    painter.setClipRect(clip)
    for casing, rgb in ((line_width + 4, (255, 255, 255)), (line_width, (0, 0, 0))):
        painter.setPen(pen(rgb, casing))
        for label, box in shapes["trunk"]:
            x0, y0 = transform(box[0], box[1])
            x1, y1 = transform(box[2], box[3])
            painter.drawLine(pya.QLineF(x0, y0, x1, y1))
    painter.setPen(pen((255, 255, 255), 1.5))
    painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0)))
    for label, box in shapes.get("buffer", []):
        x, y = transform((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        size = line_width + 6
        painter.drawRect(pya.QRectF(x - size / 2, y - size / 2, size, size))
    painter.restore()


def draw_hub(x, y, radius):
    painter.setPen(pen((0, 0, 0), 2))
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
    painter.drawEllipse(pya.QPointF(x, y), radius, radius)
    painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0)))
    painter.drawEllipse(pya.QPointF(x, y), radius / 2.5, radius / 2.5)


plot = pya.QRectF(margin, margin, plot_width, plot_height)
draw_floorplan(to_pixel, plot)
draw_trunk(to_pixel, plot, 3.5)

# clk_core pin on the west edge
for label, box in shapes.get("pin", []):
    x, y = to_pixel(box[0], (box[1] + box[3]) / 2)
    painter.setPen(pen((0, 0, 0), 1))
    painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0)))
    painter.drawPolygon(pya.QPolygonF([pya.QPointF(x - 9, y - 7), pya.QPointF(x + 3, y), pya.QPointF(x - 9, y + 7)]))
hub = shapes["hub"][0][1]
hub_x, hub_y = to_pixel((hub[0] + hub[2]) / 2, (hub[1] + hub[3]) / 2)

# Close-up window around the hub and gates
gate_boxes = [box for label, box in shapes["gate"]]
window_x0 = hub[0] - 4.0
window_x1 = max(box[2] for box in gate_boxes) + 4.0
window_centre = (min(box[1] for box in gate_boxes + [hub]) + max(box[3] for box in gate_boxes + [hub])) / 2
inset_width = width - margin - side_x
inset_scale = inset_width / (window_x1 - window_x0)
inset_height = 180.0
window = [window_x0, window_centre - inset_height / inset_scale / 2,
          window_x1, window_centre + inset_height / inset_scale / 2]
inset_y = height - margin - inset_height


def to_inset(x, y):
    return side_x + (x - window[0]) * inset_scale, inset_y + (window[3] - y) * inset_scale


painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen((0, 0, 0), 1.2))
window_rect = pixel_rect(window)
painter.drawRect(window_rect)
draw_hub(hub_x, hub_y, 5)

# Die outline
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen((0x30, 0x30, 0x30), 1.5))
painter.drawRect(plot)

# Close-up
inset = pya.QRectF(side_x, inset_y, inset_width, inset_height)
painter.fillRect(inset, pya.QBrush(pya.QColor(255, 255, 255)))
painter.save()
painter.setClipRect(inset)
painter.setPen(pya.QPen(pya.Qt.NoPen))
for region, box in shapes.get("cell", []):
    if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
        continue
    painter.fillRect(pixel_rect(box, to_inset), pya.QBrush(color(region_colors[region], 150)))
painter.restore()
draw_floorplan(to_inset, inset)
draw_trunk(to_inset, inset, 4)
hub_inset_x, hub_inset_y = to_inset((hub[0] + hub[2]) / 2, (hub[1] + hub[3]) / 2)
painter.setPen(pen((0, 0, 0), 1.2))
for label, box in shapes["gate"]:
    x, y = to_inset((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    painter.drawLine(pya.QLineF(hub_inset_x, hub_inset_y, x, y))
# Gate labels stand off above or below their cells, which lie a few rows
# apart.
gate_middle = sum((box[1] + box[3]) / 2 for box in gate_boxes) / len(gate_boxes)
painter.setFont(bold)
for label, box in shapes["gate"]:
    rect = pixel_rect(box, to_inset)
    cell = pya.QRectF(rect.left, rect.center().y - 2.5, rect.width, 5)
    offset = -30 if (box[1] + box[3]) / 2 > gate_middle else 30
    marker = pya.QRectF(rect.center().x - 10, rect.center().y + offset - 10, 20, 20)
    painter.setPen(pen((0, 0, 0), 1.2))
    painter.drawLine(pya.QLineF(rect.center().x, rect.center().y, marker.center().x, marker.center().y))
    painter.setPen(pen((0, 0, 0), 1.5))
    painter.setBrush(pya.QBrush(color(region_colors[label])))
    painter.drawRect(cell)
    painter.drawRect(marker)
    painter.setPen(pen((255, 255, 255), 1))
    painter.drawText(marker, pya.Qt.AlignCenter.to_i(), label)
draw_hub(hub_inset_x, hub_inset_y, 7)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen((0, 0, 0), 1.2))
painter.drawRect(inset)
painter.setPen(pen((0, 0, 0), 0.8, pya.Qt.DotLine))
painter.drawLine(pya.QLineF(window_rect.right, window_rect.top, inset.left, inset.top))
painter.drawLine(pya.QLineF(window_rect.right, window_rect.bottom, inset.left, inset.bottom))
painter.setFont(small)
painter.setPen(pen((0, 0, 0), 1))
painter.drawText(pya.QPointF(side_x, inset_y - 6), "Hub and regional gates, %.0f um wide" % (window[2] - window[0]))

# Legend
swatch = 14
step = 19
x = side_x
y = margin + 12


def heading(text):
    global y
    painter.setFont(bold)
    painter.setPen(pen((0, 0, 0), 1))
    painter.drawText(pya.QPointF(x, y), text)
    y += 10


def entry(text, draw):
    global y
    painter.save()
    draw(pya.QRectF(x, y, swatch, swatch))
    painter.restore()
    painter.setFont(font)
    painter.setPen(pen((0, 0, 0), 1))
    painter.drawText(pya.QPointF(x + swatch + 8, y + swatch - 2), text)
    y += step


def filled(rgb):
    def draw(rect):
        painter.fillRect(rect, pya.QBrush(color(rgb)))
    return draw


heading("Cells by clock region")
for region in region_colors:
    entry(region_names[region], filled(region_colors[region]))
painter.setFont(small)
painter.setPen(pen((0x40, 0x40, 0x40), 1))
painter.drawText(pya.QPointF(x, y + 8), "Logic takes the region of the")
painter.drawText(pya.QPointF(x, y + 22), "register it feeds.")
y += 48

heading("Floorplan")
entry("SRAM", filled(macro_color))
entry("SRAM halo", filled(halo_color))


def keepout_swatch(rect):
    painter.fillRect(rect, pya.QBrush(pya.QColor(0x20, 0x20, 0x20), pya.Qt.BDiagPattern))
    painter.setPen(pen((0x20, 0x20, 0x20), 1.5))
    painter.drawRect(rect)


def blockage_swatch(rect):
    painter.setPen(pen((0x20, 0x20, 0x20), 1.2, pya.Qt.DashLine))
    painter.drawRect(rect)


entry("monitor keep-out", keepout_swatch)
entry("keep-out cell halo", blockage_swatch)
y += 18

heading("clk_core")


def trunk_swatch(rect):
    painter.setPen(pen((0, 0, 0), 3.5))
    painter.drawLine(pya.QLineF(rect.left - 1, rect.center().y, rect.right, rect.center().y))
    painter.setPen(pen((255, 255, 255), 1.5))
    painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0)))
    painter.drawRect(pya.QRectF(rect.center().x - 4.5, rect.center().y - 4.5, 9, 9))


def hub_swatch(rect):
    draw_hub(rect.center().x, rect.center().y, 6)


def gate_swatch(rect):
    painter.setPen(pen((0, 0, 0), 1.5))
    painter.setBrush(pya.QBrush(color(region_colors["0"])))
    painter.drawRect(rect)
    painter.setFont(bold)
    painter.setPen(pen((255, 255, 255), 1))
    painter.drawText(rect, pya.Qt.AlignCenter.to_i(), "0")


entry("trunk and its buffers", trunk_swatch)
entry("hub", hub_swatch)
entry("regional gate of region 0", gate_swatch)

# Scale bar
bar = 50.0 * scale
painter.setPen(pen((0, 0, 0), 2))
painter.drawLine(pya.QLineF(x, y + 8, x + bar, y + 8))
painter.drawLine(pya.QLineF(x, y + 3, x, y + 13))
painter.drawLine(pya.QLineF(x + bar, y + 3, x + bar, y + 13))
painter.setFont(font)
painter.drawText(pya.QPointF(x + bar + 8, y + 13), "50 um")
painter.end()

temporary = image_file + ".tmp"
if not image.save(temporary, "PNG"):
    raise RuntimeError("cannot write %s" % temporary)
os.replace(temporary, image_file)
print("Picture %s, %d x %d px" % (image_file, width, height))
