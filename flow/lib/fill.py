import bisect
import re
import resource
import sys
import time

import pya as db

if "in_gds" not in globals():
    in_gds, in_def, out_gds = sys.argv[1:4]
threads = int(globals().get("threads", 4))
start = time.time()

layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()
dbu = layout.dbu


def nm(value):
    return int(round(value / dbu))


def layers(*specs):
    return [layout.layer(number, datatype) for number, datatype in specs]


def shapes_of(specs, cell=None, only=None, skip=None, depth=None, area=None):
    cell = cell or top
    if area is None:
        iterator = db.RecursiveShapeIterator(layout, cell, layers(*specs))
    else:
        iterator = db.RecursiveShapeIterator(layout, cell, layers(*specs), area, False)
    if only is not None:
        iterator.unselect_all_cells()
        iterator.select_cells(list(set(only).union(*[layout.cell(index).called_cells() for index in only])))
    if skip is not None:
        iterator.unselect_cells(skip)
    if depth is not None:
        iterator.max_depth = depth
    return iterator


def region(specs, **options):
    return db.Region(shapes_of(specs, **options))


# process-monitor keep-out, a hard placement blockage that also blocks Metal1 to Metal5
units = 1000
placement = db.Region()
routing = {}
statement = ""
in_blockages = False
with open(in_def) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("BLOCKAGES"):
            in_blockages = True
        elif in_blockages:
            if line.startswith("END BLOCKAGES"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            scale = 1.0 / (units * dbu)
            rects = re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            boxes = [db.Box(*[int(round(int(value) * scale)) for value in rect]) for rect in rects]
            words = statement.split()
            if "PLACEMENT" in words and "SOFT" not in words and "PARTIAL" not in words:
                placement.insert(boxes)
            elif "LAYER" in words:
                routing.setdefault(words[words.index("LAYER") + 1], db.Region()).insert(boxes)
            statement = ""
keep_out = placement.merged()
for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    keep_out &= routing.get(name, db.Region())
if keep_out.is_empty():
    raise RuntimeError(f"fill: no area in {in_def} is blocked for cells and for Metal1 to Metal5")

# cell classes
device_layers = layers((1, 0), (5, 0), (6, 0), (14, 0), (31, 0), (189, 4))
seal_layer = layout.layer(39, 0)
memories = []
pad_cells = []
standard_cells = []
seal_cells = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.bbox_per_layer(seal_layer).empty():
        seal_cells.append(index)
    elif re.match(r"RM_IHPSG13_", cell.name):
        memories.append(index)
    elif re.match(r"(sg13g2_(IOPad\w*|Corner|Filler\d+)|bondpad_\w+)$", cell.name):
        pad_cells.append(index)
    elif any(not cell.bbox_per_layer(layer).empty() for layer in device_layers):
        standard_cells.append(index)
macros = memories + pad_cells
from_masters = macros + standard_cells
placements = {}
for index in from_masters + seal_cells:
    for parent in layout.cell(index).each_parent_inst():
        if parent.parent_cell_index() == top.cell_index():
            placements.setdefault(index, []).extend(parent.child_inst().cell_inst.each_cplx_trans())


def placed(specs, cells):
    result = db.Region()
    for index in cells:
        shapes = region(specs, cell=layout.cell(index))
        for transformation in placements.get(index, []):
            result += shapes.transformed(transformation)
    return result.merged()


def elsewhere(specs):
    in_top = any(not top.shapes(layer).is_empty() for layer in layers(*specs))
    return in_top or any(not layout.cell(index).bbox_per_layer(layer).empty() for index in top.each_child_cell()
                         if index not in from_masters + seal_cells for layer in layers(*specs))


outline = layout.insert_layer(db.LayerInfo())
boxes = {index: layout.cell(index).bbox() for index in from_masters}
for index, box in boxes.items():
    layout.cell(index).shapes(outline).insert(box)

# seal ring, chip area and keep-outs
seal = placed([(39, 0)], seal_cells)
if seal.is_empty():
    raise RuntimeError(f"fill: {in_gds} has no seal ring (39/0)")
inside = seal.holes().sized(-nm(5.0))
chip = placed([(39, 4)], seal_cells)
if chip.is_empty():
    chip = db.Region(top.bbox())
frame = chip.bbox()
memory_outline = placed([(189, 4)], memories)
pads = (placed([(189, 4)], pad_cells) + placed([(41, 0)], pad_cells)).merged()
base = inside - keep_out.sized(nm(1.0)) - pads.sized(nm(2.0))

# density windows as the kit's deck places them, with a last row and column flush with the top
# and right edges
window = nm(800.0)
step = nm(400.0)


def window_starts(low, high):
    count = max(1 + (high - low - window) // step, 1)
    starts = [low + index * step for index in range(count)]
    if high - low > window + (count - 1) * step:
        starts.append(high - window)
    return starts


window_x = window_starts(frame.left, frame.right)
window_y = window_starts(frame.bottom, frame.top)
cuts_x = sorted(set(window_x + [x + window for x in window_x]))
cuts_y = sorted(set(window_y + [y + window for y in window_y]))
raster = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(cuts_x, cuts_x[1:]) for y0, y1 in zip(cuts_y, cuts_y[1:])]
density_layers = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
}
areas = {name: {cell: 0.0 for cell in raster} for name in density_layers}


