import os
import re
import klayout.db as db
import klayout.lay as lay

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]

# cell sizes from the LEF
sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# placed components of the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
cells = [(name, master, int(x) / units, int(y) / units, orient)
         for name, master, x, y, orient in pattern.findall(section)]

# Cells added by the revision are red, the registers that they feed blue, the rest grey.
added = [re.compile(item) for item in added_patterns.split(",")]
sites = [re.compile(item) for item in site_patterns.split(",")]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("site")
layer_other = layout.layer(1, 0)
layer_site = layout.layer(2, 0)
layer_added = layout.layer(3, 0)
marked = []
for name, master, x, y, orient in cells:
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if any(item.search(name) for item in added):
        layer = layer_added
        marked.append(box)
    elif any(item.search(name) for item in sites):
        layer = layer_site
    else:
        layer = layer_other
    top.shapes(layer).insert(box)

# the window holds every added cell with a margin
window = db.DBox()
for box in marked:
    window += box
margin = float(globals().get("margin", "20"))
window = window.enlarged(margin, margin)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for layer_index, colour in ((layer_other, 0xc8c8c8), (layer_site, 0x2050d0), (layer_added, 0xd02020)):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = 0x606060
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window)
view.save_image(png_file, 1600, int(1600 * window.height() / window.width()) if window.width() > 0 else 1200)
print(f"picture: {png_file}, {len(marked)} added cells, window {window}")
