# Die and block outlines of an OpenROAD database, in um
import os

import odb


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"error: database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"error: {path} holds no design")
    return db, chip.getBlock()


def microns(block, box):
    unit = block.getDbUnitsPerMicron()
    return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)


def die(block):
    return microns(block, block.getDieArea())


def blocks(block):
    """Macros and hardened partitions, as (instance name, box)."""
    return sorted((inst.getName(), microns(block, inst.getBBox()))
                  for inst in block.getInsts() if inst.getMaster().isBlock())
