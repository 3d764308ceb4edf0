import os
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

from test_eco_config import CASES, FLOW_HOME, SCRIPT, STUB

MACROS = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# The netlist stub also leaves a mark, so a test can tell that openroad ran.
MARKED_STUB = STUB.replace("import os, re, sys\n",
                           "import os, re, sys\nopen(os.environ['STUB_MARK'], 'w').close()\n")


def platform_config(work, text):
    path = work / "flow" / "platforms" / "ihp-sg13g2" / "config.mk"
    path.parent.mkdir(parents=True)
    path.write_text(text)
    return path


def eco_config(work, flow_home, *arguments, **environment):
    stub = work / "bin"
    stub.mkdir(exist_ok=True)
    (stub / "openroad").write_text(MARKED_STUB)
    (stub / "openroad").chmod(0o755)
    (work / "6_final.odb").touch()
    settings = os.environ | {"PATH": f"{stub}:{os.environ['PATH']}", "STUB_MACROS": MACROS,
                             "STUB_MARK": str(work / "openroad.ran"),
                             "PDK_ROOT": "/kit/pdk", "FLOW_HOME": str(flow_home)}
    for name, value in environment.items():
        if value is None:
            settings.pop(name, None)
        else:
            settings[name] = value
    return subprocess.run([sys.executable, str(SCRIPT), "--odb", str(work / "6_final.odb"),
                           "--out", str(work / "eco" / "eco.toml"),
                           "--design", "ldpc", "--size", "ci", "--blocks", str(CASES / "blocks"), *arguments],
                          env=settings, capture_output=True, text=True, timeout=60)


def dont_use(work, text):
    platform_config(work, text)
    result = eco_config(work, work / "flow")
    assert result.returncode == 0, result.stderr
    return tomllib.loads((work / "eco" / "eco.toml").read_text())["cells"]["dont_use"]


def assert_refused(work, result, message):
    assert result.returncode == 1
    assert result.stderr.strip().splitlines()[-1] == f"eco_config: {message}"
    assert not (work / "eco").exists()
    assert not (work / "openroad.ran").exists()


# STAND-IN PLATFORM
def test_stand_in_list_in_order(tmp_path):
    result = eco_config(tmp_path, FLOW_HOME, "--max-rounds", "3", "--stop-at-bars")
    assert result.returncode == 0, result.stderr
    config = tomllib.loads((tmp_path / "eco" / "eco.toml").read_text())
    assert config["cells"] == {"dont_use": ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]}
    tables = list(config)
    assert tables[tables.index("dont_touch"):] == ["dont_touch", "cells", "port_skew", "limits", "run"]


# FORMS OF ASSIGNMENT
# Every line that must not count names a cell with "never" in it.
MIXED = """\
export PLATFORM = ihp-sg13g2

export DONT_USE_CELLS += \\
\tsg13g2_lgcp_1\\
    sg13g2_sighold\t\\
 \t sg13g2_slgcp_1 # clock gates
# Taken off the list: \\
DONT_USE_CELLS += sg13g2_never_swallowed
#DONT_USE_CELLS += sg13g2_never_commented
DONT_USE_CELLS_MORE = sg13g2_never_more
MY_DONT_USE_CELLS = sg13g2_never_mine
export DONT_USE_CELLS
ifeq ($(CORNER),slow)
  DONT_USE_CELLS ?= sg13g2_dfrbp_2
endif
override DONT_USE_CELLS := sg13g2_ebufn_8
DONT_USE_CELLS=b_*
DONT_USE_CELLS ::= sg13g2_sdfbbp_1
export DONT_USE_CELLS = sg13g2_dlhq_1

export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2
"""


def test_mixed_forms(tmp_path):
    assert dont_use(tmp_path, MIXED) == ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2",
                                         "sg13g2_ebufn_8", "b_*", "sg13g2_sdfbbp_1", "sg13g2_dlhq_1"]


def test_repeats_removed(tmp_path):
    text = ("DONT_USE_CELLS += sg13g2_sighold sg13g2_lgcp_1 sg13g2_sighold\n"
            "DONT_USE_CELLS += sg13g2_lgcp_1 sg13g2_dfrbp_2\n"
            "DONT_USE_CELLS = sg13g2_sighold\n")
    assert dont_use(tmp_path, text) == ["sg13g2_sighold", "sg13g2_lgcp_1", "sg13g2_dfrbp_2"]


# REFUSALS
@pytest.mark.parametrize("name, value", [
    ("FLOW_HOME", None), ("FLOW_HOME", ""), ("PDK_ROOT", None), ("PDK_ROOT", ""),
], ids=["flow_home_unset", "flow_home_empty", "pdk_root_unset", "pdk_root_empty"])
def test_environment_refused(tmp_path, name, value):
    result = eco_config(tmp_path, FLOW_HOME, **{name: value})
    assert_refused(tmp_path, result, f"{name} is not set")


def test_missing_config_refused(tmp_path):
    (tmp_path / "flow" / "platforms" / "ihp-sg13g2").mkdir(parents=True)
    result = eco_config(tmp_path, tmp_path / "flow")
    path = tmp_path / "flow" / "platforms" / "ihp-sg13g2" / "config.mk"
    assert_refused(tmp_path, result, f"{path} does not exist")


NO_ASSIGNMENT = """\
export PLATFORM = ihp-sg13g2
export DONT_USE_CELLS
DONT_USE_CELLS_MORE += sg13g2_lgcp_1
MY_DONT_USE_CELLS = sg13g2_sighold
# DONT_USE_CELLS += sg13g2_slgcp_1
# Older list \\
DONT_USE_CELLS += sg13g2_dfrbp_2
"""

NO_CELL = """\
export PLATFORM = ihp-sg13g2
DONT_USE_CELLS =
export DONT_USE_CELLS += \\
# to be filled in
override DONT_USE_CELLS ?=\t
"""

MAKE_REFERENCE = """\
export PLATFORM = ihp-sg13g2

export DONT_USE_CELLS += sg13g2_lgcp_1
export DONT_USE_CELLS += \\
\tsg13g2_sighold \\
\t$(EXTRA) \\
\tsg13g2_slgcp_1
"""

SHELL_COMMAND = """\
export PLATFORM = ihp-sg13g2
DONT_USE_CELLS += sg13g2_lgcp_1

DONT_USE_CELLS != cat dont_use.txt
"""


@pytest.mark.parametrize("text, message", [
    (NO_ASSIGNMENT, "{path} has no DONT_USE_CELLS assignment"),
    (NO_CELL, "{path} gives DONT_USE_CELLS no cell"),
    (MAKE_REFERENCE, "{path}:4: DONT_USE_CELLS holds the make reference $(EXTRA)"),
    (SHELL_COMMAND, "{path}:4: DONT_USE_CELLS is set from a shell command"),
], ids=["no_assignment", "no_cell", "make_reference", "shell_command"])
def test_config_refused(tmp_path, text, message):
    path = platform_config(tmp_path, text)
    result = eco_config(tmp_path, tmp_path / "flow")
    assert_refused(tmp_path, result, message.format(path=path))
