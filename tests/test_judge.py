import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "judge"
SCRIPT = ROOT / "judge" / "sta_judge.tcl"
LIBERTY_NAME = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def liberty():
    assert os.environ.get("FLOW_HOME"), "FLOW_HOME is not set"
    path = Path(os.environ["FLOW_HOME"]) / LIBERTY_NAME
    assert path.is_file(), f"{path} does not exist"
    return path


def sta():
    path = shutil.which("sta")
    assert path, "sta (OpenSTA) is not on PATH"
    return path


def run_judge(netlist=CASE / "judge_case.v", spef=CASE / "judge_case.spef", sdc=CASE / "judge_case.sdc",
              variables="CASE_PERIOD_NS 1.0", library=None):
    environment = os.environ | {
        "JUDGE_MODE": "func",
        "JUDGE_CORNER": "typ",
        "JUDGE_LIBERTY": f"{{{library or liberty()}}}",
        "JUDGE_NETLIST": str(netlist),
        "JUDGE_TOP": "judge_case",
        "JUDGE_SPEF": str(spef),
        "JUDGE_SDC": f"{{{sdc}}}",
        "JUDGE_VARS": variables,
    }
    return subprocess.run([sta(), "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                          env=environment, capture_output=True, text=True, timeout=120)


def figures(output):
    lines = [line for line in output.splitlines() if line.startswith("JUDGE ")]
    assert len(lines) == 1, output
    return {key: float(value) for key, value in re.findall(r"(\w+)=(-?[\d.]+)", lines[0])}


def load_judge_module():
    specification = importlib.util.spec_from_file_location("judge_main", ROOT / "judge" / "judge.py")
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


# COUNTS
def test_counts_at_a_short_period():
    done = run_judge()
    assert done.returncode == 0, done.stderr
    found = figures(done.stdout)
    # out_z, r2/D and r3/D
    assert found["setup_count"] == 3
    assert found["wns"] < -0.5
    assert 3 * found["wns"] <= found["tns"] <= found["wns"]
    # r4/D and r4/RESET_B
    assert found["hold_count"] == 2
    assert 2 * found["hold_wns"] <= found["hold_tns"] <= found["hold_wns"] < 0
    # out_z and u_heavy/X; u_heavy/X; u_fan/X
    assert (found["slew_count"], found["cap_count"], found["fanout_count"]) == (2, 1, 1)


def test_counts_at_a_long_period():
    done = run_judge(variables="CASE_PERIOD_NS 10.0")
    assert done.returncode == 0, done.stderr
    found = figures(done.stdout)
    assert found["setup_count"] == 0
    assert found["tns"] == 0
    assert found["wns"] > 0
    assert found["hold_count"] == 2


# A flat layout's names may hold slashes, which signoff then keeps apart
# from the divider by writing '|' as the SPEF's divider.
def test_slashed_names_under_another_divider(tmp_path):
    netlist = tmp_path / "slashed.v"
    netlist.write_text((CASE / "judge_case.v").read_text().replace("sg13g2_buf_1 u_out (", "sg13g2_buf_1 \\u_x/out  ("))
    spef = tmp_path / "slashed.spef"
    text = (CASE / "judge_case.spef").read_text().replace("u_out:", "u_x/out:")
    spef.write_text(text.replace("*DIVIDER /", "*DIVIDER |"))
    done = run_judge(netlist=netlist, spef=spef)
    assert done.returncode == 0, done.stdout + done.stderr
    reference = figures(run_judge().stdout)
    assert figures(done.stdout) == reference


# BAD INPUTS
def truncated_spef(folder):
    text = (CASE / "judge_case.spef").read_text()
    path = folder / "truncated.spef"
    path.write_text(text[: text.index("*D_NET fan")] + "*D_NET fan 0.0120\n*CONN\n*I u_fan:X O")
    return {"spef": path}


def spef_without_a_net(folder):
    text = (CASE / "judge_case.spef").read_text()
    path = folder / "short.spef"
    path.write_text(re.sub(r"\*D_NET ck1 .*?\*END\n", "", text, flags=re.S))
    return {"spef": path}


def netlist_with_an_unknown_cell(folder):
    path = folder / "unknown.v"
    path.write_text((CASE / "judge_case.v").read_text().replace("sg13g2_buf_1 u_out", "sg13g2_buf_3 u_out"))
    return {"netlist": path}


def sdc_with_a_typo(folder):
    path = folder / "typo.sdc"
    path.write_text((CASE / "judge_case.sdc").read_text().replace("[get_ports {rst_n in_a}]", "[get_ports {rst_n in_b}]", 1))
    return {"sdc": path}


def sdc_with_a_wrong_command(folder):
    path = folder / "command.sdc"
    path.write_text((CASE / "judge_case.sdc").read_text().replace("set_load", "set_loads"))
    return {"sdc": path}


def liberty_cut_short(folder):
    path = folder / "short.lib"
    path.write_text(liberty().read_text()[:200000])
    return {"library": path}


def missing_netlist(folder):
    return {"netlist": folder / "absent.v"}


def missing_variable(folder):
    return {"variables": ""}


@pytest.mark.parametrize("change, message", [
    (truncated_spef, r"reading SPEF .*syntax error"),
    (spef_without_a_net, r"loaded nets have no parasitics in the SPEF, first ck1"),
    (netlist_with_an_unknown_cell, r"linking judge_case: Warning .*sg13g2_buf_3 not found"),
    (sdc_with_a_typo, r"reading SDC .*port 'in_b' not found"),
    (sdc_with_a_wrong_command, r"reading SDC .* at .*command\.sdc:\d+: invalid command name \"set_loads\""),
    (liberty_cut_short, r"reading Liberty .*short\.lib: Error"),
    (missing_netlist, r"netlist .*absent\.v does not exist"),
    (missing_variable, r"reading SDC .*CASE_PERIOD_NS"),
])
def test_bad_input_fails(tmp_path, change, message):
    done = run_judge(**change(tmp_path))
    assert done.returncode != 0
    assert not any(line.startswith("JUDGE ") for line in done.stdout.splitlines())
    errors = [line for line in done.stderr.splitlines() if line.startswith("JUDGE ERROR:")]
    assert len(errors) == 1, done.stderr
    assert re.search(message, errors[0]), errors[0]


# WHOLE RUN
def signoff_folder(folder, spef=CASE / "judge_case.spef"):
    (folder / "signoff" / "layout").mkdir(parents=True)
    (folder / "signoff" / "parasitics").mkdir()
    shutil.copy(CASE / "judge_case.v", folder / "signoff" / "layout" / "final.v")
    shutil.copy(spef, folder / "signoff" / "parasitics" / "typ.spef")
    config = folder / "case.toml"
    config.write_text(f"""top = "judge_case"
netlist = "layout/final.v"
[vars]
CASE_PERIOD_NS = ""
[[mode]]
name = "func"
sdc = ["{CASE / 'judge_case.sdc'}"]
[[corner]]
name = "typ"
spef = "parasitics/typ.spef"
liberty = ["{liberty()}"]
""")
    return folder / "signoff", config


def run_main(folder, signoff, config, *extra):
    sta()
    return subprocess.run([sys.executable, str(ROOT / "judge" / "judge.py"), "--signoff-dir", str(signoff),
                           "--config", str(config), "--out", str(folder / "out"), *extra],
                          capture_output=True, text=True, timeout=300)


def test_whole_run(tmp_path):
    signoff, config = signoff_folder(tmp_path)
    done = run_main(tmp_path, signoff, config, "--var", "CASE_PERIOD_NS=1.0")
    assert done.returncode == 0, done.stdout + done.stderr
    summary = json.loads((tmp_path / "out" / "judge.json").read_text())
    assert summary["complete"]
    (run,) = summary["runs"]
    assert (run["mode"], run["corner"]) == ("func", "typ")
    assert run["figures"]["setup_count"] == 3
    assert run["figures"]["hold_count"] == 2
    table = (tmp_path / "out" / "judge.md").read_text()
    assert re.search(r"^\| func \| typ \| -\d\.\d{3} \| -\d\.\d{3} \| 3 \| -\d\.\d{3} \| -\d\.\d{3} \| 2 \| 2 \| 1 \| 1 \|$", table, re.M)


def test_whole_run_fails_on_a_failed_run(tmp_path):
    signoff, config = signoff_folder(tmp_path)
    text = (CASE / "judge_case.spef").read_text()
    (signoff / "parasitics" / "typ.spef").write_text(text[: len(text) // 2])
    done = run_main(tmp_path, signoff, config, "--var", "CASE_PERIOD_NS=1.0")
    assert done.returncode == 1
    summary = json.loads((tmp_path / "out" / "judge.json").read_text())
    assert not summary["complete"]
    assert "syntax error" in summary["runs"][0]["error"]
    assert "failed" in (tmp_path / "out" / "judge.md").read_text()


def test_whole_run_needs_the_period(tmp_path):
    signoff, config = signoff_folder(tmp_path)
    done = run_main(tmp_path, signoff, config)
    assert done.returncode == 2
    assert "CASE_PERIOD_NS" in done.stderr


def test_result_line_is_read_strictly():
    module = load_judge_module()
    line = ("JUDGE mode=func corner=slow wns=-0.5120 tns=-45.1000 setup_count=130 hold_wns=0.0210 "
            "hold_tns=0.0000 hold_count=0 slew_count=0 cap_count=0 fanout_count=0")
    assert module.parse(line, "func", "slow")["setup_count"] == 130
    for broken in (line.replace(" fanout_count=0", ""), line.replace("wns=-0.5120", "wns=nan"), line + "\n" + line):
        with pytest.raises(module.JudgeError):
            module.parse(broken, "func", "slow")
    with pytest.raises(module.JudgeError):
        module.parse(line, "test", "slow")
