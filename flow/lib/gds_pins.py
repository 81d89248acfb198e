# Pin shapes of the top cell drawn on their metal layers too

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

layout = pya.Layout()
layout.read(in_file)  # noqa: F821, set by -rd
top = layout.top_cell()

# Copy each pin layer's shapes onto the drawn layer of the same number
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1
if copied == 0:
    raise SystemExit("gds: no pin shapes found in " + in_file)  # noqa: F821

# Write no time stamps, so that the same layout always gives the same bytes
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)  # noqa: F821
print("gds: copied {} pin shapes to datatype {} in {}".format(copied, DRAWN_DATATYPE, out_file))  # noqa: F821
