# Read-back of the hand-off GDS in KLayout, against the outline of the LEF abstract

import re
import sys

import pya


def fail(message):
    print(f"VIEWS_CHECK FAIL {message}")
    sys.exit(1)


design = globals().get("design", "herkimer_sm")
try:
    layout = pya.Layout()
    layout.read(gds_file)
except Exception as error:
    fail(f"KLayout cannot read {gds_file}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds_file} has {len(tops)} top cells ({', '.join(tops[:3])}), not {design} alone")
top = layout.cell(design)

# Outline
with open(lef_file) as handle:
    lef = handle.read()
size = re.search(rf"MACRO\s+{re.escape(design)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
if not size:
    fail(f"{lef_file} gives no size for {design}")
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    fail(f"the GDS spans {box.width():.3f} x {box.height():.3f} um, the LEF {width:.3f} x {height:.3f} um")

# Content
# Only the top cell's own shapes are counted, which hold the routing; a
# recursive count would walk every cell instance.
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
if shapes == 0 or top.child_instances() == 0:
    fail(f"{gds_file} has {shapes} shapes and {top.child_instances()} instances in {design}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    fail(f"{gds_file} has empty cells besides the SRAMs: {unexpected[:5]}")
print(f"VIEWS_CHECK PASS {gds_file} read: top cell {design}, {box.width():.3f} x {box.height():.3f} um as in the LEF, "
      f"{top.child_instances()} instances, {shapes} shapes of its own, empty SRAM cells {empty}")
