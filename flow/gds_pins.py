# Pin shapes of the top cell copied from datatype 16 to drawing (20) on met1 to met5
import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
copied = 0
for layer in range(68, 73):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer, 20)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
layout.write(out_gds)
print(f"pin shapes copied to drawing: {copied}")
