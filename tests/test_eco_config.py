import os
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_config.py"
CASES = ROOT / "tests" / "cases"
FLOW_HOME = CASES / "eco_config" / "flow"  # stand-in platform config.mk only
FFT_MACROS = {
    "full": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_64x32_c2",
             "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
    "ci": ["RM_IHPSG13_1P_256x16_c2_bm_bist"],
}

# The netlist step's openroad, replaced by a script that writes one instance
# of each macro in STUB_MACROS.
STUB = """#!/usr/bin/env python3
import os, re, sys
path = re.search(r"write_verilog \\{(.+?)\\}", sys.stdin.read()).group(1)
cells = [f"  {macro} u_mem_{index} ();" for index, macro in enumerate(os.environ["STUB_MACROS"].split())]
open(path, "w").write("\\n".join(["module top ();", *cells, "endmodule", ""]))
"""


def eco_config(work, macros, *arguments):
    stub = work / "bin"
    stub.mkdir(exist_ok=True)
    (stub / "openroad").write_text(STUB)
    (stub / "openroad").chmod(0o755)
    (work / "6_final.odb").touch()
    environment = os.environ | {"PATH": f"{stub}:{os.environ['PATH']}", "STUB_MACROS": " ".join(macros),
                                "PDK_ROOT": "/kit/pdk", "FLOW_HOME": str(FLOW_HOME)}
    return subprocess.run([sys.executable, str(SCRIPT), "--odb", str(work / "6_final.odb"),
                           "--out", str(work / "eco" / "eco.toml"), *arguments],
                          env=environment, capture_output=True, text=True, timeout=60)


# FFT
# The expected files were written by the script before it read block
# descriptions, with the same stub and kit paths. Their platform paths and
# dont-use cells are the stand-in's.
@pytest.mark.parametrize("size, limits, expected", [
    ("full", [], "fft-full.toml"),
    ("full", ["--max-rounds", "4", "--time-limit", "105"], "fft-full-limits.toml"),
    ("ci", [], "fft-ci.toml"),
    ("ci", ["--max-rounds", "2"], "fft-ci-limits.toml"),
], ids=["full", "full_limits", "ci", "ci_limits"])
def test_fft_configuration_is_unchanged(tmp_path, size, limits, expected):
    result = eco_config(tmp_path, FFT_MACROS[size], "--design", "fft", "--size", size, *limits)
    assert result.returncode == 0, result.stderr
    text = (CASES / "eco_config" / expected).read_text()
    assert (tmp_path / "eco" / "eco.toml").read_text() == text.replace("@ROOT@", str(ROOT)).replace("@WORK@", str(tmp_path))


def test_older_block_option(tmp_path):
    result = eco_config(tmp_path, FFT_MACROS["ci"], "--block", "ci")
    assert result.returncode == 0, result.stderr
    text = (CASES / "eco_config" / "fft-ci.toml").read_text()
    assert (tmp_path / "eco" / "eco.toml").read_text() == text.replace("@ROOT@", str(ROOT)).replace("@WORK@", str(tmp_path))


# DECODER
def test_decoder_configuration(tmp_path):
    macros = ["RM_IHPSG13_1P_1024x16_c2_bm_bist"]
    result = eco_config(tmp_path, macros, "--design", "ldpc", "--size", "ci", "--blocks", str(CASES / "blocks"))
    assert result.returncode == 0, result.stderr
    config = tomllib.loads((tmp_path / "eco" / "eco.toml").read_text())
    assert config["design"]["top"] == "ldpc_top"
    folder = CASES / "blocks" / "ldpc"
    assert config["mode"] == [
        {"name": "func", "sdc": [str(folder / "sdc" / "ldpc_func.sdc")], "env": {"LDPC_PERIOD_NS": "6.0"}},
        {"name": "bist", "sdc": [str(folder / "sdc" / "ldpc_bist.sdc")], "env": {"LDPC_PERIOD_NS": "6.0"}},
    ]
    assert [corner["name"] for corner in config["corner"]] == ["slow", "typ", "fast"]
    assert config["corner"][0]["liberty"][1].endswith("RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib")
    assert config["dont_touch"] == {"cells": ["u_rst_sync.stage1*", "u_rst_sync.stage2*"],
                                    "nets": ["u_rst_sync.stage1*"]}
    assert config["port_skew"] == {"exclude": ["rst_n"]}
    assert "limits" not in config


# ERRORS
def test_unknown_size_is_an_error(tmp_path):
    result = eco_config(tmp_path, [], "--design", "ldpc", "--size", "half", "--blocks", str(CASES / "blocks"))
    assert result.returncode != 0
    assert "no size 'half'" in result.stderr
    assert not (tmp_path / "eco" / "eco.toml").exists()


def test_missing_sdc_is_an_error(tmp_path):
    blocks = tmp_path / "blocks"
    (blocks / "ldpc").mkdir(parents=True)
    text = (CASES / "blocks" / "ldpc" / "block.toml").read_text()
    (blocks / "ldpc" / "block.toml").write_text(text.replace("sdc/ldpc_bist.sdc", "sdc/ldpc_scan.sdc"))
    for name in ("flow", "sdc"):
        (blocks / "ldpc" / name).symlink_to(CASES / "blocks" / "ldpc" / name)
    result = eco_config(tmp_path, [], "--design", "ldpc", "--size", "ci", "--blocks", str(blocks))
    assert result.returncode != 0
    assert "SDC of mode bist" in result.stderr and "ldpc_scan.sdc does not exist" in result.stderr
