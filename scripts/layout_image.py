import os

import pya

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
masters = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = pdk + "/libs.tech/klayout/tech/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + [
    pdk + "/libs.ref/sg13g2_sram/lef/" + master + ".lef" for master in masters
]

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(pdk + "/libs.tech/klayout/tech/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png_file, int(width), int(height))
