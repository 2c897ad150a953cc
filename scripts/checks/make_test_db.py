# Test database from a case description

import json
import os
import sys

import odb

case_path, output = sys.argv[1:3]
with open(case_path) as stream:
    case = json.load(stream)
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
scale = 1000


def points(pairs):
    vector = odb.Points()
    for x, y in pairs:
        vector.push_back(odb.Point(round(x * scale), round(y * scale)))
    return odb.Polygon(vector)


# Read the kit's views and make the block masters
database = odb.dbDatabase.create()
for name in case["lefs"]:
    odb.read_lef(database, os.path.join(lef_dir, name))
tech = database.getTech()
blocks = odb.dbLib.create(database, "case_blocks", tech, "/")
for name, (width, height) in case.get("blocks", {}).items():
    master = odb.dbMaster.create(blocks, name)
    master.setWidth(round(width * scale))
    master.setHeight(round(height * scale))
    master.setType("BLOCK")
    master.setFrozen()

# Draw the outline and the core
chip = odb.dbChip.create(database, tech)
block = odb.dbBlock.create(chip, case.get("top", "case"))
block.setDieArea(points(case["die"]))
block.setCoreArea(points(case["core"]))

# Place the named instances and add the counted ones
for entry in case.get("instances", []):
    master = database.findMaster(entry["master"])
    if master is None:
        sys.exit(f"make_test_db: no master {entry['master']}")
    inst = odb.dbInst.create(block, master, entry["name"])
    if inst is None:
        sys.exit(f"make_test_db: could not add {entry['name']}")
    inst.setOrient(entry.get("orient", "R0"))
    inst.setLocation(round(entry["at"][0] * scale), round(entry["at"][1] * scale))
    inst.setPlacementStatus("PLACED")
for name, count in case.get("counts", {}).items():
    master = database.findMaster(name)
    if master is None:
        sys.exit(f"make_test_db: no master {name}")
    for i in range(count):
        if odb.dbInst.create(block, master, f"{name.lower()}_{i}") is None:
            sys.exit(f"make_test_db: could not add {name} {i}")

odb.write_db(database, output)
print(f"make_test_db: wrote {output} from {case_path}")
