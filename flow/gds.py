# GDS from the final DEF

import os

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["L", "R", "SL"]
out = os.path.join(build, level)

# Read the DEF with the kit's layer map and every LEF that placed it
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lefs += [os.path.join(kit, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeram7_128x64")]
names = partitions.split()
lefs += [os.path.join(build, name, "views", f"{name}.lef") for name in names]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), options)
top = layout.top_cell()
print(f"Read {out}/final.def: top cell {top.name}")

# Replace each cell's abstract with its layout from the kit or a partition's GDS
sources = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
sources += [os.path.join(build, name, "final.gds") for name in names]
filled = set()
for path in sources:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in filled:
            continue
        target.clear()
        target.copy_tree(cell)
        filled.add(cell.name)
    print(f"Merged {path}")

# Every instantiated cell but the DEF's vias and the SRAMs, which the kit ships without layout,
# must have one now
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in filled and not cell.name.startswith(("fakeram", "VIA_")):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)))

layout.write(os.path.join(out, "final.gds"))
print(f"Wrote {out}/final.gds")
