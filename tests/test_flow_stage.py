import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from conftest import CASES, run_openroad

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "sambalpuri_eco" / "tcl" / "sambalpuri_eco.tcl"
MK = ROOT / "mk" / "sambalpuri_eco.mk"
STUB_FLOW = CASES / "flow_stage" / "flow.mk"
CLI = "import sys; from sambalpuri_eco.cli import main; sys.exit(main())"


# FAKE TOOL
# Stands in for sambalpuri-eco: records its arguments and the stage's two
# variables, and writes OUT/design.odb unless told not to.
def fake_tool(path, status=0, write=True):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = ["#!/bin/sh",
             'printf "%s\\n" "$@" > "$0.args"',
             'printf "%s\\n" "${ECO_ODB:-}" "${ECO_NETLIST:-}" > "$0.env"',
             'echo "fake: $*"',
             '[ "$1" = fix ] && [ "$3" = --out ] || exit 64',
             'mkdir -p "$4"']
    if write:
        lines.append('echo database > "$4/design.odb"')
    lines.append(f"exit {status}")
    path.write_text("\n".join(lines) + "\n")
    path.chmod(0o755)
    return path


def recorded(tool, kind):
    record = tool.parent / f"{tool.name}.{kind}"
    return record.read_text().splitlines() if record.is_file() else None


def environment(**changes):
    env = {key: value for key, value in os.environ.items()
           if key not in ("SAMBALPURI_ECO", "MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    env.update({key: str(value) for key, value in changes.items()})
    return env


def output(result):
    return result.stdout + result.stderr


# HOOK SCRIPT
# An OpenROAD session that sources the entry point and calls the procedure
# the way a flow's hook script does, with no catch around it.
def hook(directory, config, out, env):
    openroad = shutil.which("openroad")
    if openroad is None:
        pytest.fail("openroad is not on PATH")
    script = directory / "hook.tcl"
    script.write_text(f"source {{{TCL}}}\n"
                      f"set result [sambalpuri_eco_fix {{{config}}} {{{out}}}]\n"
                      'puts "hook: returned $result"\n')
    return subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)], cwd=directory, env=env,
                          capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=120)


@pytest.mark.openroad
def test_hook_runs_fix_and_returns_the_result_database(tmp_path):
    tool = fake_tool(tmp_path / "bin" / "fake-eco")
    config, out = tmp_path / "eco.toml", tmp_path / "result"

    result = hook(tmp_path, config, out, environment(SAMBALPURI_ECO=tool))

    assert result.returncode == 0, output(result)
    assert recorded(tool, "args") == ["fix", str(config), "--out", str(out)]
    assert f"fake: fix {config} --out {out}" in result.stdout
    assert f"hook: returned {out / 'design.odb'}" in result.stdout


@pytest.mark.openroad
def test_hook_finds_sambalpuri_eco_on_path(tmp_path):
    tool = fake_tool(tmp_path / "bin" / "sambalpuri-eco")
    config, out = tmp_path / "eco.toml", tmp_path / "result"

    result = hook(tmp_path, config, out, environment(PATH=f"{tool.parent}{os.pathsep}{os.environ['PATH']}"))

    assert result.returncode == 0, output(result)
    assert recorded(tool, "args") == ["fix", str(config), "--out", str(out)]


@pytest.mark.openroad
def test_hook_error_names_the_exit_status_of_fix(tmp_path):
    tool = fake_tool(tmp_path / "bin" / "fake-eco", status=3)

    result = hook(tmp_path, tmp_path / "eco.toml", tmp_path / "result", environment(SAMBALPURI_ECO=tool))

    assert result.returncode != 0
    assert "sambalpuri_eco_fix: sambalpuri-eco fix exited with status 3" in output(result)
    assert "hook: returned" not in result.stdout


@pytest.mark.openroad
def test_hook_error_names_the_status_of_the_tool_on_bad_input(tmp_path):
    config, out = tmp_path / "eco.toml", tmp_path / "result"
    config.write_text("[design]\nbogus = 1\n")
    command = f"{{{sys.executable}}} -c {{{CLI}}}"

    result = hook(tmp_path, config, out, environment(SAMBALPURI_ECO=command, PYTHONPATH=ROOT))

    assert result.returncode != 0
    assert f"sambalpuri-eco: error: {config}: unknown key 'design.bogus'" in result.stderr
    assert "sambalpuri_eco_fix: sambalpuri-eco fix exited with status 2" in output(result)
    assert list(out.iterdir()) == []


