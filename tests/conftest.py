import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
CASES = TESTS / "cases"
THREADS = 2

sys.path.insert(0, str(TESTS))


# KIT

class Kit:
    def __init__(self):
        pdk_root = os.environ.get("PDK_ROOT")
        flow_home = os.environ.get("FLOW_HOME")
        if not pdk_root or not flow_home:
            pytest.fail("PDK_ROOT and FLOW_HOME must point at the IHP kit and the flow")
        stdcell = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
        platform = Path(flow_home) / "platforms" / "ihp-sg13g2"
        self.tech_lef = platform / "lef" / "sg13g2_tech.lef"
        self.cell_lef = stdcell / "lef" / "sg13g2_stdcell.lef"
        self.rules = platform / "IHP_rcx_patterns.rules"
        self.liberty = {
            "slow": stdcell / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
            "typical": stdcell / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
            "fast": stdcell / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib",
        }
        for path in [self.tech_lef, self.cell_lef, self.rules, *self.liberty.values()]:
            if not path.is_file():
                pytest.fail(f"kit file {path} is missing")

    @property
    def lefs(self):
        return [self.tech_lef, self.cell_lef, CASES / "eco_cells.lef"]

    def corner_liberty(self, role):
        return [self.liberty[role], CASES / f"eco_{role}.lib"]


@pytest.fixture(scope="session")
def kit():
    return Kit()


# OPENROAD

def pytest_runtest_setup(item):
    if item.get_closest_marker("openroad") and shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")


def run_openroad(script, directory, env=None, log_name="openroad.log"):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    log = directory / log_name
    with open(log, "w") as stream:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
            cwd=directory, env={**os.environ, **(env or {})}, stdout=stream,
            stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=1200)
    if result.returncode != 0:
        pytest.fail(f"openroad {script} failed, see {log}:\n{log.read_text()[-3000:]}")
    return log


class Case:
    def __init__(self, name, top, directory, odb, netlist, sdc_dir):
        self.name = name
        self.top = top
        self.directory = directory
        self.odb = odb
        self.netlist = netlist
        self.sdc_dir = sdc_dir


TOPS = {"adder": "adder", "ram": "ram_top"}


class CaseBuilder:
    def __init__(self, kit, root):
        self.kit = kit
        self.root = root
        self.built = {}

    def __call__(self, name, route=True, fill=True, variant=None, edit_def=None, verilog=None):
        key = (name, route, fill, variant)
        if key in self.built:
            return self.built[key]
        label = "-".join([name, variant or "start", "routed" if route else "placed"])
        directory = self.root / label
        directory.mkdir(parents=True, exist_ok=True)

        def_text = (CASES / f"{name}.def").read_text()
        if edit_def:
            changed = edit_def(def_text)
            assert changed != def_text, f"variant {variant} left {name}.def unchanged"
            def_text = changed
        def_file = directory / f"{name}.def"
        def_file.write_text(def_text)
        netlist = directory / f"{name}.v"
        shutil.copy(verilog or CASES / f"{name}.v", netlist)

        odb = directory / f"{name}.odb"
        run_openroad(CASES / "build.tcl", directory, {
            "CASE_LEFS": " ".join(str(path) for path in self.kit.lefs),
            "CASE_VERILOG": str(netlist),
            "CASE_TOP": TOPS[name],
            "CASE_DEF": str(def_file),
            "CASE_ROUTE": "1" if route else "0",
            "CASE_FILL": "1" if fill else "0",
            "CASE_ODB": str(odb),
            "CASE_THREADS": str(THREADS),
        }, log_name="build.log")
        if route:
            violations = (directory / f"{name}.odb.drc").read_text().count("violation type")
            assert violations == 0, f"{label} has {violations} routing violations at the start"
        case = Case(name, TOPS[name], directory, odb, netlist, CASES)
        self.built[key] = case
        return case


@pytest.fixture(scope="session")
def build_case(kit, tmp_path_factory):
    return CaseBuilder(kit, tmp_path_factory.mktemp("cases"))


# CONFIGURATION

def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{key} = {toml_value(item)}" for key, item in value.items()) + " }"
    return '"' + str(value).replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_config(path, case, kit, out_dir, corners=None, modes=None, sections=None):
    """Writes a run configuration; corners and modes default to slow and fast, one mode."""
    if corners is None:
        corners = [
            {"name": "slow", "role": "slow", "rc": "max", "liberty": kit.corner_liberty("slow")},
            {"name": "fast", "role": "fast", "rc": "min", "liberty": kit.corner_liberty("fast")},
        ]
    if modes is None:
        modes = [{"name": "func", "sdc": [CASES / f"{case.name}_func.sdc"]}]
    tables = {
        "design": {"odb": case.odb, "netlist": case.netlist, "top": case.top},
        "extraction": {"rules": kit.rules},
        "run": {"threads": THREADS},
        "output": {"dir": out_dir},
    }
    for name, values in (sections or {}).items():
        tables.setdefault(name, {}).update(values)

    lines = []
    for name, values in tables.items():
        lines.append(f"[{name}]")
        lines.extend(f"{key} = {toml_value(value)}" for key, value in values.items())
        lines.append("")
    for corner in corners:
        lines.append("[[corner]]")
        lines.extend(f"{key} = {toml_value(value)}" for key, value in corner.items())
        lines.append("")
    for mode in modes:
        lines.append("[[mode]]")
        lines.extend(f"{key} = {toml_value(value)}" for key, value in mode.items())
        lines.append("")
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    return path


# COMMAND LINE

def run_cli(*arguments, cwd=None, timeout=1800):
    executable = shutil.which("sambalpuri-eco")
    if executable:
        command = [executable]
    else:
        command = [sys.executable, "-c", "import sys; from sambalpuri_eco.cli import main; sys.exit(main())"]
    return subprocess.run(command + [str(argument) for argument in arguments], cwd=cwd,
                          capture_output=True, text=True, timeout=timeout, stdin=subprocess.DEVNULL)


def error_lines(result):
    return [line for line in result.stderr.splitlines() if line.strip()]
