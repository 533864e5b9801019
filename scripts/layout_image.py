import glob
import os

import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [kit + "/lef/asap7_tech_1x_201209.lef"]
lefdef.lef_files += sorted(glob.glob(kit + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefdef.lef_files += [kit + "/lef/" + ram + ".lef" for ram in ("fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32")]
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
design = pya.Layout()
design.read(source, options)
top = design.top_cell()

# one layer for each kind of instance, drawn as filled boxes
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("slrx")
kinds = [
    ("die", "#000000", lambda name: False),
    ("macro", "#4a6fa5", lambda name: name.startswith("fakeram")),
    ("tap", "#b0b0b0", lambda name: name.startswith("TAPCELL")),
    ("clock gate", "#d62728", lambda name: name.startswith("ICG")),
    ("scan flop", "#2ca02c", lambda name: name.startswith("SDF") or name.startswith("DFF") or name.startswith("DLL")),
    ("buffer", "#ff7f0e", lambda name: name.startswith("BUF") or name.startswith("HB")),
    ("logic", "#9467bd", lambda name: "_ASAP7_75t_" in name),
]
layers = [picture.layer(index + 1, 0) for index in range(len(kinds))]
canvas.shapes(layers[0]).insert(pya.Box(top.bbox()))
# supply vias are instances too, and match no kind
for instance in top.each_inst():
    name = instance.cell.name
    for index, (kind, color, matches) in enumerate(kinds[1:], start=1):
        if matches(name):
            canvas.shapes(layers[index]).insert(instance.bbox())
            break

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (kind, color, matches) in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.name = kind
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(target, 1600, 1040)