@pytest.mark.openroad
def test_hook_error_when_fix_writes_no_database(tmp_path):
    tool = fake_tool(tmp_path / "bin" / "fake-eco", write=False)
    out = tmp_path / "result"

    result = hook(tmp_path, tmp_path / "eco.toml", out, environment(SAMBALPURI_ECO=tool))

    assert result.returncode != 0
    assert f"sambalpuri_eco_fix: {out / 'design.odb'} was not written" in output(result)


@pytest.mark.openroad
def test_hook_error_when_there_is_no_command(tmp_path):
    empty = tmp_path / "empty"
    empty.mkdir()

    result = hook(tmp_path, tmp_path / "eco.toml", tmp_path / "result", environment(PATH=empty))

    assert result.returncode != 0
    assert "sambalpuri-eco is not on PATH and SAMBALPURI_ECO is not set" in output(result)


# MAKE STAGE
# The stage's own recipe, with a stub in place of the stock flow's Makefile.
def stage(directory, *goals, **variables):
    command = ["make", "--no-print-directory", "-f", str(STUB_FLOW), "-f", str(MK)]
    command += [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(command + list(goals), cwd=directory, env=environment(), capture_output=True, text=True,
                          stdin=subprocess.DEVNULL, timeout=120)


def final_database(kit, results):
    results.mkdir(parents=True)
    script = results / "final.tcl"
    script.write_text("".join(f"read_lef {{{lef}}}\n" for lef in kit.lefs)
                      + f"read_verilog {{{CASES / 'adder.v'}}}\nlink_design adder\n"
                      + f"write_db {{{results / '6_final.odb'}}}\n")
    run_openroad(script, results, log_name="final.log")


def test_eco_stage_stops_when_eco_config_is_not_set(tmp_path):
    tool = fake_tool(tmp_path / "bin" / "fake-eco")

    result = stage(tmp_path, "eco", SAMBALPURI_ECO=tool)

    assert result.returncode == 2
    assert "flow: finish is up to date" in result.stdout
    assert "eco: ECO_CONFIG is not set" in result.stderr
    assert re.search(r"\[.*\beco\] Error 2$", result.stderr, re.M), result.stderr
    assert recorded(tool, "args") is None


def test_eco_stage_stops_without_the_final_database(tmp_path):
    tool = fake_tool(tmp_path / "bin" / "fake-eco")

    result = stage(tmp_path, "eco", ECO_CONFIG=tmp_path / "eco.toml", SAMBALPURI_ECO=tool)

    assert result.returncode == 2
    assert "eco: results/6_final.odb is missing" in result.stderr
    assert recorded(tool, "args") is None


@pytest.mark.openroad
def test_eco_stage_runs_fix_on_the_final_database(tmp_path, kit):
    results = tmp_path / "results"
    final_database(kit, results)
    tool = fake_tool(tmp_path / "bin" / "fake-eco")
    config, out = tmp_path / "eco.toml", results / "eco"
    openroad = shutil.which("openroad")

    result = stage(tmp_path, "eco", ECO_CONFIG=config, SAMBALPURI_ECO=tool, OPENROAD_EXE=openroad)

    assert result.returncode == 0, output(result)
    assert recorded(tool, "args") == ["fix", str(config), "--out", str(out)]
    assert recorded(tool, "env") == [str(results / "6_final.odb"), str(results / "6_eco_input.v")]
    assert re.search(r"^module adder", (results / "6_eco_input.v").read_text(), re.M)
    assert (out / "design.odb").is_file()

    cleaned = stage(tmp_path, "clean_eco")

    assert cleaned.returncode == 0, output(cleaned)
    assert not out.exists()


# CI STAGE
# make flow-eco on the reduced block, dry: the stock flow reruns no stage and
# no GDS merge, whether or not the start is built, and fix writes CI's result.
def test_flow_eco_reruns_no_stage_of_the_start(kit):
    result = subprocess.run(["make", "-n", "flow-eco", "DESIGN=fft2", "SIZE=ci"], cwd=ROOT, env=environment(),
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=300)

    assert result.returncode == 0, output(result)
    lines = result.stdout.splitlines()
    eco = ROOT / "build" / "eco" / "fft2-ci"
    assert any(line.strip().endswith(f'fix "{eco / "eco.toml"}" --out "{eco / "result"}"') for line in lines), \
        result.stdout[-3000:]
    assert f'rm -rf "{eco / "result"}"' in lines
    submakes = [match.group(1) for line in lines for match in [re.search(r"' -- (\S+)$", line)] if match]
    assert submakes == ["elapsed"]
    assert not [line for line in lines if "6_1_merged.gds" in line]
