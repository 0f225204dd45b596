# ---------------------------------------------------------------------------
# check_handoff_gds.py : hand-off GDS read back by KLayout
# ---------------------------------------------------------------------------
"""Run with the Python that has the klayout module: check_handoff_gds.py HANDOFF_DIR INSTANCES

INSTANCES is the instance count of the netlist with every cell, which the top cell must match."""

import os
import re
import sys

import klayout.db as db

DESIGN = "tag_enforcer"
METALS = [f"M{index}" for index in range(1, 10)]
MEMORIES = ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64")

failures = 0


def verdict(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL':5} {item:26} {detail}")
    if not passed:
        failures += 1


def finish():
    print(f"VIEW FAIL ({failures})" if failures else "VIEW PASS")
    sys.exit(1 if failures else 0)


if len(sys.argv) != 3:
    sys.exit(__doc__)
handoff, instances = sys.argv[1], int(sys.argv[2])

# ---------------------------------------------------------------------------
# Outline from the abstract, layers from the kit's layer map
# ---------------------------------------------------------------------------
with open(os.path.join(handoff, f"{DESIGN}.lef")) as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
if not size:
    verdict("outline", False, "no SIZE in the abstract")
    finish()
width, height = float(size.group(1)), float(size.group(2))

technology = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
with open(technology) as lyt:
    mapping = dict(re.findall(r"'(M\d) : (\d+/\d+)'", lyt.read()))
missing = [metal for metal in METALS if metal not in mapping]
if missing:
    verdict("layer_map", False, f"{', '.join(missing)} not in {technology}")
    finish()

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(os.path.join(handoff, f"{DESIGN}.gds"))
except RuntimeError as error:
    verdict("read", False, str(error).splitlines()[0])
    finish()

tops = [cell.name for cell in layout.top_cells()]
verdict("top_cell", tops == [DESIGN], f"top cells {tops}")
top = layout.cell(DESIGN)
if top is None:
    finish()

box = top.dbbox()
corners = (box.left, box.bottom, box.right - width, box.top - height)
verdict("outline", max(abs(value) for value in corners) < 0.001,
        f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, abstract {width} x {height}")

empty = []
for metal in METALS:
    number, datatype = (int(value) for value in mapping[metal].split("/"))
    index = layout.find_layer(number, datatype)
    if index is None or top.bbox(index).empty():
        empty.append(metal)
verdict("metals", not empty, f"shapes on M1 to M9; empty: {', '.join(empty) or 'none'}")

placed = 0
memories = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    placed += instance.size()
    if name in MEMORIES:
        memories += instance.size()
verdict("instances", placed == instances, f"{placed} cells placed, {instances} in the netlist with every cell")
verdict("memories", memories == 9, f"{memories} memory instances")
finish()
