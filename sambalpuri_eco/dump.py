import json
import re
from pathlib import Path

from .errors import InputError, ToolError
from .openroad import run_script, tcl_script

DUMP_TIMEOUT_S = 1800
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)\s*"?\s*\)', re.M)
PHYSICAL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "COVER", "COVER_BUMP", "RING", "PAD_SPACER",
                    "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
                    "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")

_liberty_cells = {}


def liberty_cells(path):
    path = Path(path)
    key = (str(path.resolve()), path.stat().st_mtime_ns)
    if key not in _liberty_cells:
        text = path.read_text(errors="replace")
        cells = set(LIBERTY_CELL.findall(text))
        if not cells:
            raise InputError(path, "no cell found in the Liberty file")
        _liberty_cells[key] = cells
    return _liberty_cells[key]


def needs_liberty(master):
    if master["class"] in PHYSICAL_CLASSES:
        return False
    return any(pin["use"] not in ("POWER", "GROUND") for pin in master["pins"].values())


def check_liberty(config, odb, dump):
    used = sorted({instance["master"] for instance in dump["instances"].values()})
    for corner in config.corners:
        known = set()
        for path in corner.liberty:
            known |= liberty_cells(path)
        for name in used:
            if name not in known and needs_liberty(dump["masters"][name]):
                raise InputError(odb, f"master {name} has no Liberty at corner {corner.name}")


def dump_design(config, odb: Path, out_json: Path) -> dict:
    odb = Path(odb)
    out_json = Path(out_json).resolve()
    if not odb.is_file():
        raise InputError(odb, "the database does not exist")
    out_json.parent.mkdir(parents=True, exist_ok=True)
    env = {"SAMBALPURI_ODB": odb.resolve(), "SAMBALPURI_DUMP_JSON": out_json}
    run_script(tcl_script("dump.tcl"), env, out_json.with_suffix(".log"), DUMP_TIMEOUT_S)
    try:
        dump = json.loads(out_json.read_text())
    except (OSError, ValueError) as error:
        raise ToolError(f"the design dump {out_json} cannot be read ({error})")
    if dump["unrouted_nets"]:
        raise InputError(odb, f"not detail routed: {dump['unrouted_nets']} signal nets have no wires")
    check_liberty(config, odb, dump)
    return dump
