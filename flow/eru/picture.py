# Layout picture of the placed unit, from its DEF, the platform's LEFs and the partition's abstract
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
vts = ["L", "R", "SL"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts
] + [os.path.abspath(os.environ["PARTITION_LEF"])]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.path.join(build, "6_placed.def"), options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.zoom_fit()

palette = ["#c0c0c0", "#4060c0", "#40a040", "#c04040", "#c080c0", "#e0a000", "#00a0a0", "#a06040", "#606060"]
layers = view.begin_layers()
index = 0
while not layers.at_end():
    layer = layers.current().dup()
    layer.fill_color = int(palette[index % len(palette)][1:], 16)
    layer.frame_color = layer.fill_color
    layer.dither_pattern = 1
    view.set_layer_properties(layers, layer)
    index += 1
    layers.next()

# 2:1 die, so the picture is twice as wide as it is tall
output = os.path.join(build, "eru.png")
view.save_image(output + ".tmp.png", 2000, 1000)
os.replace(output + ".tmp.png", output)
print(f"wrote {output}")
