# Merge NPC gaps under the minimum space in a streamed layout
#
# Two abutting cells can leave their NPC shapes closer than npc.2's 0.27 um (an o21ai_0 beside an
# and2_0, whose NPC steps 0.16 um in from its left edge, in run r19), and the rule asks for such
# shapes to be merged by hand. Each gap under 0.27 um becomes an NPC rectangle in the top cell, which
# must keep 0.09 um from every licon on diffusion or tap (licon.4). A gap that is left after three
# passes, or a patch that comes too near such a licon, is an error.
#
# Run alone on a GDS, it reports and exits 1 on an error:
#     python3 flow/lib/npc_merge.py IN.gds TOP [OUT.gds]

import sys

import klayout.db as db

NPC = (95, 20)
LICON = (66, 44)
DIFF = (65, 20)
TAP = (65, 44)
NPC_SPACE = 0.27
LICON_SPACE = 0.09
PASSES = 3


def merge_npc(layout, top_cell, log=print, skipped_cells="sky130_sram_*"):
    """Add NPC patches to top_cell, and return the number of errors"""
    to_dbu = lambda um: int(round(um / layout.dbu))
    npc_layer = layout.layer(*NPC)

    # The SRAMs' own layouts are the kit's and are left as they are
    shapes = top_cell.begin_shapes_rec(npc_layer)
    if skipped_cells:
        shapes.unselect_cells(skipped_cells)
    npc = db.Region(shapes)
    npc.merge()
    patches = db.Region()
    for attempt in range(PASSES):
        gaps = npc.space_check(to_dbu(NPC_SPACE))
        if gaps.is_empty():
            break
        boxes = db.Region([db.Box(pair.bbox()) for pair in gaps.each()])
        patches += boxes
        npc = (npc + boxes).merged()
        log(f"npc: pass {attempt + 1}: {gaps.count()} gaps under {NPC_SPACE} um")
    left = npc.space_check(to_dbu(NPC_SPACE)).count()
    if left:
        log(f"npc: ERROR {left} gaps under {NPC_SPACE} um left after {PASSES} passes")
    patches.merge()

    conflicts = 0
    for patch in patches.each():
        box = patch.bbox()
        log(f"npc: patch {box.to_dtype(layout.dbu)}")
        near = box.enlarged(to_dbu(LICON_SPACE), to_dbu(LICON_SPACE))
        licon = db.Region(top_cell.begin_shapes_rec_touching(layout.layer(*LICON), near))
        difftap = db.Region(top_cell.begin_shapes_rec_touching(layout.layer(*DIFF), near))
        difftap += db.Region(top_cell.begin_shapes_rec_touching(layout.layer(*TAP), near))
        contacts = licon & difftap
        patch_region = db.Region(patch)
        if not (contacts & patch_region).is_empty() or \
                not contacts.separation_check(patch_region, to_dbu(LICON_SPACE)).is_empty():
            log(f"npc: ERROR patch {box.to_dtype(layout.dbu)} comes within {LICON_SPACE} um "
                "of a licon on diffusion or tap")
            conflicts += 1
    for patch in patches.each():
        top_cell.shapes(npc_layer).insert(patch)
    log(f"npc: {patches.count()} patches, {left} gaps left, {conflicts} licon conflicts")
    return left + conflicts


if __name__ == "__main__":
    layout = db.Layout()
    layout.read(sys.argv[1])
    errors = merge_npc(layout, layout.cell(sys.argv[2]))
    if len(sys.argv) > 3 and not errors:
        layout.write(sys.argv[3])
    sys.exit(1 if errors else 0)
