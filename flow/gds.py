import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF"]
output = os.environ["OUTPUT"]
top = "dsc_culler"

tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# macros used by the DEF, each with its LEF abstract
with open(def_file) as text:
    components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text.read(), re.M | re.S).group(0)
used = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
macro_lefs = []
for name in sorted(used):
    lef = os.path.join(platform, "lef", name + ".lef")
    if "_ASAP7_75t_" not in name and os.path.exists(lef):
        macro_lefs.append(lef)

# layer map and reader settings of the platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs + macro_lefs
config.read_lef_with_def = False

# The standard cells come from the kit's GDS. The fakeram macros ship none, so they
# stay empty cells and are judged as black boxes by their LEF pins.
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

# every standard cell must have its drawn layout
empty = sorted(cell.name for cell in layout.each_cell()
               if "_ASAP7_75t_" in cell.name and cell.is_empty())
if empty:
    sys.exit(f"cells without a layout in the kit's GDS: {', '.join(empty[:10])}")
missing = sorted(name for name in used if "_ASAP7_75t_" not in name and layout.cell(name) is None)
if missing:
    sys.exit(f"macros missing from the layout: {', '.join(missing)}")
if layout.top_cell().name != top:
    sys.exit(f"the top cell is {layout.top_cell().name}, not {top}")

layout.write(output)
print(f"wrote {output}: {layout.cells()} cells, top {top}")
