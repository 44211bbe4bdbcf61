# Renders a placed or routed DEF of the block to a PNG with KLayout.
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE -rd png=FILE [-rd width=PIXELS] [-rd hide=M1,M2]
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x256")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

width = int(globals().get("width", "1600"))
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# Layers named in hide (comma separated, such as M1,M2) are left out, so that the
# routing above the fill and the rails shows.
hidden = [name for name in globals().get("hide", "").split(",") if name]
if hidden:
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        if any(node.source.startswith(name + " ") or node.source.startswith(name + ".") or node.name == name for name in hidden):
            node.visible = False
        layers.next()
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box.enlarged(2.0, 2.0))
view.save_image(png, width, height)
print("wrote", png, width, "x", height)
