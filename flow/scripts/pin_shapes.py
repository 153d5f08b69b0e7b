# ============================================================================
# pin_shapes.py : block pin shapes copied onto the drawing layers
# ============================================================================

# The stream has the block's pins on the pin datatype (16) only. The chip's
# wires end on them, so each pin shape is also drawn on the metal (datatype 20)
# of the top cell. Run as: klayout -zz -rd input=IN -rd output=OUT -r pin_shapes.py

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    shapes = top.shapes(pins)
    top.shapes(layout.layer(number, DRAWING_DATATYPE)).insert(shapes)
    print(f"pin_shapes: {shapes.size()} pin shapes of {name} drawn on {number}/{DRAWING_DATATYPE}")

layout.write(output)
