import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1600)
