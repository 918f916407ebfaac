import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_labels = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1600
view.save_image(image, width, max(200, int(width * box.height() / box.width())))
