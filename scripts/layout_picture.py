# Small PNG of a placed or routed block from its DEF and the platform LEFs
import glob
import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

# LEF and DEF reading
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "fakeram_256x128.lef"),
    os.path.join(platform, "fakeram7_256x256.lef")] + os.environ.get("PICTURE_EXTRA_LEFS", "").split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("text-visible", "false")

# Cell outlines, M2 wiring and the macros; M1 rails and power straps would hide the cells
shown = ("OUTLINE", "M2", "M4")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    properties.visible = any(name.startswith(prefix) for prefix in shown) if name else False
    view.set_layer_properties(layer, properties)
    layer.next()

# Fit the block outline and keep its aspect ratio
cellview = view.cellview(0)
box = cellview.cell.dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
