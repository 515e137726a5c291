# KLayout script of the trunk trial (runs/17_trunk_wires_trial.tcl, steps
# band to markers). With -rd step=clip it cuts the trunk's band out of
# route.gds, one box of 6 um margin around every trunk shape, and writes it
# flat as band.gds (top cell trunk_band). With -rd step=markers it lists the
# DRC markers of the band's metal and via rules that lie within 1 um of a
# trunk shape on the same layer. A marker within 1.5 um of the band's
# outline comes from the cut and is only counted.
import glob
import os
import re
import xml.etree.ElementTree as tree

import pya

MARGIN = 6.0
LAYERS = {"M1": "Metal1", "M2": "Metal2", "M3": "Metal3", "M4": "Metal4", "M5": "Metal5",
          "V1": "Via1", "V2": "Via2", "V3": "Via3", "V4": "Via4"}
NEAR = 1.0
CUT = 1.5

folder = dir
shapes = []
with open(os.path.join(folder, "trunk_shapes.txt")) as lines:
    for line in lines:
        layer, x1, y1, x2, y2, net = line.split()
        shapes.append((layer, float(x1), float(y1), float(x2), float(y2), net))
if not shapes:
    raise RuntimeError("no trunk shapes in " + folder)

boxes = [pya.DBox(x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN) for _, x1, y1, x2, y2, _ in shapes]
outline = pya.Region()
for box in boxes:
    outline.insert(box.to_itype(0.001))
outline.merge()

# CLIP
if step == "clip":
    layout = pya.Layout()
    layout.read(os.path.join(folder, "route.gds"))
    top = layout.top_cell()
    band = layout.create_cell("trunk_band")
    for polygon in outline.each():
        for piece in pya.Region(polygon).decompose_trapezoids_to_region().each():
            clip = layout.clip(top.cell_index(), piece.bbox())
            band.insert(pya.CellInstArray(clip, pya.Trans()))
    band.flatten(-1, True)
    options = pya.SaveLayoutOptions()
    options.add_cell(band.cell_index())
    layout.write(os.path.join(folder, "band.gds"), options)
    print("band of %d boxes, %.0f um2" % (len(boxes), outline.area() * 1e-6))

# MARKERS
elif step == "markers":
    reports = glob.glob(os.path.join(folder, "drc", "*.lyrdb"))
    if not reports:
        raise RuntimeError("no DRC report under " + folder)
    edges = outline.edges()
    counts = {}
    near = []
    for report in reports:
        for item in tree.parse(report).getroot().iter("item"):
            rule = item.find("category").text.strip("'")
            values = [value.text for value in item.find("values").iter("value")]
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", values[0])]
            x1, x2 = min(numbers[0::2]), max(numbers[0::2])
            y1, y2 = min(numbers[1::2]), max(numbers[1::2])
            marker = pya.DBox(x1, y1, x2, y2)
            total, cut = counts.get(rule, (0, 0))
            if edges.interacting(pya.Region(marker.enlarged(CUT, CUT).to_itype(0.001))).count():
                counts[rule] = (total + 1, cut + 1)
                continue
            counts[rule] = (total + 1, cut)
            layer = LAYERS.get(rule.split(".")[0])
            hits = sorted({(s[0], s[5]) for s in shapes if s[0] == layer
                           and x1 <= s[3] + NEAR and x2 >= s[1] - NEAR and y1 <= s[4] + NEAR and y2 >= s[2] - NEAR})
            if hits:
                near.append((rule, marker, hits))
    for rule in sorted(counts):
        print("%-10s %6d markers, %6d on the band's outline" % (rule, *counts[rule]))
    for rule, marker, hits in near:
        print("near trunk: %s at %s on %s" % (rule, marker, ", ".join("%s %s" % hit for hit in hits)))
    print("%d markers within %.1f um of a trunk shape" % (len(near), NEAR))

else:
    raise RuntimeError("step must be clip or markers")
