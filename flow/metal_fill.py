# Metal fill of the chip, Metal1 to TopMetal2, as floating shapes on the kit's filler
# datatype (22) in the top cell.
# klayout -b -r flow/metal_fill.py -rd in_file=GDS -rd out_file=GDS
#
# The kit's own metal fill places squares on a fixed grid, so most of the space between the
# wires over the standard cells takes none, and the windows over the logic stay under the
# 25% that Metal2 to Metal5 need. Here the space is cut to fit instead: open space takes
# squares that set the density, and the space between wires is cut into pieces of any
# shape between the smallest and the largest fill width.

import time

import pya

start = time.time()
layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def mm2(region):
    return region.area() * dbu * dbu / 1e6


# Memories, pad cells, pad ring fillers and corners, and bond pads own every layer inside
# their outline and get no fill
kept_names = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
kept_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(kept_names)]
kept_outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in kept_cells:
        kept_outlines.insert(instance.bbox())
kept_outlines.merge()

# Standard cells fill their rows on Metal1, so their outlines stand for their Metal1,
# which saves flattening a few million shapes.
standard_cells = [cell.cell_index() for cell in layout.each_cell()
                  if cell.name.startswith("sg13g2_") and cell.cell_index() not in kept_cells]
cell_outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in standard_cells:
        cell_outlines.insert(instance.bbox())
cell_outlines.merge()

# Fill area: the die less a band of 70 um along the seal ring, and less the corners,
# where the seal ring is bent by 45 degrees
die = top.bbox()
fill_area = pya.Region(die.enlarged(-um(70.0), -um(70.0)))
corner = um(150.0)
for x, y in ((die.left, die.bottom), (die.right - corner, die.bottom),
             (die.left, die.top - corner), (die.right - corner, die.top - corner)):
    fill_area -= pya.Region(pya.Box(x, y, x + corner, y + corner))


def shapes_of(layer_number, datatypes=None, skipped_cells=()):
    # Every datatype but filler counts: pins and labels of a wire are kept clear like its
    # drawing, since a fill that touches any of them is joined to the net in LVS.
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number or info.datatype == 22:
            continue
        if datatypes is not None and info.datatype not in datatypes:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(kept_cells + list(skipped_cells))
        region.insert(shapes)
    region.merge()
    return region


transistors = shapes_of(26, [0])
no_fill = shapes_of(160, [0])


def grid(pitch, size, bounds, offset_x=0, offset_y=0):
    # squares kept as separate polygons, not merged
    boxes = pya.Region()
    boxes.merged_semantics = False
    x0 = bounds.left - (bounds.left - offset_x) % pitch - pitch
    y0 = bounds.bottom - (bounds.bottom - offset_y) % pitch - pitch
    y = y0
    while y < bounds.top:
        x = x0
        while x < bounds.right:
            boxes.insert(pya.Box(x, y, x + size, y + size))
            x += pitch
        y += pitch
    return boxes


def opened(region, width):
    # the parts of the region at least this wide
    return region.sized(-(width // 2)).sized(width // 2)


def cleaned(pieces, min_width, space):
    # An opening leaves diagonal necks narrower than the width, and parts closer than the
    # space where it cut a neck away; such pieces are dropped.
    markers = pieces.width_check(min_width).polygons(1) + pieces.space_check(space).polygons(1)
    return pieces.not_interacting(markers)


# Rules per layer (MxFil.a1, a2, b, c, d and TMxFil.a, a1, b, c, d): space to the layer's
# wires, space to TRANS, smallest and largest width, space between fills. Then the square
# and pitch in open space, which is free space at least the open width across. Metal2
# carries the least metal of the five and takes the densest squares. Metal3 to Metal5 take
# sparser ones to stay under the 60% global maximum, with the pad ring's and memories' metal.
layers = [
    ("Metal1", 8, 0.42, 1.0, 1.0, 5.0, 0.6, 3.5, 5.0, 20.0),
    ("Metal2", 10, 0.42, 1.0, 1.0, 5.0, 0.6, 4.0, 5.0, 20.0),
    ("Metal3", 30, 0.42, 1.0, 1.0, 5.0, 0.6, 3.0, 5.0, 20.0),
    ("Metal4", 50, 0.42, 1.0, 1.0, 5.0, 0.6, 3.0, 5.0, 20.0),
    ("Metal5", 67, 0.42, 1.0, 1.0, 5.0, 0.6, 3.0, 5.0, 20.0),
    ("TopMetal1", 126, 3.0, 4.9, 5.0, 10.0, 3.0, 8.0, 13.0, 60.0),
    ("TopMetal2", 134, 3.0, 4.9, 5.0, 10.0, 3.0, 8.0, 13.0, 60.0),
]
die_area = die.area() * dbu * dbu / 1e6

for name, number, wire_space, trans_space, min_width, max_width, fill_space, open_size, open_pitch, open_width in layers:
    if number == 8:
        wires = shapes_of(number, skipped_cells=standard_cells) + cell_outlines
    else:
        wires = shapes_of(number)
    blocked = wires.sized(um(wire_space)) + transistors.sized(um(trans_space)) + no_fill
    blocked += kept_outlines.sized(um(max(wire_space, trans_space)))
    free = fill_area - blocked

    # squares in open space
    open_space = opened(free, um(open_width))
    fill = grid(um(open_pitch), um(open_size), open_space.bbox()).inside(open_space)

    # Space between wires: cut at the fill space into pieces no wider than the largest width.
    # A strip between two wires that a cut runs along is lost to the first grid, so the space
    # left over goes to the grid again at three offsets of half a pitch.
    pitch = um(max_width + fill_space)
    rest = free - fill.sized(um(fill_space))
    for offset_x, offset_y in ((0, 0), (pitch // 2, pitch // 2), (pitch // 2, 0), (0, pitch // 2)):
        rest = opened(rest, um(min_width))
        pieces = opened(rest & grid(pitch, um(max_width), rest.bbox(), offset_x, offset_y), um(min_width))
        pieces = cleaned(pieces, um(min_width), um(fill_space))
        fill += pieces
        rest -= pieces.sized(um(fill_space))

    top.shapes(layout.layer(number, 22)).insert(fill)
    print("fill: %s %d shapes, %.3f mm2 (%.1f%% of the die) in %.3f mm2 of free space, %.0f s"
          % (name, fill.count(), mm2(fill), 100 * mm2(fill) / die_area, mm2(free), time.time() - start),
          flush=True)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
