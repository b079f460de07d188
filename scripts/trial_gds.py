import os

import pya

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
masters = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Macros and cells take their layouts from the kit, so the region's stacked vias meet the real
# SRAM metal.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = pdk + "/libs.tech/klayout/tech/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.produce_lef_pins = False
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + [
    pdk + "/libs.ref/sg13g2_sram/lef/" + master + ".lef" for master in masters
]
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [pdk + "/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [
    pdk + "/libs.ref/sg13g2_sram/gds/" + master + ".gds" for master in masters
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# REGION
x0, y0, x1, y1 = [float(value) for value in region.split(",")]
box = pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
clip_index = layout.clip(top.cell_index(), box)
clip = layout.cell(clip_index)
clip.name = top_name

save = pya.SaveLayoutOptions()
save.add_cell(clip_index)
layout.write(gds_file, save)
print("trial GDS %s: %s, %d shapes" % (gds_file, box.to_s(), sum(1 for _ in clip.begin_shapes_rec(0))))
