# GDS of gmc: klayout -zz -rd def=DEF -rd out=GDS -rd platform=ASAP7_PLATFORM_DIR -r scripts/gds_merge.py

import glob
import os
import sys

import pya

def_file = globals().get("def")
out_file = globals().get("out")
platform = globals().get("platform")
if not def_file or not out_file or not platform:
    sys.exit("gds_merge: give def, out and platform with -rd")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF views
# The technology file's LEF paths count from the DEF's folder, and a DEF read
# from elsewhere loses its vias with only a warning, so every LEF is named here
# by its full path.
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
macros = ("fakeram_256x128", "fakeram_256x64")
lef_files += [os.path.join(lef_dir, name + ".lef") for name in macros]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Cell layouts
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)

# The SRAM macros have no GDS in the kit. They stay empty cells, which the DRC and LVS
# decks take as black boxes drawn from their LEF pins. Drawing the LEF abstract into the
# cell instead puts its supply and signal pins 24 nm apart on M4, which the deck flags.
top = layout.top_cell()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name in macros:
        print("gds_merge: %s left empty, a black box" % cell.name)
    else:
        missing.append(cell.name)

print("gds_merge: top cell %s, %d cells" % (top.name, layout.cells()))
layout.write(out_file)
print("gds_merge: wrote %s" % out_file)
if missing:
    sys.exit("gds_merge: no layout for %s" % " ".join(missing))
