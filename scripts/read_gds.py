import argparse
import sys

import klayout.db as db

# GDS numbers of the kit's metal layers, as the kit's KLayout technology maps them
METALS = {f"M{index}": number for index, number in enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], start=1)}

parser = argparse.ArgumentParser(description="Read a hand-off GDS back and check its cells and layers.")
parser.add_argument("gds_file")
parser.add_argument("top", help="expected top cell")
parser.add_argument("--top-metal", required=True, choices=sorted(METALS), help="highest metal that the level draws")
parser.add_argument("--cell", help="a block that the top must place")
parser.add_argument("--instances", type=int, default=1, help="how many times the top places that block")
arguments = parser.parse_args()


def fail(reason):
    print(f"GDS read-back of {arguments.top}: FAIL ({reason})")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(arguments.gds_file)
except Exception as error:
    fail(f"cannot read {arguments.gds_file}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    fail(f"top cells are {tops or 'none'}, not {arguments.top}")
top = layout.top_cell()
print(f"GDS {arguments.gds_file}")
print(f"  top cell {top.name}, {layout.cells()} cells, {layout.dbu} um per unit")
print(f"  extent {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um at ({top.dbbox().left:.3f}, {top.dbbox().bottom:.3f})")

# placed blocks
if arguments.cell:
    block = layout.cell(arguments.cell)
    if block is None:
        fail(f"no cell {arguments.cell}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == arguments.cell)
    if placed != arguments.instances:
        fail(f"{top.name} places {arguments.cell} {placed} times, not {arguments.instances}")
    if block.is_empty():
        fail(f"{arguments.cell} has no layout")
    print(f"  {arguments.cell} placed {placed} times, with its own layout")

# The SRAM macro has no layout in the kit, so its cell stands empty.
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
if empty:
    print(f"  cells without layout: {' '.join(empty)}")

# layers
drawn = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.bbox_per_layer(index).empty():
        drawn[(info.layer, info.datatype)] = index
print(f"  {len(drawn)} layers drawn: {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(drawn))}")

highest = int(arguments.top_metal[1:])
for name, number in METALS.items():
    present = (number, 0) in drawn
    if int(name[1:]) <= highest and not present:
        fail(f"nothing drawn on {name} ({number}/0)")
    if int(name[1:]) > highest and present:
        fail(f"shapes on {name} ({number}/0), above {arguments.top_metal}")
print(f"  metals M1 to {arguments.top_metal} drawn, none above")
print(f"GDS read-back of {arguments.top}: PASS")
