# Usage: openroad -python -no_init -no_splash -exit plant.py ADDER_ODB OUT_DIR
# Writes start.odb (the adder with r2 and net rc marked dont-touch) and one
# database per fault or allowed edit, each made from the start.
import sys

import odb

SITE = 480


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def pin(block, name):
    owner, _, terminal = name.rpartition("/")
    return block.findInst(owner).findITerm(terminal)


def new_cell(database, block, name, master, beside):
    inst = odb.dbInst_create(block, database.findMaster(master), name)
    x, y = block.findInst(beside).getLocation()
    inst.setLocation(x, y + 3 * 3780)
    inst.setPlacementStatus("PLACED")
    return inst


def buffer(database, block, name, net, loads):
    """A buffer on net that drives the loads on a new net."""
    inst = new_cell(database, block, name, "sg13g2_buf_1", "fa")
    driven = odb.dbNet_create(block, f"{name}_net")
    for load in loads:
        pin(block, load).connect(driven)
    inst.findITerm("A").connect(block.findNet(net))
    inst.findITerm("X").connect(driven)


def swap(block, first, second):
    one, other = pin(block, first), pin(block, second)
    nets = one.getNet(), other.getNet()
    one.connect(nets[1])
    other.connect(nets[0])


# FAULTS

def resized(database, block):
    block.findInst("n1").swapMaster(database.findMaster("sg13g2_nand2_2"))


def moved(database, block):
    inst = block.findInst("n1")
    x, y = inst.getLocation()
    inst.setLocation(x + SITE, y)


def turned(database, block):
    block.findInst("n1").setOrient("R180")


def fixed(database, block):
    block.findInst("n1").setPlacementStatus("FIRM")


def removed(database, block):
    odb.dbInst.destroy(block.findInst("n1"))


def buffered(database, block):
    buffer(database, block, "eco_b1", "s", ["n1/B"])


def swapped(database, block):
    swap(block, "n1/A", "n1/B")


def clone(database, block, flop, load, master="sg13g2_dfrbpq_1"):
    inst = new_cell(database, block, f"{flop}_copy", master, flop)
    for terminal in ("CLK", "RESET_B", "D"):
        inst.findITerm(terminal).connect(pin(block, f"{flop}/{terminal}").getNet())
    copy = odb.dbNet_create(block, f"{flop}_copy_net")
    inst.findITerm("Q").connect(copy)
    pin(block, load).connect(copy)


def cloned(database, block):
    clone(database, block, "rb_reg", "fa/B")


def cloned_larger(database, block):
    clone(database, block, "rb_reg", "fa/B", "sg13g2_dfrbpq_2")


def driven_net_cloned(database, block):
    clone(database, block, "ra_reg", "fa/A")


def swapped_by_nets(database, block):
    swap(block, "fa/A", "fa/B")


def marked_resized(database, block):
    # The database refuses to edit a marked cell, so the mark is lifted for the edit.
    inst = block.findInst("r2")
    inst.setDoNotTouch(False)
    inst.swapMaster(database.findMaster("sg13g2_dfrbpq_2"))
    inst.setDoNotTouch(True)


def mark_cleared(database, block):
    block.findNet("rc").setDoNotTouch(False)


def output_moved(database, block):
    # As a buffer in front of an output port is inserted: the port keeps its net.
    inst = new_cell(database, block, "eco_b1", "sg13g2_buf_1", "n1")
    before = odb.dbNet_create(block, "y_pre")
    pin(block, "n1/Y").connect(before)
    inst.findITerm("A").connect(before)
    inst.findITerm("X").connect(block.findNet("y"))


def input_on_old_net(database, block):
    pin(block, "n1/A").connect(block.findNet("rb"))


# ALLOWED EDITS

def unchanged(database, block):
    pass


def fed(database, block):
    buffer(database, block, "eco_b1", "co", ["n1/A"])


def driven_net_buffered(database, block):
    buffer(database, block, "eco_b1", "rb", ["fa/B"])


VARIANTS = [resized, moved, turned, fixed, removed, buffered, swapped, cloned, cloned_larger, driven_net_cloned, swapped_by_nets, marked_resized,
            mark_cleared, output_moved, input_on_old_net, unchanged, fed, driven_net_buffered]


def main(adder, out):
    database, block = load(adder)
    block.findInst("r2").setDoNotTouch(True)
    block.findNet("rc").setDoNotTouch(True)
    start = f"{out}/start.odb"
    odb.write_db(database, start)
    for variant in VARIANTS:
        database, block = load(start)
        variant(database, block)
        odb.write_db(database, f"{out}/{variant.__name__}.odb")


main(*sys.argv[1:3])
