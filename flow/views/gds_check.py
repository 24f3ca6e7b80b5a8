# Merged GDS check

import hashlib
import sys

import klayout.db as db


def signature(layout, cell):
    """Digest of a cell's own shapes, layer by layer, and of its placements."""
    digest = hashlib.sha256()
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    for index in layers:
        boxes = sorted((shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top)
                       for shape in cell.shapes(index).each())
        if boxes:
            digest.update(f"{layout.get_info(index)}:{boxes}".encode())
    placements = sorted((layout.cell(instance.cell_index).name, str(instance.trans)) for instance in cell.each_inst())
    digest.update(str(placements).encode())
    return digest.hexdigest()


top_path, top_name, block_name, expected, block_path = sys.argv[1:6]
expected = int(expected)

print(f"views: reading {top_path}")
layout = db.Layout()
layout.read(top_path)

faults = []
top_cell = layout.cell(top_name)
block_cell = layout.cell(block_name)
if top_cell is None:
    faults.append(f"no cell {top_name}")
if block_cell is None:
    faults.append(f"no cell {block_name}, so the block's GDS was not merged")

# Count the block's placements and its own shapes
if top_cell is not None and block_cell is not None:
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == block_cell.cell_index())
    shapes = sum(block_cell.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"views: {block_name} placed {placed} times, with {shapes} shapes of its own")
    if placed != expected:
        faults.append(f"{block_name} is placed {placed} times, not {expected}")
    if shapes == 0:
        faults.append(f"{block_name} is empty")

# Compare the merged block with the block's own final GDS. They differ when
# the block was rebuilt after this layout merged it.
if block_cell is not None:
    print(f"views: reading {block_path}")
    block_layout = db.Layout()
    block_layout.read(block_path)
    own_cell = block_layout.cell(block_name)
    if own_cell is None:
        faults.append(f"no cell {block_name} in {block_path}")
    elif signature(layout, block_cell) != signature(block_layout, own_cell):
        faults.append(f"the merged {block_name} differs from {block_path}: the block was rebuilt after this layout")
    else:
        print(f"views: the merged {block_name} equals {block_path}")

# Name the macros that carry no layout, since the kit ships them as abstracts only
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_leaf() and cell.bbox().empty())
if empty:
    print(f"views: cells without layout: {' '.join(empty)}")

for fault in faults:
    print(f"views: FAIL {fault}")
sys.exit(1 if faults else 0)
