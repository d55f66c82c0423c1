# ------------------------------------------------------------------------------
# add_shape.py    Copy of a GDS with one shape added
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r add_shape.py -rd input=GDS -rd output=GDS -rd layer=1/0

import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cells()[0]
number, datatype = (int(value) for value in layer.split("/"))  # noqa: F821
box = top.bbox()
centre = box.center()
size = int(round(2.0 / layout.dbu))
top.shapes(layout.layer(number, datatype)).insert(pya.Box(centre.x, centre.y, centre.x + size, centre.y + size))
layout.write(output)  # noqa: F821
