import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# turn the first bank 1 regfile upside down, which keeps its outline in place
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if inst.getMaster().getName() == "fakeregfile_128x64" and "bank1" in inst.getName():
        box = inst.getBBox()
        x, y = box.xMin(), box.yMin()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R180")
        inst.setLocation(x, y)
        print(f"{inst.getName()} turned to R180")
        break

odb.write_db(database, target)
