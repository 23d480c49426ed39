# KLayout rendering of a DEF with the kit's and the project's LEF views
import os
import pya

flow = os.environ["FLOW_HOME"]
lef_dir = flow + "/platforms/asap7/lef/"
lefs = [lef_dir + "asap7_tech_1x_201209.lef"]
lefs += [lef_dir + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [lef_dir + "%s.lef" % name for name in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")]
lefs += ["views/lundy_pll.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(out_file, 1600, 1000)
