# Layout picture of a DEF, for runs/: klayout -zz -r flow/image.py -rd def=X.def -rd lefs="A.lef B.lef" -rd out=X.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

view = pya.LayoutView()
view.load_layout(def_path if False else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
width = int(globals().get("width", "1400"))
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"image: {out} {width}x{height}")
