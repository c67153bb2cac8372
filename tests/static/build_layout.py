import json
import os
import sys

import odb

case_path, odb_path = sys.argv[1:3]
case = json.loads(open(case_path).read())
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

db = odb.dbDatabase.create()
for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef"):
    odb.read_lef(db, os.path.join(lef_dir, name))
chip = odb.dbChip.create(db, db.getTech())
block = odb.dbBlock.create(chip, "case")
per_um = block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * per_um))


block.setDieArea(odb.Rect(*(dbu(value) for value in case["die"])))
block.setCoreArea(odb.Rect(*(dbu(value) for value in case["core"])))

# MACROS
for macro in case["macros"]:
    inst = odb.dbInst_create(block, db.findMaster(macro["master"]), macro["name"])
    inst.setLocation(dbu(macro["x"]), dbu(macro["y"]))
    inst.setPlacementStatus("FIRM")

# CELLS
# Where a cell stands does not change the area count, so all of them sit at
# the core's corner.
core = case["core"]
for master_name, count in case["cells"].items():
    master = db.findMaster(master_name)
    for index in range(count):
        inst = odb.dbInst_create(block, master, f"{master_name}_{index}")
        inst.setLocation(dbu(core[0]), dbu(core[1]))
        inst.setPlacementStatus("PLACED")

odb.write_db(db, odb_path)
