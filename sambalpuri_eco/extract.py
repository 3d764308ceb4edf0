import os
import re
from pathlib import Path

from .errors import InputError, ToolError
from .openroad import run_script, tcl_script

EXTRACT_TIMEOUT_S = 3600
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", re.M | re.S)
LEF_RESISTANCE = re.compile(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)", re.M)
PLATFORM_TECH_LEF = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"


def tech_lef(config):
    if config.tech_lef is not None:
        return Path(config.tech_lef)
    flow = os.environ.get("FLOW_HOME")
    path = Path(flow) / PLATFORM_TECH_LEF if flow else None
    if path is None or not path.is_file():
        raise InputError(config.path, "extraction.tech_lef is not given and $FLOW_HOME has no IHP technology LEF")
    return path


def cut_resistances(lef):
    text = re.sub(r"#.*", "", Path(lef).read_text(errors="replace"))
    found = {}
    for name, body in LEF_LAYER.findall(text):
        if not re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
            continue
        match = LEF_RESISTANCE.search(body)
        if match:
            found[name] = float(match.group(1))
    if not found:
        raise InputError(lef, "no cut layer with a resistance")
    return found


# SPEF TEXT
def corner_text(raw, scale):
    if "*D_NET" not in raw or "*C_UNIT 1 PF" not in raw:
        raise ToolError("the extraction wrote no routed net or an unexpected capacitance unit")
    text = raw.replace("*C_UNIT 1 PF", f"*C_UNIT {scale:g} PF", 1)
    # A flat layout's names may hold a slash, which a reader would take for a
    # hierarchy divider, so the divider becomes a bar as signoff's does.
    if re.search(r"^\*\d+ \S*[^\\\s]/", text[:text.index("*D_NET")], re.M):
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    return text


def extract(config, odb: Path, out_dir: Path) -> dict:
    odb = Path(odb).resolve()
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    raw = out_dir / "extracted.raw.spef"
    cuts = cut_resistances(tech_lef(config))
    env = {
        "SAMBALPURI_ODB": odb,
        "SAMBALPURI_RULES": Path(config.rules).resolve(),
        "SAMBALPURI_SPEF": raw,
        "SAMBALPURI_CUT_RESISTANCE": " ".join(f"{name} {ohms!r}" for name, ohms in cuts.items()),
    }
    run_script(tcl_script("extract.tcl"), env, out_dir / "extract.log", EXTRACT_TIMEOUT_S)
    if not raw.is_file():
        raise ToolError(f"the extraction wrote no SPEF; see {out_dir / 'extract.log'}")
    text = raw.read_text()
    spefs = {}
    for corner in config.corners:
        path = out_dir / f"{corner.name}.spef"
        path.write_text(corner_text(text, config.cap_scale[corner.rc]))
        spefs[corner.name] = path
    raw.unlink()
    return spefs


# SPEF COMPARISON
CAP_UNITS_FF = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "F": 1e15}
SPEF_FLOOR_FF = 0.5
NAME_MAP_ENTRY = re.compile(r"^(\*\d+)\s+(\S+)\s*$")


def net_capacitances(path):
    """Total capacitance of each net in fF, by name with escapes removed."""
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if in_map:
                match = NAME_MAP_ENTRY.match(line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip() and not line.startswith("//"):
                    in_map = False
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in CAP_UNITS_FF:
                    raise InputError(path, f"unreadable capacitance unit: {line.strip()}")
                unit = float(words[1]) * CAP_UNITS_FF[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or unit is None:
                    raise InputError(path, f"unreadable net header: {line.strip()}")
                name = names.get(words[1], words[1]).replace("\\", "")
                caps[name] = float(words[2]) * unit
    if not caps:
        raise InputError(path, "no net in the SPEF")
    return caps


def compare_spef(given: Path, ours: Path, tolerance_pct: float) -> list:
    theirs = net_capacitances(given)
    mine = net_capacitances(ours)
    faults = []
    for name in sorted(set(theirs) | set(mine)):
        if name not in mine:
            faults.append(f"net {name} is not in the layout's extraction")
            continue
        if name not in theirs:
            faults.append(f"net {name} is missing")
            continue
        difference = abs(theirs[name] - mine[name])
        if difference > SPEF_FLOOR_FF and difference > abs(mine[name]) * tolerance_pct / 100:
            faults.append(f"net {name}: {theirs[name]:.3f} fF against {mine[name]:.3f} fF extracted "
                          f"({100 * difference / max(abs(mine[name]), 1e-12):.1f}%)")
    return faults
