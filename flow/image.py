import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["MDS_DEF"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("inst-color", "#b0b0b0")
view.set_config("min-inst-label-size", "100000")

# macros and cells as outlines, the grid layers and pins in colour
colours = {"Metal5": 0x3060c0, "TopMetal1": 0xc08020, "TopMetal2": 0xc02020, "Metal2": 0x20a020,
           "Metal3": 0x20a020, "PLACEMENT_BLK": 0xa0a0a0, "OUTLINE": 0xc8c8c8, "REGIONS": 0x8000c0}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    base = name
    if base not in colours:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colours[base]
    properties.frame_color = colours[base]
    properties.dither_pattern = 1 if base in ("OUTLINE", "REGIONS") else 5
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(os.environ["MDS_IMAGE"], int(os.environ.get("MDS_WIDTH", "1600")),
                int(int(os.environ.get("MDS_WIDTH", "1600")) / 1.45))
