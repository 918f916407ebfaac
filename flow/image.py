import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_labels = False

view = pya.LayoutView(True)
view.load_layout(design, options, True)
# fillers, decaps and taps cover the rows and hide the wiring, so they are left out of the picture
layout = view.active_cellview().layout()
top = view.active_cellview().cell
hidden = [inst for inst in top.each_inst() if re.match(r"(FILLER|DECAP|TAPCELL)", inst.cell.name)]
for inst in hidden:
  inst.delete()
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1600
view.save_image(image, width, max(200, int(width * box.height() / box.width())))
