# ------------------------------------------------------------------------------
# fill.py    Activ, GatPoly and metal fill of the die
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r flow/fill.py -rd input=IN -rd output=OUT

import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(x0, y0, x1, y1):
    return pya.Box(um(x0), um(y0), um(x1), um(y1))


activ_fill = layout.layer(1, 22)
poly_fill = layout.layer(5, 22)

# ==============================================================================
# Activ and GatPoly area
# ==============================================================================

# Inside the seal ring, and clear of every cell outline. The margin covers the
# wells that reach past a cell's outline and the fill's spacing to wells,
# Activ, GatPoly and contacts in the cell.
seal_margin = 3.0
cell_margin = 1.5

seal = pya.Region(top.begin_shapes_rec(layout.find_layer(39, 0))).merged()
frame = seal.holes().sized(-um(seal_margin))

outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name == "sealring":
        continue
    outlines.insert(instance.bbox())
outlines.merge()

area = frame - outlines.sized(um(cell_margin))
area.merge()

# ==============================================================================
# Activ and GatPoly tiles
# ==============================================================================

# Each tile is an Activ square crossed by GatPoly bars that end 0.19 um past
# it. Neighbouring tiles keep 1.2 um between Activ and at least 0.82 um
# between bars.
def make_tile(name, size, activ, bars):
    cell = layout.create_cell(name)
    cell.shapes(activ_fill).insert(box(*activ))
    for x0, x1 in bars:
        cell.shapes(poly_fill).insert(box(x0, activ[1] - 0.19, x1, activ[3] + 0.19))
    return cell, box(0, 0, size, size)


large, large_box = make_tile("FILL_ACTIV_POLY_5U2", 5.2, (0.6, 0.6, 4.6, 4.6),
                             [(0.9, 2.1), (3.1, 4.3)])
small, small_box = make_tile("FILL_ACTIV_POLY_2U8", 2.8, (0.6, 0.6, 2.2, 2.2),
                             [(1.0, 1.8)])

# ==============================================================================
# Activ and GatPoly fill
# ==============================================================================

left = pya.Region()
top.fill_region(area, large.cell_index(), large_box, None, left, pya.Vector(0, 0), None)
rest = pya.Region()
top.fill_region(left, small.cell_index(), small_box, None, rest, pya.Vector(0, 0), None)

filled = area.area() - rest.area()
print(f"Activ and GatPoly: area {area.area() * dbu * dbu / 1e6:.3f} mm2, tiled {filled * dbu * dbu / 1e6:.3f} mm2")

# ==============================================================================
# Metal fill
# ==============================================================================

# The kit's metal fill keeps 1.5 to 2 um from every wire, which left windows
# over the macro column under the local density limit. This fill keeps 0.6 um,
# above the rule's 0.42 um. Metal1 fill stays outside every cell, and the
# higher layers stay outside the pads and, below Metal5, the macros.

# Layer number, and the large tile's pitch and square in um. Metal2 carries the
# most wire between the fill, so its squares are larger to reach the global limit.
metal_layers = {
    "Metal1": (8, 3.8, 3.0),
    "Metal2": (10, 4.0, 3.4),
    "Metal3": (30, 3.8, 3.0),
    "Metal4": (50, 3.8, 3.0),
    "Metal5": (67, 3.8, 3.0),
}
metal_margin = 0.6
pad_margin = 1.0

via_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")]
cell_outlines = {"all": pya.Region(), "macro": pya.Region(), "pad": pya.Region()}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name == "sealring" or name.startswith("FILL_"):
        continue
    cell_outlines["all"].insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        cell_outlines["macro"].insert(instance.bbox())
    elif not name.startswith("sg13g2_") or name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        cell_outlines["pad"].insert(instance.bbox())


def top_level_shapes(layer_number):
    shapes = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number or info.datatype == 22:
            continue
        shapes_iter = top.begin_shapes_rec(index)
        shapes_iter.unselect_all_cells()
        shapes_iter.select_cells([top.cell_index()] + via_cells)
        shapes.insert(shapes_iter)
    return shapes


for layer_name, (layer_number, pitch, square) in metal_layers.items():
    fill_layer = layout.layer(layer_number, 22)
    if layer_name == "Metal1":
        blocked = cell_outlines["all"].sized(um(metal_margin))
    elif layer_name == "Metal5":
        blocked = cell_outlines["pad"].sized(um(pad_margin))
    else:
        blocked = cell_outlines["macro"].sized(um(metal_margin)) + cell_outlines["pad"].sized(um(pad_margin))
    blocked += top_level_shapes(layer_number).sized(um(metal_margin))
    metal_area = frame - blocked
    metal_area.merge()

    tiles = []
    for size, shape in ((pitch, square), (1.6, 1.0)):
        cell = layout.create_cell(f"FILL_{layer_name.upper()}_{round(size * 10)}")
        inset = (size - shape) / 2
        cell.shapes(fill_layer).insert(box(inset, inset, inset + shape, inset + shape))
        tiles.append((cell, box(0, 0, size, size)))

    left = pya.Region()
    top.fill_region(metal_area, tiles[0][0].cell_index(), tiles[0][1], None, left, pya.Vector(0, 0), None)
    rest = pya.Region()
    top.fill_region(left, tiles[1][0].cell_index(), tiles[1][1], None, rest, pya.Vector(0, 0), None)
    filled = metal_area.area() - rest.area()
    print(f"{layer_name}: area {metal_area.area() * dbu * dbu / 1e6:.3f} mm2, tiled {filled * dbu * dbu / 1e6:.3f} mm2",
          flush=True)

layout.write(output)  # noqa: F821
