import os
import klayout.db as db
import klayout.lay as lay

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]
config.macro_resolution_mode = 1
options.lefdef_config = config

# cell outlines, keep-outs, the sram straps, the top straps and the pins
shown = {
    "OUTLINE": 0x2060c0,
    "PLACEMENT_BLK": 0xe08020,
    "Metal5": 0x20a040,
    "TopMetal1": 0xc0c0c0,
    "Metal4.PIN": 0xd02020,
    "Via4": 0x000000,
    "TopVia1": 0x8000a0,
    "Metal2.PIN": 0xd02020,
    "Metal3.PIN": 0xd02020,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    label = node.source.split("@")[0].split()[0]
    node.visible = label in shown
    if node.visible:
        node.fill_color = shown[label]
        node.frame_color = shown[label]
        node.dither_pattern = 1 if label in ("OUTLINE", "TopMetal1") else 0
    view.set_layer_properties(layers, node)
    layers.next()
# a region in um, for a closer look
if "box" in globals():
    left, bottom, right, top = (float(value) for value in box.split(","))
    view.zoom_box(db.DBox(left, bottom, right, top))
    view.save_image(png_file, 1600, 1200)
else:
    view.zoom_fit()
    view.save_image(png_file, 2400, 520)
