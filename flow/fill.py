# Active and gate poly fill of the chip, in the space that no cell, pad, memory or seal
# ring covers. The kit's own fill step for these two layers takes far too long on a die of
# this size, so we fill in squares on a grid, clear of every placed cell's outline.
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

# Keep-out: every placed cell's outline, and the seal ring, with room for the spacing
# rules of fill to active, poly, contacts and wells (AFil.c, AFil.d, GFil.d, GFil.e).
keep_out = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if "FILL_CELL" in name or name.startswith(("sealring", "VIA", "via")):
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()
keep_out = keep_out.sized(um(1.2))

die = top.bbox()
inside = pya.Region(die.enlarged(-um(80.0), -um(80.0)))
free = inside - keep_out

# One fill cell: an active square and a gate poly square side by side, each clear of the
# other by more than the 1.1 um the rules ask.
fill_cell = layout.create_cell("feol_fill")
fill_cell.shapes(activ_fill).insert(pya.Box(0, 0, um(3.6), um(3.6)))
fill_cell.shapes(poly_fill).insert(pya.Box(um(4.9), 0, um(6.9), um(3.6)))
step_x = um(8.3)
step_y = um(5.0)
pattern = pya.Box(0, 0, step_x, step_y)
top.fill_region(free, fill_cell.cell_index(), pattern, None)

placed = sum(1 for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
print("fill: %d active and poly fill cells in %.2f mm2 of free space" % (placed, free.area() * dbu * dbu / 1e6))

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
