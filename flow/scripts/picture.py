import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 600)
