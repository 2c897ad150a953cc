# Layout picture of a placed level
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd png=Y.png -rd lefs="a.lef b.lef"
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Read the DEF with the technology, cell and macro LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
view.load_layout(def_file, options, True)

# Show every level of the hierarchy, scaled to the picture
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 900)
print(f"picture: wrote {png}")
