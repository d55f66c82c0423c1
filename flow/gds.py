# ------------------------------------------------------------------------------
# gds.py    Merge of the routed DEF with the cell layouts
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd lef_files=L1,L2
#         -rd map_file=M -rd gds_files=G1,G2 -rd output=OUT

import pya

lef_list = lef_files.split(",")  # noqa: F821
gds_list = gds_files.split(",")  # noqa: F821

# ==============================================================================
# Routed design
# ==============================================================================

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file  # noqa: F821
config.lef_files = lef_list
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# ==============================================================================
# Cell layouts
# ==============================================================================

# The DEF reader leaves each library cell as an empty shell with the LEF's
# name. Its drawn layout is copied into that shell.
shells = {}
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        shells[cell.name] = cell

missing = set(shells)
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    for name, shell in shells.items():
        if name not in missing or not library.has_cell(name):
            continue
        source = library.cell(name)
        shell.copy_tree(source)
        shell.ghost_cell = False
        missing.discard(name)

# Cells with no drawing of their own (the SRAM bit-cell shells named in the
# platform) are allowed; any other missing layout stops the merge.
missing = {name for name in missing if not name.startswith("RM_IHPSG13_1P_BITKIT")}
if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(missing)))

layout.write(output)  # noqa: F821
print(f"wrote {output} with {len(shells)} cells")  # noqa: F821
