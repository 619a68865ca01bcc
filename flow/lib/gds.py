# Stream out the final layout

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from npc_merge import merge_npc  # noqa: E402

design, def_file, gds_file = sys.argv[1:4]
lef_files = sys.argv[4].split()
gds_inputs = sys.argv[5].split()
tech_file = sys.argv[6]

# Every merged layout other than the cell library needs its LEF, or the DEF reader makes a dummy
# macro with the wrong origin and the stream places the macro elsewhere than the database
lef_names = {os.path.splitext(os.path.basename(path))[0] for path in lef_files}
missing = [path for path in lef_files if not os.path.isfile(path)]
missing += [path for path in gds_inputs
            if "sky130_fd_sc_hd" not in os.path.basename(path)
            and os.path.splitext(os.path.basename(path))[0] not in lef_names]
if missing:
    print("gds: ERROR no LEF, or a LEF that does not exist, for: " + " ".join(missing))
    sys.exit(1)

# Read the routed DEF with every LEF given by absolute path
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Empty the LEF abstracts, keeping the vias that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' and macros' layouts
for path in gds_inputs:
    print(f"gds: merging {path}")
    layout.read(path)

# Merge NPC gaps under npc.2's minimum space between abutting cells
npc_errors = merge_npc(layout, layout.cell(top_index), log=lambda line: print("gds: " + line))

# Keep the top cell and what it uses
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR cell {cell.name} is not used")
        errors += 1
errors += npc_errors
if errors:
    # No stream is left behind, so that make does not take a failed one as up to date
    if os.path.exists(gds_file):
        os.remove(gds_file)
    print(f"gds: ERROR {errors} errors, no stream written")
    sys.exit(1)
output.write(gds_file)
print(f"gds: wrote {gds_file} with 0 errors")
