# Layout picture from a DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
def_file = sys.argv[1]
png_file = sys.argv[2]
lef_files = sys.argv[3:]

# Read the DEF with the technology, cell and macro abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
options.lefdef_config = config
print(f"picture: reading {def_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.add_missing_layers()
view.max_hier()
view.set_config("cell-box-visible", "true")
view.zoom_fit()

# Save the picture
view.save_image(png_file, 900, 470)
print(f"picture: wrote {png_file}")
