# Routed layout picture
# Run as: klayout -zz -r flow/save_routed_image.py -rd gds=FILE -rd lyp=FILE -rd image=OUT.png
import os
import re
import pya

width = 1400

# Check the inputs
for path in (gds, lyp):
    if not os.path.isfile(path):
        raise RuntimeError(f"routed image: missing {path}")

# Draw the signal layers in solid colours
# Only M2 to M7 are shown, each in its own colour with M7 on top. The rails,
# cell layers, cuts and the M8 and M9 straps would cover them at this size.
colours = {"M2": 0x4a78c8, "M3": 0x3aa060, "M4": 0xd08a2a, "M5": 0x9a55b8, "M6": 0xd04545, "M7": 0x202020}
pattern = re.compile(r"\b(M[2-7]) drawing$")
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
found = set()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    match = pattern.search(props.name or "")
    props.visible = bool(match)
    if match:
        found.add(match.group(1))
        props.fill_color = colours[match.group(1)]
        props.frame_color = colours[match.group(1)]
        props.dither_pattern = 0
        props.transparent = False
    view.set_layer_properties(layer, props)
    layer.next()
if len(found) != len(colours):
    raise RuntimeError(f"routed image: only {sorted(found)} of M2 to M7 found in {lyp}")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Frame the die
layout = view.cellview(0).layout()
die = layout.top_cell().dbbox()
view.zoom_box(die.enlarged(1.0, 1.0))
height = int(width * (die.height() + 2.0) / (die.width() + 2.0))
view.save_image(image, width, height)
print(f"routed image: wrote {image}, {width} x {height} pixels, die {die.width():.2f} x {die.height():.2f} um")
