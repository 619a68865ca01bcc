# Write the NPC merge's cases: two NPC shapes 0.16 um apart, which the merge must join, and the same
# with a licon on diffusion 0.05 um beyond the end of the gap, which the merge must refuse
#     python3 tests/cases/npc_merge/make_cases.py FOLDER

import os
import sys

import klayout.db as db


def write_case(path, with_licon):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    npc = layout.layer(95, 20)
    top.shapes(npc).insert(db.DBox(0.0, 0.0, 1.0, 1.0))
    top.shapes(npc).insert(db.DBox(1.16, 0.0, 2.0, 1.0))
    if with_licon:
        top.shapes(layout.layer(65, 20)).insert(db.DBox(0.9, 1.0, 1.3, 1.4))
        top.shapes(layout.layer(66, 44)).insert(db.DBox(1.0, 1.05, 1.17, 1.22))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write_case(os.path.join(folder, "gap.gds"), False)
write_case(os.path.join(folder, "licon.gds"), True)
