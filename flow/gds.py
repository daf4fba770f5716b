import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]

# the SRAM view of the kit is an abstract without a layout of its own
sram = os.environ.get("SRAM_CELL", "fakeregfile_128x64")
allowed_empty = {sram}
flavours = ("R", "L", "SL")

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours] + \
    [f"{platform}/lef/{sram}.lef"]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# each macro of the LEF that the DEF placed takes its drawn layout from the kit's GDS
macros = set()
for lef in config.lef_files:
    with open(lef) as handle:
        macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
missing = {layout.cell(index).name for index in top.called_cells()} & macros
for flavour in flavours:
    library = db.Layout()
    library.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")
    if library.dbu != layout.dbu:
        sys.exit(f"database units differ: {library.dbu} against {layout.dbu}")
    for name in sorted(missing):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        missing.discard(name)

unknown = missing - allowed_empty
if unknown:
    sys.exit(f"no layout for {len(unknown)} cells, first {sorted(unknown)[0]}")
for name in missing:
    layout.cell(name).clear()
    print(f"{name}: left empty")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top.each_inst()))} instances, "
      f"{len(list(layout.each_cell()))} cells")
