import sys
from pathlib import Path

import odb


def load_block(path, target):
    if not Path(path).is_file():
        print(f"FAIL  {target}: {path} not found")
        sys.exit(2)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL  {target}: {path} holds no block")
        sys.exit(2)
    return chip.getBlock()


def microns(box, units):
    return [value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
