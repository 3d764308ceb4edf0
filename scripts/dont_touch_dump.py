# Usage: openroad -python -no_init -no_splash -exit scripts/dont_touch_dump.py REQUEST OUT
# Run by dont_touch_check.py, which reads OUT and judges it.
import fnmatch
import json
import sys

import odb

POWER = ("POWER", "GROUND")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"{path} holds no block")
    return chip.getBlock()


def terminal(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def net_record(net, start_block=None):
    terminals = []
    drivers = []
    for iterm in net.getITerms():
        terminals.append(terminal(iterm))
        if iterm.getIoType() in ("OUTPUT", "INOUT"):
            drivers.append(terminal(iterm))
    for bterm in net.getBTerms():
        terminals.append(bterm.getName())
        if bterm.getIoType() in ("INPUT", "INOUT"):
            drivers.append(bterm.getName())
    wire = net.getWire()
    record = {"dont_touch": bool(net.isDoNotTouch()), "terminals": sorted(terminals), "drivers": sorted(drivers),
              "wire_length": wire.getLength() if wire is not None else None}

    # New drivers are cells that the start does not hold
    if start_block is not None:
        record["new_drivers"] = sorted(
            terminal(iterm) for iterm in net.getITerms()
            if iterm.getIoType() in ("OUTPUT", "INOUT") and start_block.findInst(iterm.getInst().getName()) is None)
    return record


def cell_record(inst):
    pins = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in POWER:
            continue
        net = iterm.getNet()
        pins[iterm.getMTerm().getName()] = {"direction": iterm.getIoType(),
                                            "net": net.getName() if net is not None else None}
    x, y = inst.getLocation()
    return {"master": inst.getMaster().getName(), "origin": [x, y], "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(), "dont_touch": bool(inst.isDoNotTouch()), "pins": pins}


def add_nets(block, cell, records, start_block=None):
    for pin in cell["pins"].values():
        if pin["net"] is not None and pin["net"] not in records:
            records[pin["net"]] = net_record(block.findNet(pin["net"]), start_block)


def select(objects, patterns, record):
    """Objects that a pattern matches or the database marks, each pattern's match count, the marked names."""
    matches = {pattern: 0 for pattern in patterns}
    marked = []
    found = {}
    for item in objects:
        name = item.getName()
        hits = [pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern)]
        for pattern in hits:
            matches[pattern] += 1
        if item.isDoNotTouch():
            marked.append(name)
        if hits or item.isDoNotTouch():
            found[name] = record(item)
    return found, matches, marked


def main(request_path, out_path):
    with open(request_path) as stream:
        request = json.load(stream)
    start = load(request["start"])
    result = load(request["result"])

    # DONT-TOUCH OBJECTS OF THE START
    cells, cell_matches, marked_cells = select(start.getInsts(), request["cells"], cell_record)
    nets, net_matches, marked_nets = select(start.getNets(), request["nets"], net_record)
    matches = {"cells": cell_matches, "nets": net_matches}
    marked = {"cells": marked_cells, "nets": marked_nets}

    around = {}
    for record in cells.values():
        add_nets(start, record, around)

    # THE SAME OBJECTS IN THE RESULT
    result_cells = {}
    result_nets = {}
    for name in cells:
        inst = result.findInst(name)
        if inst is not None:
            result_cells[name] = cell_record(inst)
            add_nets(result, result_cells[name], result_nets, start)
    for name in nets:
        net = result.findNet(name)
        if net is not None and name not in result_nets:
            result_nets[name] = net_record(net, start)

    # NEW CELLS THAT COULD BE CLONES
    # Of the master of a dont-touch cell, or with every input on a dont-touch cell's input net
    masters = {record["master"] for record in cells.values()}
    inputs = {pin["net"] for record in [*cells.values(), *result_cells.values()]
              for pin in record["pins"].values() if pin["direction"] == "INPUT" and pin["net"] is not None}
    new_cells = {}
    for inst in result.getInsts():
        if start.findInst(inst.getName()) is not None:
            continue
        input_nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getIoType() == "INPUT"]
        near = bool(input_nets) and all(net is not None and net.getName() in inputs for net in input_nets)
        if inst.getMaster().getName() in masters or near:
            new_cells[inst.getName()] = cell_record(inst)
            add_nets(result, new_cells[inst.getName()], result_nets, start)

    report = {"top": [start.getName(), result.getName()], "matches": matches, "marked": marked,
              "start": {"cells": cells, "nets": nets, "around": around},
              "result": {"cells": result_cells, "nets": result_nets, "new_cells": new_cells}}
    with open(out_path, "w") as stream:
        json.dump(report, stream)


main(*sys.argv[1:3])
