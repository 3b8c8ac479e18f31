import argparse
import hashlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a level's GDS for the hand-off, with its hardened partitions' current layout.")
parser.add_argument("--top", required=True)
parser.add_argument("--gds", required=True, help="the level's streamed GDS")
parser.add_argument("--partition", action="append", default=[], metavar="GDS",
                    help="a hardened partition's own GDS, whose top cell replaces the cell of that name")
parser.add_argument("--macro", action="append", default=[], help="cells that must hold a layout")
parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--out", required=True)
args = parser.parse_args()


def digest(cell):
    """Shapes and instances of one cell, with its children by name."""
    layout = cell.layout()
    text = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            text.update(f"{layout.get_info(index)}:{';'.join(shapes)}\n".encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                       for inst in cell.each_inst())
    text.update("\n".join(instances).encode())
    return text.hexdigest()


def transfer(source, target):
    """Copies a cell's shapes and instances into another layout, whose cells of the same names it uses."""
    layout = target.layout()
    for index in source.layout().layer_indexes():
        target.shapes(layout.layer(source.layout().get_info(index))).insert(source.shapes(index))
    for inst in source.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = layout.cell(source.layout().cell(inst.cell_index).name).cell_index()
        target.insert(array)


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None or [cell.name for cell in layout.top_cells()] != [args.top]:
    sys.exit(f"{args.gds} has top cells {[cell.name for cell in layout.top_cells()]}, not only {args.top}")

# The level's GDS holds the partition as it was when the level was streamed. The
# partition's own GDS replaces it, and every cell that both files hold must be equal,
# since one copy is kept.
errors = []
for path in args.partition:
    source = db.Layout()
    source.read(path)
    if len(source.top_cells()) != 1:
        sys.exit(f"{path} has {len(source.top_cells())} top cells")
    partition = source.top_cells()[0]
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{path} has a database unit of {source.dbu}, {args.gds} of {layout.dbu}")
    target = layout.cell(partition.name)
    if target is None:
        sys.exit(f"{args.gds} holds no cell {partition.name}")
    state = "equal to" if digest(target) == digest(partition) else "replaced by"
    print(f"{partition.name} in {args.gds}: {state} {path}")

    called = set(partition.called_cells())
    for child_index in source.each_cell_bottom_up():
        if child_index not in called:
            continue
        child = source.cell(child_index)
        existing = layout.cell(child.name)
        if existing is None:
            transfer(child, layout.create_cell(child.name))
        elif digest(existing) != digest(child):
            errors.append(f"cell {child.name} differs between {args.gds} and {path}")
    target.clear()
    transfer(partition, target)
    if digest(target) != digest(partition):
        errors.append(f"{partition.name} differs from {path} after the copy")
layout.cleanup()

for name in args.macro:
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        errors.append(f"cell {name} has no layout")
if errors:
    sys.exit("\n".join(errors))

# layers drawn past the outline
tolerance = 0.0005
width, height = args.size
for index in layout.layer_indexes():
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    over = [box.left < -tolerance, box.bottom < -tolerance, box.right > width + tolerance, box.top > height + tolerance]
    if any(over):
        print(f"outside the outline: layer {layout.get_info(index)} reaches {box}, outline (0,0;{width:g},{height:g})")

# without the write time, so that the same layout gives the same checksum
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"{args.out}: top cell {args.top}, {layout.cells()} cells")
