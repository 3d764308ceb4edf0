import math
import os
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError

ROLES = ("slow", "typical", "fast")
RC_KINDS = ("max", "nom", "min")

DEFAULT_BUFFERS = [f"sg13g2_buf_{size}" for size in (1, 2, 4, 8, 16)]
DEFAULT_DELAYS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]


@dataclass
class Corner:
    name: str
    role: str
    rc: str
    liberty: list
    spef: Path | None = None


@dataclass
class Mode:
    name: str
    sdc: list
    env: dict = field(default_factory=dict)


@dataclass(frozen=True)
class Scenario:
    mode: str
    corner: str

    @property
    def name(self):
        return f"{self.mode}:{self.corner}"


@dataclass
class Config:
    path: Path
    top: str
    odb: Path
    netlist: Path
    corners: list
    modes: list
    rules: Path
    cap_scale: dict
    spef_tolerance_pct: float = 2.0
    tech_lef: Path | None = None
    metal_fill_rules: Path | None = None
    dont_touch_nets: list = field(default_factory=list)
    dont_touch_cells: list = field(default_factory=list)
    buffers: list = field(default_factory=lambda: list(DEFAULT_BUFFERS))
    delays: list = field(default_factory=lambda: list(DEFAULT_DELAYS))
    dont_use: list = field(default_factory=list)
    area_growth_pct: float = 3.0
    hold_guard_ps: float = 10.0
    setup_guard_ps: float = 5.0
    macro_pin_hold_margin_ps: float = 56.0
    clock_slew_ps: float = 150.0
    search_radius_um: float = 20.0
    search_limit_um: float = 60.0
    max_rounds: int = 3
    time_limit_min: float = 60.0
    tns_noise_ps: float = 5.0
    port_skew_ns: float = 0.5
    port_skew_pct: float = 3.0
    port_skew_guard_ps: float = 20.0
    port_skew_exclude: list = field(default_factory=list)
    threads: int = 0
    stop_at_bars: bool = False
    out_dir: Path | None = None

    @property
    def scenarios(self):
        return [Scenario(mode.name, corner.name) for mode in self.modes for corner in self.corners]

    def corner(self, name):
        return next(corner for corner in self.corners if corner.name == name)

    def mode(self, name):
        return next(mode for mode in self.modes if mode.name == name)

    def corners_of_role(self, role):
        return [corner for corner in self.corners if corner.role == role]


# KEY TABLE
SECTIONS = {
    "design": {"odb", "netlist", "top", "metal_fill_rules"},
    "extraction": {"rules", "cap_scale", "spef_tolerance_pct", "tech_lef"},
    "dont_touch": {"nets", "cells"},
    "cells": {"buffers", "delays", "dont_use"},
    "limits": {"area_growth_pct", "hold_guard_ps", "setup_guard_ps", "macro_pin_hold_margin_ps", "clock_slew_ps",
               "search_radius_um", "search_limit_um", "max_rounds", "time_limit_min", "tns_noise_ps"},
    "port_skew": {"limit_ns", "limit_pct", "guard_ps", "exclude"},
    "run": {"threads", "stop_at_bars"},
    "output": {"dir"},
}
CORNER_KEYS = {"name", "role", "rc", "liberty", "spef"}
MODE_KEYS = {"name", "sdc", "env"}


def expand(text, base, source):
    def lookup(match):
        name = match.group(1) or match.group(2)
        if name not in os.environ:
            raise InputError(source, f"environment variable {name} is not set")
        return os.environ[name]

    text = re.sub(r"\$\{(\w+)\}|\$(\w+)", lookup, str(text))
    path = Path(text)
    return path if path.is_absolute() else (base / path)


def existing(path, source, what):
    if not path.is_file():
        raise InputError(path, f"{what} does not exist")
    return path


