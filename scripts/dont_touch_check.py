import json
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

DUMP = Path(__file__).resolve().parent / "dont_touch_dump.py"
TIME_LIMIT_S = 1800

USAGE = """\
usage: dont_touch_check.py CONFIG START_ODB RESULT_ODB

Compares every dont-touch object of the start database with the object of the
same name in the result. The dont-touch objects are the start's instances and
nets that match a shell pattern of dont_touch.cells or dont_touch.nets in
CONFIG, together with those marked dont-touch in the start database.

A cell must keep its master, origin, orientation and placement status, and the
mark that the start database gives it. Each output pin stays on its net. Each
input pin stays on its net or moves to a net whose drivers are all cells that
the start does not hold, since a new cell may drive a dont-touch cell's input.
The net that a dont-touch cell drives may gain or lose loads unless that net
is dont-touch itself, but not to a clone: a new cell with the cell's input
pins on the same nets (or, for a cell without inputs, of the same master) that
drives a load of the cell's start output net.

A net must keep its terminals (instance pins and ports), its driver and the
mark that the start database gives it. Power pins and wires are not compared,
so a rerouted dont-touch net is counted but is no violation.

Exit status 0 when every dont-touch object is unchanged and 1 on any change.
It is 2 on an input that cannot be read, a pattern that matches nothing in the
start, or when neither CONFIG nor the start marks any object."""


class Unusable(Exception):
    pass


# INPUTS

