import sys
import time

import pya as db

if "released_gds" not in globals():
    released_gds, released_merged, eco_merged, out_gds = sys.argv[1:5]
start = time.time()

# routing layers, by GDS number; the metal ones carry fill on datatype 22
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
vias = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}
routing = set(metals.values()) | set(vias.values())
FILL = 22

# The released GDS keeps its cells, seal ring, base-layer fill and TopMetal fill as they are. Only
# the top cell's wiring on Metal1 to Metal5 is taken from the change's stream.
layout = db.Layout()
layout.read(released_gds)
top = layout.top_cell()
dbu = layout.dbu


def nm(value):
    return int(round(value / dbu))


def top_shapes(source, number, datatype):
    index = source.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(source.top_cell().shapes(index))


def all_shapes(source, number, datatype, box):
    """The layer's shapes touching box, in the top cell and the cells below it, vias' pads among them."""
    index = source.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(source.top_cell().begin_shapes_rec_touching(index, box))


released = db.Layout()
released.read(released_merged)
changed = db.Layout()
changed.read(eco_merged)
if changed.top_cell().name != top.name or released.top_cell().name != top.name:
    raise RuntimeError("eco fill: the three layouts do not share their top cell")

pairs = set()
for source in (layout, changed):
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.layer in routing and info.datatype != FILL:
            pairs.add((info.layer, info.datatype))
for number, datatype in sorted(pairs):
    target = layout.layer(number, datatype)
    top.shapes(target).clear()
    index = changed.find_layer(number, datatype)
    if index is not None:
        top.shapes(target).insert(changed.top_cell().shapes(index))

# The stream places every via as an instance of a via cell (VIA_*), so the top cell's via
# instances are the change's too: released vias left in place would join pins that the change
# separates, and the change's new vias would be missing.
placed = [inst.cell_inst.dup() for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")]
top.clear_insts()
for array in placed:
    top.insert(array)
via_cells = {}
via_count = 0
for inst in changed.top_cell().each_inst():
    name = inst.cell.name
    if not name.startswith("VIA_"):
        continue
    if name not in via_cells:
        cell = layout.cell(name)
        if cell is None:
            cell = layout.create_cell(name)
            cell.copy_tree(inst.cell)
        via_cells[name] = cell.cell_index()
    array = inst.cell_inst.dup()
    array.cell_index = via_cells[name]
    top.insert(array)
    via_count += 1
print(f"eco fill: {via_count} via instances of {len(via_cells)} kinds from the change's stream")

# areas kept free of metal fill, as the release's fill keeps them
memories = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        memories.insert(instance.bbox())
# the release's fill lattice starts at the chip area of the seal ring
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 4)))
frame = seal.bbox() if not seal.is_empty() else top.bbox()
trans = db.Region(top.begin_shapes_rec(layout.layer(26, 0)))

# Metal fill within 0.5 um of a new wire or via pad goes, and the area around every changed wire is
# filled again with the release's squares on its 5 um lattice, clear of wires and of the pads of
# the via cells, whose metal lies below the top cell. Metal1 is only cleared, since its fill keeps
# out of the standard cells.
squares = {"Metal2": 4.2, "Metal3": 3.4, "Metal4": 3.0, "Metal5": 3.0}
pitch = nm(5.0)
for name, number in metals.items():
    before = top_shapes(released, number, 0)
    after = top_shapes(layout, number, 0)
    difference = (before ^ after).merged()
    fill_layer = layout.layer(number, FILL)
    fill = db.Region(top.shapes(fill_layer))
    if difference.is_empty():
        print(f"eco fill: {name:8s} unchanged, {fill.count()} fill shapes kept")
        continue
    reach = difference.sized(nm(5.0)).bbox()
    before_all = all_shapes(released, number, 0, reach)
    after_all = all_shapes(layout, number, 0, reach)
    removed = fill.interacting((after - before).sized(nm(0.5)) + (after_all - before_all).sized(nm(0.5)))
    kept = fill - removed
    added = db.Region()
    if name in squares:
        area = difference.sized(nm(5.0)).merged()
        pins = top_shapes(layout, number, 2)
        blocked = ((after + after_all).sized(nm(0.5)) + pins.sized(nm(0.5)) + kept.sized(nm(0.5))
                   + top_shapes(layout, number, 23) + top_shapes(layout, number, 24) + top_shapes(layout, 160, 0)
                   + memories.sized(nm(0.5)) + trans.sized(nm(1.05)))
        free = area - blocked
        box = area.bbox()
        side = nm(squares[name])
        lattice = db.Region()
        x0 = frame.left + (box.left - frame.left) // pitch * pitch
        y0 = frame.bottom + (box.bottom - frame.bottom) // pitch * pitch
        for x in range(x0, box.right, pitch):
            for y in range(y0, box.top, pitch):
                lattice.insert(db.Box(x, y, x + side, y + side))
        added = lattice.inside(free)
    top.shapes(fill_layer).clear()
    top.shapes(fill_layer).insert(kept)
    top.shapes(fill_layer).insert(added)
    print(f"eco fill: {name:8s} {difference.area() * dbu * dbu:.1f} um2 of wiring changed, "
          f"{removed.count()} fill shapes removed, {added.count()} added")

layout.write(out_gds)
print(f"eco fill: wrote {out_gds} in {time.time() - start:.0f} s")