def load_config(path, out_override=None):
    path = Path(path)
    if not path.is_file():
        raise InputError(path, "configuration file does not exist")
    try:
        data = tomllib.loads(path.read_text())
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        raise InputError(path, f"cannot be read as TOML ({error})")
    base = path.parent.resolve()

    # UNKNOWN KEYS
    for key, value in data.items():
        if key in ("corner", "mode"):
            continue
        if key not in SECTIONS:
            raise InputError(path, f"unknown key '{key}'")
        if not isinstance(value, dict):
            raise InputError(path, f"'{key}' must be a table")
        for inner in value:
            if inner not in SECTIONS[key]:
                raise InputError(path, f"unknown key '{key}.{inner}'")

    def section(name):
        return data.get(name, {})

    design = section("design")
    for key in ("odb", "netlist", "top"):
        if key not in design:
            raise InputError(path, f"missing key 'design.{key}'")

    # CORNERS
    corners = []
    for entry in data.get("corner", []):
        unknown = set(entry) - CORNER_KEYS
        if unknown:
            raise InputError(path, f"unknown key 'corner.{sorted(unknown)[0]}'")
        name = entry.get("name")
        if not name:
            raise InputError(path, "a corner has no name")
        role = entry.get("role")
        if role not in ROLES:
            raise InputError(path, f"corner {name} has role {role!r}, not one of {', '.join(ROLES)}")
        rc = entry.get("rc", {"slow": "max", "typical": "nom", "fast": "min"}[role])
        if rc not in RC_KINDS:
            raise InputError(path, f"corner {name} has rc {rc!r}, not one of {', '.join(RC_KINDS)}")
        liberty = [expand(item, base, path) for item in entry.get("liberty", [])]
        if not liberty:
            raise InputError(path, f"corner {name} has no Liberty")
        for item in liberty:
            existing(item, path, "Liberty file")
        spef = entry.get("spef")
        spef = existing(expand(spef, base, path), path, "SPEF") if spef else None
        corners.append(Corner(name, role, rc, liberty, spef))
    if not corners:
        raise InputError(path, "no corner is defined")
    names = [corner.name for corner in corners]
    if len(set(names)) != len(names):
        raise InputError(path, "two corners share a name")
    for role in ("slow", "fast"):
        if not any(corner.role == role for corner in corners):
            raise InputError(path, f"no corner of role {role}")

    # MODES
    modes = []
    for entry in data.get("mode", []):
        unknown = set(entry) - MODE_KEYS
        if unknown:
            raise InputError(path, f"unknown key 'mode.{sorted(unknown)[0]}'")
        name = entry.get("name")
        if not name:
            raise InputError(path, "a mode has no name")
        sdc = [existing(expand(item, base, path), path, "SDC file") for item in entry.get("sdc", [])]
        if not sdc:
            raise InputError(path, f"mode {name} has no SDC")
        env = {str(key): str(value) for key, value in entry.get("env", {}).items()}
        modes.append(Mode(name, sdc, env))
    if not modes:
        raise InputError(path, "no mode is defined")
    if len({mode.name for mode in modes}) != len(modes):
        raise InputError(path, "two modes share a name")

    extraction = section("extraction")
    if "rules" not in extraction:
        raise InputError(path, "missing key 'extraction.rules'")
    cap_scale = {"max": 1.12, "nom": 1.0, "min": 0.88}
    scales = extraction.get("cap_scale", {})
    if not isinstance(scales, dict) or any(key not in RC_KINDS or isinstance(value, bool)
                                           or not isinstance(value, (int, float)) or not value > 0
                                           for key, value in scales.items()):
        raise InputError(path, f"'extraction.cap_scale' must map {', '.join(RC_KINDS)} to numbers above 0")
    cap_scale.update({str(key): float(value) for key, value in scales.items()})

    config = Config(
        path=path,
        top=str(design["top"]),
        odb=existing(expand(design["odb"], base, path), path, "database"),
        netlist=existing(expand(design["netlist"], base, path), path, "netlist"),
        corners=corners,
        modes=modes,
        rules=existing(expand(extraction["rules"], base, path), path, "extraction rules"),
        cap_scale=cap_scale,
    )
    if "spef_tolerance_pct" in extraction:
        value = extraction["spef_tolerance_pct"]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not value >= 0:
            raise InputError(path, "'extraction.spef_tolerance_pct' must be a number of at least 0")
        config.spef_tolerance_pct = float(value)
    if "metal_fill_rules" in design:
        config.metal_fill_rules = existing(expand(design["metal_fill_rules"], base, path), path, "metal fill rules")
    if "tech_lef" in extraction:
        config.tech_lef = existing(expand(extraction["tech_lef"], base, path), path, "technology LEF")

    def names(table, key, default):
        value = section(table).get(key, default)
        if not isinstance(value, list) or not all(isinstance(item, str) for item in value):
            raise InputError(path, f"'{table}.{key}' must be a list of names")
        return list(value)

    config.dont_touch_nets = names("dont_touch", "nets", [])
    config.dont_touch_cells = names("dont_touch", "cells", [])
    config.buffers = names("cells", "buffers", config.buffers)
    config.delays = names("cells", "delays", config.delays)
    config.dont_use = names("cells", "dont_use", [])

    limits = section("limits")
    for key in SECTIONS["limits"]:
        if key in limits:
            kind = type(getattr(config, key))
            value = limits[key]
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) \
                    or value < 0 or (kind is int and value != int(value)):
                whole = "a whole number" if kind is int else "a number"
                raise InputError(path, f"'limits.{key}' must be {whole} of at least 0")
            setattr(config, key, kind(value))
    skew = section("port_skew")
    for key, name in (("limit_ns", "port_skew_ns"), ("limit_pct", "port_skew_pct"), ("guard_ps", "port_skew_guard_ps")):
        if key in skew:
            value = skew[key]
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
                raise InputError(path, f"'port_skew.{key}' must be a number of at least 0")
            setattr(config, name, float(value))
    exclude = skew.get("exclude", [])
    if not isinstance(exclude, list) or not all(isinstance(item, str) for item in exclude):
        raise InputError(path, "'port_skew.exclude' must be a list of port names")
    config.port_skew_exclude = [str(item) for item in exclude]
    threads = section("run").get("threads", 0)
    if isinstance(threads, bool) or not isinstance(threads, int) or threads < 0:
        raise InputError(path, "'run.threads' must be a whole number of at least 0")
    config.threads = threads or os.cpu_count() or 1
    stop_at_bars = section("run").get("stop_at_bars", False)
    if not isinstance(stop_at_bars, bool):
        raise InputError(path, "'run.stop_at_bars' must be true or false")
    config.stop_at_bars = stop_at_bars

    out = out_override or section("output").get("dir")
    if out is not None:
        config.out_dir = expand(out, Path.cwd() if out_override else base, path).resolve()
        inputs = {config.odb.resolve().parent, config.netlist.resolve().parent}
        if config.out_dir in inputs:
            raise InputError(path, "the output folder is an input's folder")
    return config
