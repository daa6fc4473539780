# ============================================================================
# gds.py
# DEF to GDS with the kit's cell and SRAM layouts
# ============================================================================
# klayout -b -r gds.py -rd in_def=IN.def -rd out_gds=OUT.gds -rd tech_file=KIT.lyt
#         -rd lef_files="A.lef B.lef" -rd layout_files="A.gds B.gds"
#         [-rd block_files="BLOCK.gds"]
import os

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.map_file = os.path.join(os.path.dirname(tech_file), config.map_file)
config.macro_resolution_mode = 0
config.macro_layout_files = layout_files.split()

layout = pya.Layout()
layout.read(in_def, options)

# Hardened blocks' layouts are read over their abstracts: the LEF/DEF reader
# leaves a block's cell empty even when its GDS is given with the macros
blocks = globals().get("block_files", "").split()
if blocks:
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    names = set()
    for path in blocks:
        block_layout = pya.Layout()
        block_layout.read(path)
        names.update(cell.name for cell in block_layout.top_cells())
        layout.read(path, block_options)

    # The reader places each block instance from an empty cell, so a turned
    # or mirrored block sits off its DEF location by its size. DEF puts the
    # turned outline's lower left corner at the location.
    for top in layout.top_cells():
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if cell.name not in names:
                continue
            trans = instance.trans
            turned = cell.bbox().transformed(pya.Trans(trans.rot, trans.is_mirror(), 0, 0))
            location = trans.disp
            instance.trans = pya.Trans(trans.rot, trans.is_mirror(),
                                       location.x - turned.left, location.y - turned.bottom)

tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"expected one top cell, found {[cell.name for cell in tops][:20]}")
empty = sorted({layout.cell(index).name for index in tops[0].each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    raise RuntimeError(f"cells without a layout: {' '.join(empty[:20])}")
layout.write(out_gds)
print(f"wrote {out_gds}: top {tops[0].name}, {layout.cells()} cells")
