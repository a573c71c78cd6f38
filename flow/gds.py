# GDS of Shama-PFB

import os
import re
import sys

import klayout.db as pya


def need_env(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"{name} is not set")
    return value


def need_file(path):
    if not os.access(path, os.R_OK):
        sys.exit(f"cannot read {path}")
    return os.path.abspath(path)


kit_dir = os.path.join(need_env("FLOW_HOME"), "platforms", "asap7")
def_file = need_file(need_env("DEF"))
gds_file = need_env("GDS")
top_name = os.environ.get("TOP", "shama_pfb")
flavours = ("R", "L", "SL")

# Read the DEF with every LEF named by its full path
# The platform's layer map stays, but its LEF path counts from the DEF's folder, and a via that the
# reader can't find is dropped with only a warning.
lef_files = [need_file(os.path.join(kit_dir, "lef", "asap7_tech_1x_201209.lef"))]
lef_files += [need_file(os.path.join(kit_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef")) for tag in flavours]
lef_files.append(need_file(os.path.join(kit_dir, "lef", os.environ.get("SRAM_MASTER", "fakeram_256x128") + ".lef")))
cell_gds = [need_file(os.path.join(kit_dir, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds")) for tag in flavours]

technology = pya.Technology()
technology.load(need_file(os.path.join(kit_dir, "KLayout", "asap7.lyt")))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
options.lefdef_config = config

print(f"gds: reading {def_file}", flush=True)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"the DEF has no cell {top_name}")

# List the vias that the routes use
with open(def_file) as stream:
    text = stream.read()
routes = text[text.find("\nSPECIALNETS"):]
layer_names = {layer.name for layer in layout.layer_infos()}
used_vias = set(re.findall(r"\)\s+([A-Za-z_][\w]*)", routes)) - {"NEW", "MASK", "DO", "STEP", "END", "RECT", "VIRTUAL"} - layer_names
missing_vias = sorted(name for name in used_vias
                      if layout.cell(f"VIA_{name}") is None or layout.cell(f"VIA_{name}").is_empty())
if missing_vias:
    sys.exit(f"vias used in the DEF but not built: {missing_vias[:10]}")
via_count = sum(inst.cell_inst.size() for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
print(f"gds: {len(used_vias)} kinds of via, {via_count} placements", flush=True)

# Replace the LEF views of the cells by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Keep only what the top uses
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(layout.cell(top_name))

# The SRAM has no layout in the kit, so it stays an empty cell, as in the stock flow
allowed_empty = re.compile(r"fakeram.*")
empty = sorted(cell.name for cell in final.each_cell()
               if cell.cell_index() != final_top.cell_index() and cell.is_empty())
unexpected = [name for name in empty if not allowed_empty.fullmatch(name)]
if unexpected:
    sys.exit(f"cells without a layout: {unexpected[:10]}")
orphans = [cell.name for cell in final.each_cell()
           if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"cells outside the top: {orphans[:10]}")
print(f"gds: {final.cells()} cells, empty by design: {', '.join(empty) or 'none'}", flush=True)

os.makedirs(os.path.dirname(os.path.abspath(gds_file)), exist_ok=True)
final.write(gds_file)
print(f"gds: wrote {gds_file}, {os.path.getsize(gds_file) / 1e6:.1f} MB", flush=True)
