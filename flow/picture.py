# Layout picture of a level
import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
lefs += sorted(glob.glob(os.path.join(results, "*.lef")))
lefs += [name for name in extra_lefs.split(",") if name] if "extra_lefs" in globals() else []

view = pya.LayoutView()
if "gds" in globals():
    # Routed picture from the stream: the routing layers M2 to M7 by their
    # ASAP7 GDS numbers, not the cells' own layers nor the M8 and M9 mesh
    view.load_layout(gds, True)
    view.max_hier()
    colours = {20: 0xc04040, 30: 0x40a040, 40: 0x3070ff, 50: 0xd0a000, 60: 0x20b0b0, 70: 0xb040b0}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        layer = properties.source_layer
        properties.visible = properties.source_datatype == 0 and layer in colours
        if properties.visible:
            properties.fill_color = colours[layer]
            properties.frame_color = colours[layer]
            properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
else:
    # Read the stage's DEF with every LEF that it names
    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    stage = odb_stage if "odb_stage" in globals() else "3_place"
    view.load_layout(os.path.join(results, stage + ".def"), options, True)
    view.max_hier()

    # Show the outlines of cells and macros, the pins and the straps up to M6,
    # not the cells' own layers, which fill every row at this scale, nor the top's
    # M8 and M9 mesh, which would hide everything else
    colours = {"OUTLINE": 0x808080, "M4": 0x3070ff, "M5": 0xd0a000, "M6": 0x20b050}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        name = properties.source.split(" ")[0]
        base = name.split(".")[0]
        properties.visible = base in colours and not name.endswith(".LABEL")
        if properties.visible:
            properties.fill_color = colours[base]
            properties.frame_color = colours[base]
            properties.dither_pattern = 5
        view.set_layer_properties(iterator, properties)
        iterator.next()
view.zoom_fit()

# Keep the width near 800 pixels for the README
box = view.active_cellview().cell.dbbox()
width = 800
height = max(100, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print("picture: wrote %s (%d x %d)" % (png, width, height))
