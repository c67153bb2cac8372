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
tech = db.getTech()
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "case")
per_um = block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * per_um))


def rect(box):
    return odb.Rect(*(dbu(value) for value in box))


block.setDieArea(rect(case["die"]))
block.setCoreArea(rect(case["core"]))

# PARTITIONS
for partition in case["partitions"]:
    inst = odb.dbInst_create(block, db.findMaster("fakeram_256x64"), partition["name"])
    inst.setLocation(dbu(partition["x"]), dbu(partition["y"]))
    inst.setPlacementStatus("FIRM")

# PORTS, THEIR CELLS AND GUIDES
buffer = db.findMaster("BUFx2_ASAP7_75t_R")
for port in case["ports"]:
    net = odb.dbNet_create(block, port["name"])
    bterm = odb.dbBTerm_create(net, port["name"])
    bterm.setIoType("INPUT")
    bpin = odb.dbBPin_create(bterm)
    y = case["die"][3] if port["side"] == "north" else case["die"][1]
    odb.dbBox_create(bpin, tech.findLayer("M7"), dbu(port["x"] - 0.016), dbu(y - 0.128),
                     dbu(port["x"] + 0.016), dbu(y + 0.128))
    bpin.setPlacementStatus("PLACED")
    cell = odb.dbInst_create(block, buffer, f"input_{port['name']}")
    cell.setLocation(dbu(port["cell"][0]), dbu(port["cell"][1]))
    cell.setPlacementStatus("PLACED")
    cell.findITerm("A").connect(net)
    for layer, *box in port["guides"]:
        odb.dbGuide_create(net, tech.findLayer(layer), tech.findLayer(layer), rect(box), False)

odb.write_db(db, odb_path)
