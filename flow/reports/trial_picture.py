# Layout picture of the trial placement

import os

import klayout.db as db
import klayout.lay as lay

repo = os.environ.get("TRIAL_REPO", os.getcwd())
work = os.path.join(repo, "build", "trial")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
path = os.path.join(repo, "runs", "trial", "placed.png")

# Read the DEF with the kit's LEFs, keeping instance names, cell outlines and pins
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/{name}" for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef")]
# Take every cell's outline from its LEF, because the LEFs name FOREIGN layouts that are not loaded
config.macro_resolution_mode = 1
config.instance_property_name = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_pins = True
config.produce_lef_pins = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
options.lefdef_config = config
placed = db.Layout()
placed.read(os.path.join(work, "3_place.def"), options)
top = placed.top_cell()
print(f"picture: read {work}/3_place.def, {top.child_instances()} instances")

# Read the unit of each cell
unit_of = {}
with open(os.path.join(work, "units.tsv")) as stream:
    for line in stream:
        name, unit = line.split()
        unit_of[name.replace("\\", "")] = unit

# Draw macros, cells by unit and pins into a fresh layout
colours = {"macro": 0x808080, "u_fetch": 0x1f77b4, "u_tracker": 0x2ca02c, "u_sched": 0xd62728,
           "g_bank": 0xff7f0e, "g_port": 0x9467bd, "u_score": 0x17becf, "u_regs": 0x8c564b,
           "u_core_sync": 0x8c564b, "other": 0xc8c8c8, "pin": 0x000000, "die": 0x000000}
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placed")
layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(colours)}
for instance in top.each_inst():
    box = instance.bbox()
    name = str(instance.property(1) or "").replace("\\", "")
    if not name:
        continue
    if instance.cell.name.startswith("fakeram"):
        canvas.shapes(layers["macro"]).insert(box)
    else:
        canvas.shapes(layers[unit_of.get(name, "other")]).insert(box)
for layer_index in placed.layer_indexes():
    info = placed.get_info(layer_index)
    if info.name.endswith(".PIN"):
        for shape in top.shapes(layer_index).each():
            pin = shape.bbox()
            if max(pin.width(), pin.height()) * placed.dbu < 2.0:
                canvas.shapes(layers["pin"]).insert(pin.enlarged(200, 200))
canvas.shapes(layers["die"]).insert(top.bbox())
print("picture: " + ", ".join(f"{name} {canvas.shapes(layer).size()}" for name, layer in layers.items()))

# Render at 900 pixels wide
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@1"
    properties.fill_color = 0xff000000 | colours[name]
    properties.frame_color = 0xff000000 | colours[name]
    properties.dither_pattern = 0 if name not in ("die",) else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = round(900 * box.height() / box.width()) + 20
view.save_image(path, 900, height)
print(f"picture: wrote {path}")
