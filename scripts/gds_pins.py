# Copies the top cell's pin shapes from the pin datatype to the drawn one

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    shapes = top.shapes(index)
    for shape in shapes.each():
        top.shapes(drawn).insert(shape)
    print(f"layer {info.layer}: {shapes.size()} pin shapes copied to datatype {DRAWN_DATATYPE}")
    copied += shapes.size()

if not copied:
    raise SystemExit("gds_pins.py: the top cell has no pin shapes")
layout.write(target)
print(f"{copied} pin shapes in {target}")
