import collections
import os
import re
import sys

import klayout.db as db

design = os.environ["TOP"]
platform = os.environ["PLATFORM_DIR"]
flavours = os.environ["VT_FLAVOURS"].split()
macros = os.environ["MACROS"].split()
def_file, gds_file = sys.argv[1:3]

# reader settings and layer map of the platform; LEF paths are given in full, because the technology
# file counts its own from the DEF's folder and the vias would be lost with only a warning
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# placement blockages and regions are no mask layers, and the map has no number for them
config.produce_placement_blockages = False
config.produce_regions = False

# cells are left as ghost cells, which the kit's GDS fills in; the memories have no GDS in the kit, so they
# stay empty cells under their LEF names and are read as black boxes
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# a ghost cell is not written, so the memories become plain empty cells
for cell in layout.each_cell():
    if cell.is_ghost_cell() and cell.name in macros:
        cell.ghost_cell = False

# the kit's other cells go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# pins also go to the drawn metal, so that a port stays whole where its pin reaches past its wire
pin_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == config.pins_datatype and info.layer not in pin_layers:
        pin_layers[info.layer] = index
for number, index in pin_layers.items():
    drawn = layout.layer(number, config.routing_datatype)
    top.shapes(drawn).insert(top.shapes(index), db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths)

layout.write(gds_file)

# the written file must open and hold every component of the DEF, each with drawn content but the memories
with open(def_file) as handle:
    text = handle.read()
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
if section is None:
    sys.exit(f"no COMPONENTS section in {def_file}")
expected = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
if sum(expected.values()) != int(section.group(1)):
    sys.exit(f"{def_file} declares {section.group(1)} components and lists {sum(expected.values())}")

written = db.Layout()
written.read(gds_file)
top = written.cell(design)
if top is None or len(written.top_cells()) != 1:
    sys.exit(f"{gds_file} does not have {design} as its only top cell")
found = collections.Counter()
for instance in top.each_inst():
    found[instance.cell.name] += instance.size()

problems = []
for master in sorted(expected):
    if found[master] != expected[master]:
        problems.append(f"{master}: {found[master]} instances in the GDS, {expected[master]} in the DEF")
for cell in written.each_cell():
    if cell.is_ghost_cell():
        problems.append(f"{cell.name} is referenced but not defined")
empty = sorted(cell.name for cell in written.each_cell() if cell.is_empty() and cell.name in expected)
for name in empty:
    if name not in macros:
        problems.append(f"{name} has no layout")
if problems:
    sys.exit("\n".join(problems))

print(f"gds {gds_file}")
print(f"gds_instances {sum(found[master] for master in expected)}")
print(f"gds_cell_masters {len(expected)}")
print(f"gds_black_boxes {' '.join(empty)}")
print(f"gds_pin_layers {' '.join(str(number) for number in sorted(pin_layers))}")
