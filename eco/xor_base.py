import os
import re
import sys
import time

import pya as db

if "released" not in globals():
    released, changed = sys.argv[1:3]
start = time.time()

# Layers from the kit's layer table at run time. The metal stack from Metal1 up, with its vias,
# passivation and pad openings, may change in a metal-only ECO, and every other layer of the table
# must not.
table = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
metal_stack = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12]|Passiv|dfpad|MIM|Vmim|NoMetFiller)$")
with open(table) as table_file:
    text = table_file.read()
layers = {}
for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    name = re.search(r"<name>([^<]*)</name>", entry)
    source = re.search(r"<source>(\d+)/(\d+)(@\d+)?</source>", entry)
    if not name or not source:
        continue
    base = name.group(1).split(".")[0]
    if not metal_stack.match(base):
        layers[(int(source.group(1)), int(source.group(2)))] = name.group(1)
if not any(name.startswith("Activ.") for name in layers.values()):
    raise RuntimeError(f"xor: no Activ layer in {table}")
print(f"xor: {len(layers)} layers below Metal1 in {table}")

options = db.LoadLayoutOptions()
before = db.Layout()
before.read(released, options)
after = db.Layout()
after.read(changed, options)
if before.top_cell().name != after.top_cell().name:
    print(f"FAIL top cell {before.top_cell().name} against {after.top_cell().name}")
    print("FAIL")
    sys.exit(1)
if abs(before.dbu - after.dbu) > 1e-12:
    print(f"FAIL database unit {before.dbu} against {after.dbu}")
    print("FAIL")
    sys.exit(1)


def shapes(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return None
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


# Both layouts are read hierarchically, so that a cell's shapes are compared once for all its
# placements and only the differences are flattened.
store = db.DeepShapeStore()
store.threads = int(os.environ.get("NUM_THREADS", "2"))
failed = 0
compared = 0
for key in sorted(layers):
    first = shapes(before, key)
    second = shapes(after, key)
    if first is None and second is None:
        continue
    compared += 1
    first = first if first is not None else db.Region()
    second = second if second is not None else db.Region()
    difference = first ^ second
    if difference.is_empty():
        continue
    failed += 1
    box = difference.bbox()
    print(f"FAIL {layers[key]} {key[0]}/{key[1]}: {difference.count()} differences, "
          f"{difference.area() * before.dbu * before.dbu:.3f} um2 within "
          f"({box.left * before.dbu:.2f}, {box.bottom * before.dbu:.2f}) to ({box.right * before.dbu:.2f}, {box.top * before.dbu:.2f})")

print(f"xor: {compared} layers drawn below Metal1, {failed} differ, {time.time() - start:.0f} s")
print("FAIL" if failed or not compared else "PASS")
sys.exit(1 if failed or not compared else 0)