def raster_cell(point):
    column = min(max(bisect.bisect_right(cuts_x, point.x) - 1, 0), len(cuts_x) - 2)
    row = min(max(bisect.bisect_right(cuts_y, point.y) - 1, 0), len(cuts_y) - 2)
    return db.Box(cuts_x[column], cuts_y[row], cuts_x[column + 1], cuts_y[row + 1])


def add_area(name, box, value):
    areas[name][raster_cell(box.center())] += value


# Tiles are 200 um, a whole number of every fill pitch and a divisor of the window step. No fill
# pattern then straddles a tile edge, and only the last row and column of windows cut a tile.
tile = nm(200.0)
right_part = db.Box(cuts_x[-1] - window, frame.bottom, frame.right, frame.top)
top_part = db.Box(frame.left, cuts_y[-1] - window, frame.right, frame.top)
processor = db.TilingProcessor()
processor.threads = threads
processor.dbu = dbu
processor.tile_size(tile * dbu, tile * dbu)
processor.tile_origin(frame.left * dbu, frame.bottom * dbu)
processor.tiles(-(-frame.width() // tile), -(-frame.height() // tile))
processor.tile_border(5.0, 5.0)
processor.var("right_part", right_part)
processor.var("top_part", top_part)
processor.var("corner_part", right_part & top_part)
keep = []

fill_layout = db.Layout()
fill_layout.dbu = dbu
fill_top = fill_layout.create_cell(top.name)
pattern_layer = fill_layout.layer(0, 0)


class Fill(db.TileOutputReceiver):
    def __init__(self, fill_layer):
        self.fill_layer = fill_layer

    def put(self, ix, iy, tile_box, shapes, dbu, clip):
        fill_top.shapes(self.fill_layer).insert(shapes)


class Area(db.TileOutputReceiver):
    def __init__(self, name, sign=1):
        self.name = name
        self.sign = sign

    def put(self, ix, iy, tile_box, values, dbu, clip):
        whole, right, upper, corner = values
        parts = [(tile_box, whole - right - upper + corner), (tile_box & right_part, right - corner),
                 (tile_box & top_part, upper - corner), (tile_box & right_part & top_part, corner)]
        for box, value in parts:
            if not box.empty() and value:
                add_area(self.name, box, self.sign * value)


def source(name, value):
    keep.append(value)
    processor.input(name, value)


def output(name, receiver):
    keep.append(receiver)
    processor.output(name, receiver)


def lattice(box, pitch):
    unit = fill_layout.create_cell(f"unit{fill_layout.cells()}")
    unit.shapes(pattern_layer).insert(db.Box(*[nm(value) for value in box]))
    array = fill_layout.create_cell(f"array{fill_layout.cells()}")
    columns = frame.width() // nm(pitch[0]) + 1
    rows = frame.height() // nm(pitch[1]) + 1
    array.insert(db.CellInstArray(unit.cell_index(), db.Trans(frame.p1 - db.Point()), db.Vector(nm(pitch[0]), 0),
                                  db.Vector(0, nm(pitch[1])), columns, rows))
    return db.RecursiveShapeIterator(fill_layout, array, pattern_layer)


def parts(shapes):
    return (f"[{shapes}.area(_tile.bbox), (_tile.bbox & right_part).empty ? 0 : {shapes}.area(_tile.bbox & right_part),"
            f" (_tile.bbox & top_part).empty ? 0 : {shapes}.area(_tile.bbox & top_part),"
            f" (_tile.bbox & corner_part).empty ? 0 : {shapes}.area(_tile.bbox & corner_part)]")


# Routing, vias and the seal ring are measured in the tiles, standard cells and macros from their
# masters. A wire over a cell's own shape is taken off again, because the rails and via pads lie on
# the cells' Metal1.
macro_area = (memory_outline + pads).merged()
routed_over_macros = {}


class Collect(db.TileOutputReceiver):
    def __init__(self, name):
        routed_over_macros[name] = db.Region()
        self.name = name

    def put(self, ix, iy, tile_box, shapes, dbu, clip):
        routed_over_macros[self.name].insert(shapes)


source("cells", db.RecursiveShapeIterator(layout, top, outline))
source("trans", shapes_of([(26, 0)]))
source("macro_area", macro_area)
source("metal_allowed", base - memory_outline.sized(nm(0.5)))
scripts = {}
for name, (plus, minus) in density_layers.items():
    key = name.lower()
    source(key, shapes_of(plus, skip=from_masters))
    source(f"{key}_slit", shapes_of(minus, skip=from_masters))
    output(f"{key}_area", Area(name))
    output(f"{key}_fill_area", Area(name))
    output(f"{key}_over_macros", Collect(name))
    scripts[name] = f"""
        var drawn = {key} - {key}_slit;
        _output({key}_area, {parts("drawn")});
        _output({key}_over_macros, drawn.interacting(macro_area) & macro_area);
    """
    in_cells = any(not layout.cell(index).bbox_per_layer(layer).empty() for index in standard_cells for layer in layers(*plus))
    if in_cells and elsewhere(plus):
        source(f"{key}_cells", shapes_of(plus, only=standard_cells))
        output(f"{key}_overlap", Area(name, -1))
        scripts[name] += f"""
            {key}_cells.merged_semantics = false;
            var over = drawn & {key}_cells.interacting(drawn);
            _output({key}_overlap, {parts("over")});
        """

# Metal fill is a square at 5 um in open areas, then the rest cut into pieces on the same grid, at
# least 1 um wide and 0.5 um from wires and other fill. Where a piece was narrower than 1 um, the
# opening can leave two parts closer than the spacing or with a diagonal neck, so such pieces are
# dropped. Metal1 stays out of the standard cells. The memories get no fill on any layer, Metal5
# included, since only the grid's straps cross them.
patterns = {"Metal1": (3.6, 4.5), "Metal2": (4.2, 4.5), "Metal3": (3.4, 4.5), "Metal4": (3.0, 4.0), "Metal5": (3.0, 4.0)}
opening = nm(0.5) - 1
for name, (square, piece) in patterns.items():
    key = name.lower()
    number = density_layers[name][0][0][0]
    source(f"{key}_squares", lattice((0, 0, square, square), (5.0, 5.0)))
    source(f"{key}_pieces", lattice((0, 0, piece, piece), (5.0, 5.0)))
    source(f"{key}_pin", shapes_of([(number, 2)], skip=from_masters))
    source(f"{key}_nofill", shapes_of([(number, 23), (number, 24), (160, 0)], skip=from_masters))
    output(f"{key}_fill", Fill(fill_layout.layer(number, 22)))
    cells = f" + cells.sized({nm(0.5)})" if name == "Metal1" else ""
    scripts[name] += f"""
        var free = (_tile & metal_allowed) - (drawn.sized({nm(0.5)}) + {key}_pin.sized({nm(0.5)})
            + {key}_nofill + trans.sized({nm(1.05)}){cells});
        var big = {key}_squares.inside(free);
        var pieces = ((free - big.sized({nm(0.5)})) & {key}_pieces).sized({-opening}).sized({opening});
        var faults = pieces.width_check({nm(1.0)}).polygons(1) + pieces.space_check({nm(0.5)}).polygons(1);
        var fill = big + pieces.not_interacting(faults);
        _output({key}_fill, fill);
        _output({key}_fill_area, {parts("fill")})
    """
for script in scripts.values():
    processor.queue(script)

# Activ fill of 3.4 x 3.0 um with a GatPoly bar 2.2 um wide across it, as in the kit's own pattern,
# at 5.0 x 4.0 um. The bar overhangs by 0.3 um (GFil.j). Sites keep 1.2 um from every placed cell's
# box, filler cells included, since their own Activ and GatPoly leave no legal site.
source("device_fill", shapes_of([(1, 22), (5, 22)], skip=from_masters))
source("device_nofill", shapes_of([(1, 23), (5, 23)], skip=from_masters))
source("device_other", shapes_of([(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)], skip=from_masters))
source("device_allowed", base - memory_outline.sized(nm(1.2)))
source("device_sites", lattice((0, 0, 4.0, 3.0), (5.0, 4.0)))
output("activ_fill", Fill(fill_layout.layer(1, 22)))
output("gatpoly_fill", Fill(fill_layout.layer(5, 22)))
processor.queue(f"""
    var blocked = cells.sized({nm(1.2)}) + device_other.sized({nm(1.6)}) + device_fill.sized({nm(1.1)})
        + device_nofill + trans.sized({nm(1.15)});
    var sites = device_sites.inside((_tile & device_allowed) - blocked);
    var activ_sites = sites.sized({-nm(0.3)}, 0, 2);
    var gatpoly_sites = sites.sized(0, {-nm(0.4)}, 2);
    _output(activ_fill, activ_sites);
    _output(gatpoly_fill, gatpoly_sites);
    _output(activ_fill_area, {parts("activ_sites")});
    _output(gatpoly_fill_area, {parts("gatpoly_sites")})
""")

processor.execute("fill")
layout.delete_layer(outline)

# Standard cells count inside their outlines, which abut, so that shared rails and well ties count
# once. Macros count whole, or clipped where a window edge crosses them.
store = db.DeepShapeStore()
outline_layer = layout.layer(189, 4)
for index in from_masters:
    master = layout.cell(index)
    transformations = placements.get(index, [])
    if index in standard_cells:
        frame_box = master.bbox_per_layer(outline_layer)
        if frame_box.empty():
            frame_box = master.bbox()
        counts = {}
        for transformation in transformations:
            cell = raster_cell(frame_box.transformed(transformation).center())
            counts[cell] = counts.get(cell, 0) + 1
        for name, (plus, minus) in density_layers.items():
            value = (region(plus, cell=master) - region(minus, cell=master)).area(frame_box)
            for cell, count in counts.items():
                areas[name][cell] += count * value
        continue
    for name, (plus, minus) in density_layers.items():
        shapes = db.Region(shapes_of(plus, cell=master), store) - db.Region(shapes_of(minus, cell=master), store)
        whole = shapes.area()
        for transformation in transformations:
            box = master.bbox().transformed(transformation)
            for cell in raster:
                if cell.contains(box.p1) and cell.contains(box.p2):
                    areas[name][cell] += whole
                elif cell.overlaps(box):
                    areas[name][cell] += shapes.area((cell & box).transformed(transformation.inverted()))

for name, (plus, minus) in density_layers.items():
    routed = routed_over_macros[name]
    if not routed.is_empty():
        overlap = routed & region(plus, only=macros, area=routed)
        for cell in raster:
            areas[name][cell] -= overlap.area(cell)

# figures
chip_area = chip.area()
window_rules = {"Activ": (0.25, 0.65), "Metal1": (0.25, 0.75), "Metal2": (0.25, 0.75), "Metal3": (0.25, 0.75),
                "Metal4": (0.25, 0.75), "Metal5": (0.25, 0.75)}
for name, totals in areas.items():
    windows = []
    for x in window_x:
        for y in window_y:
            box = db.Box(x, y, x + window, y + window)
            area = sum(value for cell, value in totals.items() if box.contains(cell.center()))
            windows.append((area / (chip & db.Region(box)).area(), box))
    low = min(windows, key=lambda item: item[0])
    high = max(windows, key=lambda item: item[0])
    text = (f"fill: {name:8s} {100 * sum(totals.values()) / chip_area:5.1f}% global, lowest window"
            f" {100 * low[0]:5.1f}% at ({low[1].left * dbu:.0f}, {low[1].bottom * dbu:.0f}), highest {100 * high[0]:5.1f}%")
    if name in window_rules:
        least, most = window_rules[name]
        outside = sum(1 for ratio, _ in windows if not least <= ratio <= most)
        text += f", {outside} of {len(windows)} windows outside {100 * least:.0f} to {100 * most:.0f}%"
    print(text)

for index in fill_layout.layer_indexes():
    if index != pattern_layer:
        top.shapes(layout.layer(fill_layout.get_info(index))).insert(fill_top.shapes(index))
layout.write(out_gds)
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
print(f"fill: wrote {out_gds} in {time.time() - start:.0f} s, {memory:.1f} GB")
