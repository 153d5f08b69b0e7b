# ============================================================================
# gds_pins.py : pin shapes of the hand-off stream checked
# ============================================================================

# Every pin shape of the block (top cell, pin datatype 16) must also be drawn
# on the metal datatype (20), or the chip's wires that end on it stay open.

import sys
import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

uncovered = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    pin_region = pya.Region(top.shapes(pins))
    bare = pin_region - pya.Region(top.shapes(drawing))
    uncovered += bare.count()
    print(f"gds: {name} {pin_region.count()} pin shapes, {bare.count()} without metal on {number}/{DRAWING_DATATYPE}")

if uncovered:
    sys.exit(f"gds: {uncovered} pin shapes lack the metal datatype")
