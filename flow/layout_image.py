# usage: klayout -zz -r flow/layout_image.py -rd layout=FILE.def -rd layers=FILE.lyp -rd width=N -rd height=N -rd image=FILE.png -rd lefs="tech.lef cells.lef ..."
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
