# Layout picture
# Run as: klayout -zz -r flow/save_image.py -rd def=FILE -rd lefs="A B ..." -rd image=OUT.png
import os
import pya

width = 1400
margin = 4.0
macro_min_height = 2.0
pin_size = 1.2

# Check the inputs
lef_paths = lefs.split()
missing = [path for path in lef_paths if not os.path.isfile(path)]
if not lef_paths or missing:
    raise RuntimeError(f"image: LEF files missing or not given: {missing}")

# Read the placed design with the kit's abstracts
# lefdef_config returns a copy, so the settings are assigned back. Macro
# resolution mode 1 takes every cell from LEF, because the default mode leaves
# them as empty ghost cells.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "NAME"
options.lefdef_config = lefdef
design = pya.Layout()
design.read(globals()["def"], options)
top = design.top_cell()
die = top.bbox()
print(f"image: read {top.name}, die {die.width() * design.dbu:.1f} x {die.height() * design.dbu:.1f} um")

# Set up a flat picture layout
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
styles = {}


def add_layer(name, frame, fill, hollow=False):
    number = len(styles) + 1
    styles[name] = (number, frame, fill, hollow)
    return canvas.shapes(picture.layer(number, 0, name))


tap_shapes = add_layer("TAPCELL", 0xd4d4d4, 0xd4d4d4)
cell_shapes = add_layer("STDCELL", 0x5b84c4, 0x5b84c4)
spare_shapes = add_layer("SPARE", 0xc000c0, 0xc000c0)
macro_shapes = add_layer("MACRO", 0x303030, 0xc8893a)
die_shapes = add_layer("DIE", 0x202020, 0x202020, hollow=True)
pin_shapes = add_layer("PIN", 0xd01010, 0xd01010)
label_shapes = add_layer("LABEL", 0x000000, 0x000000, hollow=True)
die_shapes.insert(die)

# Copy the placed components as outlines
# Instances without a name are special-net vias, not components.
counts = {"macro": 0, "tap": 0, "cell": 0, "spare": 0}
for instance in top.each_inst():
    name = instance.property("NAME")
    if name is None:
        continue
    box = instance.bbox()
    if box.height() * design.dbu > macro_min_height:
        macro_shapes.insert(box)
        path = name.replace("\\", "").split(".")
        label = next((part for part in path if "[" in part), path[-2] if len(path) > 1 else path[0])
        text = pya.Text(label, pya.Trans(box.center()))
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        label_shapes.insert(text)
        counts["macro"] += 1
    elif instance.cell.name.startswith("TAPCELL"):
        tap_shapes.insert(box)
        counts["tap"] += 1
    elif name.startswith("spare_"):
        spare_shapes.insert(box.enlarged(round(0.5 / design.dbu), round(0.5 / design.dbu)))
        counts["spare"] += 1
    else:
        cell_shapes.insert(box)
        counts["cell"] += 1
print(f"image: {counts['macro']} macros, {counts['cell']} standard cells, {counts['spare']} spare cells, "
      f"{counts['tap']} tap cells")

# Mark the signal pins
# The pin shapes are far below one pixel, so each one gets a square marker.
# Power pins are the M9 straps and are left out.
half = round(pin_size / design.dbu / 2)
pins = 0
for layer_name in ("M5.PIN", "M6.PIN"):
    index = design.find_layer(pya.LayerInfo(layer_name))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        center = shape.bbox().center()
        pin_shapes.insert(pya.Box(center.x - half, center.y - half, center.x + half, center.y + half))
        pins += 1
print(f"image: {pins} signal pins")
if counts["macro"] == 0 or counts["cell"] == 0 or pins == 0:
    raise RuntimeError("image: no macros, cells or pins found in the DEF")

# Draw the picture layers
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("drawing-workers", "1")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0")
view.show_layout(picture, False)
view.clear_layers()
for name, (number, frame, fill, hollow) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 1 if hollow else 0
    props.width = 2 if name == "DIE" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()

# Frame the die with a small margin
border = round(margin / design.dbu)
view.zoom_box(die.enlarged(border, border).to_dtype(design.dbu))
height = round(width * (die.height() + 2 * border) / (die.width() + 2 * border))
view.save_image_with_options(image, width, height, 0, 3, 0, pya.DBox(), False)
print(f"image: wrote {image} ({width} x {height})")
