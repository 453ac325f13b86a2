# Active and gate poly fill of the chip, in the space that no cell, pad, memory or seal
# ring covers. The kit's own fill step for these two layers takes far too long on a die of
# this size, so we fill in tiles on one grid, clear of every placed cell's outline.
# klayout -b -r flow/fill.py -rd in_file=GDS -rd out_file=GDS

import pya

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


activ_fill = layout.layer(1, 22)
poly_fill = layout.layer(5, 22)

# Keep-out: every placed cell's outline, with room for the spacing rules of fill to active,
# poly, contacts and wells (AFil.c, AFil.d, GFil.d, GFil.e), and the seal ring's band.
keep_out = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith(("sealring", "VIA", "via")):
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()
die = top.bbox()
inside = pya.Region(die.enlarged(-um(80.0), -um(80.0)))
free = inside - keep_out.sized(um(1.2))

# One tile of 16.8 x 5.6 um: two active squares and a gate poly square, 1.1 um or more
# apart in both directions. The core rows are full of cells, so the tiles land in the ring
# between core and pads and in the halos of the memories, which must carry the chip's
# shortfall of active and poly density: 42% active and 21% poly where they stand.
tile_width = um(16.8)
tile_height = um(5.6)
activ_boxes = [pya.Box(0, 0, um(4.4), um(4.5)), pya.Box(um(5.5), 0, um(9.9), um(4.5))]
poly_boxes = [pya.Box(um(11.1), 0, um(15.5), um(4.5))]

# every tile of the grid that lies wholly in the free space
bounds = free.bbox()
x0 = bounds.left - bounds.left % tile_width
y0 = bounds.bottom - bounds.bottom % tile_height
grid = pya.Region()
# tiles stay apart, not merged into one polygon
grid.merged_semantics = False
y = y0
while y < bounds.top:
    x = x0
    while x < bounds.right:
        grid.insert(pya.Box(x, y, x + tile_width, y + tile_height))
        x += tile_width
    y += tile_height
tiles = grid.inside(free)

count = 0
for polygon in tiles.each():
    corner = polygon.bbox().p1
    shift = pya.Trans(corner.x, corner.y)
    for box in activ_boxes:
        top.shapes(activ_fill).insert(box.transformed(shift))
    for box in poly_boxes:
        top.shapes(poly_fill).insert(box.transformed(shift))
    count += 1

tile_area = (tile_width * dbu) * (tile_height * dbu)
print("fill: %d tiles of active and poly fill, %.3f mm2, in %.3f mm2 of free space"
      % (count, count * tile_area / 1e6, free.area() * dbu * dbu / 1e6))

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