def read_patterns(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        raise Unusable(f"{path}: {error}")
    section = config.get("dont_touch", {})
    if not isinstance(section, dict):
        raise Unusable(f"{path}: dont_touch must be a table")
    found = []
    for key in ("cells", "nets"):
        value = section.get(key, [])
        if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
            raise Unusable(f"{path}: dont_touch.{key} must be a list of names")
        found.append(value)
    return found


def failure(run):
    # openroad aborts on a file that is no database; the exception text is the useful line.
    lines = [line.strip() for line in (run.stderr + run.stdout).splitlines() if line.strip()]
    for line in lines:
        if line.startswith("what():"):
            return line.removeprefix("what():").strip()
    errors = [line for line in lines if "Error" in line or line.startswith("SystemExit")]
    if errors:
        return errors[-1]
    return f"exit status {run.returncode}"


def dump(start, result, cells, nets):
    for path in (start, result):
        try:
            with open(path, "rb") as stream:
                stream.read(1)
        except OSError as error:
            raise Unusable(f"{path}: {error.strerror}")
    if shutil.which("openroad") is None:
        raise Unusable("openroad is not on PATH")
    with tempfile.TemporaryDirectory(prefix="dont_touch_") as folder:
        request = Path(folder) / "request.json"
        out = Path(folder) / "objects.json"
        request.write_text(json.dumps({"start": str(Path(start).resolve()), "result": str(Path(result).resolve()),
                                       "cells": cells, "nets": nets}))
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", str(DUMP), str(request), str(out)]
        try:
            run = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL,
                                 timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise Unusable(f"openroad did not read the databases within {TIME_LIMIT_S} s")
        if run.returncode != 0 or not out.is_file():
            raise Unusable(f"openroad failed on {start} and {result}: {failure(run)}")
        try:
            return json.loads(out.read_text())
        except json.JSONDecodeError as error:
            raise Unusable(f"openroad wrote no readable object list: {error}")


# RULES

def place(origin):
    return f"({origin[0]}, {origin[1]})"


def net_text(name):
    return "no net" if name is None else f"net {name}"


def cell_faults(name, before, after, result_nets):
    """The cell's faults, and how many of its inputs a new cell drives."""
    if after is None:
        return [f"cell {name}: missing from the result"], 0
    faults = []
    fed = 0
    if before["master"] != after["master"]:
        faults.append(f"cell {name}: master {before['master']} became {after['master']}")
    if before["origin"] != after["origin"]:
        faults.append(f"cell {name}: moved from {place(before['origin'])} to {place(after['origin'])}")
    if before["orient"] != after["orient"]:
        faults.append(f"cell {name}: orientation {before['orient']} became {after['orient']}")
    if before["status"] != after["status"]:
        faults.append(f"cell {name}: placement status {before['status']} became {after['status']}")
    if before["dont_touch"] and not after["dont_touch"]:
        faults.append(f"cell {name}: the database's dont-touch mark is cleared")

    for pin, old in sorted(before["pins"].items()):
        new = after["pins"].get(pin)
        if new is None:
            faults.append(f"cell {name}: pin {pin} is gone")
            continue
        if old["net"] == new["net"]:
            continue
        if old["direction"] == "INPUT" and new["net"] is not None:
            record = result_nets[new["net"]]
            if record["drivers"] and record["drivers"] == record["new_drivers"]:
                fed += 1
                continue
            drivers = ", ".join(record["drivers"]) or "nothing"
            faults.append(f"cell {name}: input {pin} moved from {net_text(old['net'])} to net {new['net']}, "
                          f"driven by {drivers} from the start")
        else:
            faults.append(f"cell {name}: pin {pin} moved from {net_text(old['net'])} to {net_text(new['net'])}")
    return faults, fed


def clones(name, before, after, start_nets, result):
    """New cells on the same input pins and nets (or, without inputs, of the same master) that took loads of
    this cell. A clone that was resized afterwards is still found this way."""
    inputs = [{pin: record["net"] for pin, record in cell["pins"].items() if record["direction"] == "INPUT"}
              for cell in (before, after) if cell is not None]
    loads = set()
    for record in before["pins"].values():
        if record["direction"] != "INPUT" and record["net"] is not None:
            loads |= set(start_nets[record["net"]]["terminals"])
    found = []
    for other, cell in sorted(result["new_cells"].items()):
        nets = {pin: record["net"] for pin, record in cell["pins"].items() if record["direction"] == "INPUT"}
        if nets not in inputs or (not nets and cell["master"] != before["master"]):
            continue
        driven = set()
        for record in cell["pins"].values():
            if record["direction"] != "INPUT" and record["net"] is not None:
                driven |= set(result["nets"][record["net"]]["terminals"])
        if driven & loads:
            found.append(f"cell {name}: cloned as {other}, which drives {', '.join(sorted(driven & loads))}")
    return found


def net_faults(name, before, after):
    if after is None:
        return [f"net {name}: missing from the result"]
    faults = []
    if before["dont_touch"] and not after["dont_touch"]:
        faults.append(f"net {name}: the database's dont-touch mark is cleared")
    lost = sorted(set(before["terminals"]) - set(after["terminals"]))
    gained = sorted(set(after["terminals"]) - set(before["terminals"]))
    if lost or gained:
        parts = ([f"lost {', '.join(lost)}"] if lost else []) + ([f"gained {', '.join(gained)}"] if gained else [])
        faults.append(f"net {name}: terminals changed ({'; '.join(parts)})")
    if before["drivers"] != after["drivers"]:
        faults.append(f"net {name}: driver {', '.join(before['drivers']) or 'none'} "
                      f"became {', '.join(after['drivers']) or 'none'}")
    return faults


def marks_text(objects, kind, patterns, marked):
    return f"{len(objects)} dont-touch ({len(patterns)} {kind} patterns, {len(marked)} marked in the database)"


def main(arguments):
    if len(arguments) != 3:
        print(USAGE, file=sys.stderr)
        return 2
    config, start, result = arguments
    try:
        cells, nets = read_patterns(config)
        objects = dump(start, result, cells, nets)
    except Unusable as error:
        print(f"dont_touch_check: {error}", file=sys.stderr)
        return 2

    # USABLE OBJECT LIST
    problems = []
    if objects["top"][0] != objects["top"][1]:
        problems.append(f"{start} holds block {objects['top'][0]}, {result} holds {objects['top'][1]}")
    for kind in ("cells", "nets"):
        for pattern, count in objects["matches"][kind].items():
            if count == 0:
                problems.append(f"{config}: dont_touch.{kind} pattern {pattern} matches nothing in {start}")
    if not objects["start"]["cells"] and not objects["start"]["nets"]:
        problems.append(f"neither {config} nor {start} marks a dont-touch object")
    if problems:
        for line in problems:
            print(f"dont_touch_check: {line}", file=sys.stderr)
        return 2

    # COMPARISON
    before, after = objects["start"], objects["result"]
    faults = {}
    fed = 0
    for name, record in sorted(before["cells"].items()):
        found, inputs = cell_faults(name, record, after["cells"].get(name), after["nets"])
        found += clones(name, record, after["cells"].get(name), before["around"], after)
        fed += inputs
        if found:
            faults[("cells", name)] = found
    rerouted = 0
    for name, record in sorted(before["nets"].items()):
        found = net_faults(name, record, after["nets"].get(name))
        if found:
            faults[("nets", name)] = found
        elif record["wire_length"] != after["nets"][name]["wire_length"]:
            rerouted += 1

    for lines in faults.values():
        for line in lines:
            print(line)
    for kind in ("cells", "nets"):
        changed = sum(1 for key in faults if key[0] == kind)
        count = len(before[kind])
        line = (f"{kind}: {marks_text(before[kind], kind[:-1], objects['matches'][kind], objects['marked'][kind])}, "
                f"{count - changed} unchanged, {changed} changed")
        if kind == "cells":
            line += f", {fed} inputs driven by new cells"
        else:
            line += f", {rerouted} unchanged ones with another wire length"
        print(line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
