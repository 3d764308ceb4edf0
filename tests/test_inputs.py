import hashlib
import json
import re
from pathlib import Path

import pytest

from conftest import CASES, error_lines, run_cli, write_config

ERROR_LINE = re.compile(r"sambalpuri-eco: error: (.+?): (.+)")


def assert_bad_input(result, out_dir, expected_file, *words):
    lines = error_lines(result)
    assert result.returncode == 2, f"exit {result.returncode}, stderr:\n{result.stderr}"
    assert len(lines) == 1, f"expected one line on stderr:\n{result.stderr}"
    match = ERROR_LINE.fullmatch(lines[0].strip())
    assert match, f"not a bad-input line: {lines[0]!r}"
    named = Path(match.group(1))
    expected = [Path(item).resolve() for item in
                (expected_file if isinstance(expected_file, (list, tuple)) else [expected_file])]
    assert named.resolve() in expected, f"names {named}, expected one of {expected}"
    for word in words:
        assert word in match.group(2), f"fault {match.group(2)!r} does not mention {word}"
    assert Path(out_dir).is_dir(), "the output folder is created even on bad input"
    assert list(Path(out_dir).iterdir()) == [], "the output folder is left empty"


def file_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


class Stand:
    """A case that only the loader reads: the database and netlist need not be real."""

    def __init__(self, tmp_path):
        self.name = "adder"
        self.top = "adder"
        self.odb = tmp_path / "inputs" / "adder.odb"
        self.netlist = tmp_path / "inputs" / "adder.v"
        self.odb.parent.mkdir()
        self.odb.write_bytes(b"not read")
        self.netlist.write_text("module adder; endmodule\n")


# LOADER

def test_config_without_fast_corner(kit, tmp_path):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, out, corners=[
        {"name": "slow", "role": "slow", "rc": "max", "liberty": kit.corner_liberty("slow")}])

    assert_bad_input(run_cli("check", config), out, config, "fast")


def test_config_without_slow_corner(kit, tmp_path):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, out, corners=[
        {"name": "fast", "role": "fast", "rc": "min", "liberty": kit.corner_liberty("fast")}])

    assert_bad_input(run_cli("check", config), out, config, "slow")


def test_corner_without_liberty(kit, tmp_path):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, out, corners=[
        {"name": "slow", "role": "slow", "rc": "max", "liberty": kit.corner_liberty("slow")},
        {"name": "fast", "role": "fast", "rc": "min", "liberty": []}])

    assert_bad_input(run_cli("check", config), out, config, "fast")


def test_missing_sdc_file(kit, tmp_path):
    out = tmp_path / "out"
    missing = tmp_path / "nowhere.sdc"
    config = write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, out,
                          modes=[{"name": "func", "sdc": [missing]}])

    assert_bad_input(run_cli("check", config), out, missing)


def test_unknown_key(kit, tmp_path):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, out,
                          sections={"limits": {"hold_margin_ps": 10}})

    assert_bad_input(run_cli("check", config), out, config, "hold_margin_ps")


@pytest.mark.parametrize("value", [-5, "30", True])
def test_macro_pin_hold_margin_must_be_a_number_of_at_least_0(kit, tmp_path, value):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, out,
                          sections={"limits": {"macro_pin_hold_margin_ps": value}})

    assert_bad_input(run_cli("check", config), out, config, "'limits.macro_pin_hold_margin_ps' must be a number")


def test_macro_pin_hold_margin_is_read(kit, tmp_path):
    from sambalpuri_eco.config import load_config

    stand = Stand(tmp_path)
    plain = load_config(write_config(tmp_path / "plain.toml", stand, kit, tmp_path / "out"))
    wider = load_config(write_config(tmp_path / "wider.toml", stand, kit, tmp_path / "out",
                                     sections={"limits": {"macro_pin_hold_margin_ps": 70}}))

    assert plain.macro_pin_hold_margin_ps == 56.0
    assert wider.macro_pin_hold_margin_ps == 70.0


def test_output_folder_may_not_be_an_input_folder(kit, tmp_path):
    stand = Stand(tmp_path)
    config = write_config(tmp_path / "eco.toml", stand, kit, stand.odb.parent)

    result = run_cli("check", config)

    assert result.returncode == 2
    lines = error_lines(result)
    assert len(lines) == 1
    match = ERROR_LINE.fullmatch(lines[0].strip())
    assert match and Path(match.group(1)).resolve() == config.resolve()
    assert sorted(path.name for path in stand.odb.parent.iterdir()) == ["adder.odb", "adder.v"]


def test_unreadable_configuration(tmp_path):
    out = tmp_path / "out"
    config = tmp_path / "eco.toml"
    config.write_text(f'[output]\ndir = "{out}"\n[design\nodb = 1\n')

    result = run_cli("check", config)

    assert result.returncode == 2
    lines = error_lines(result)
    assert len(lines) == 1
    match = ERROR_LINE.fullmatch(lines[0].strip())
    assert match and Path(match.group(1)).resolve() == config.resolve()


def test_missing_configuration(tmp_path):
    result = run_cli("check", tmp_path / "absent.toml")

    assert result.returncode == 2
    lines = error_lines(result)
    assert len(lines) == 1
    assert ERROR_LINE.fullmatch(lines[0].strip())
    assert "absent.toml" in lines[0]


# CHECKS ON THE DATABASE

@pytest.mark.openroad
def test_good_inputs_pass_check(build_case, kit, tmp_path):
    case = build_case("adder")
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", case, kit, out)

    result = run_cli("check", config)

    assert result.returncode == 0, result.stderr
    assert (out / "check.json").is_file()
    json.loads((out / "check.json").read_text())


@pytest.mark.openroad
def test_cell_without_liberty_at_one_corner(build_case, kit, tmp_path):
    case = build_case("adder")
    out = tmp_path / "out"
    fast_liberty = [kit.liberty["fast"]]
    config = write_config(tmp_path / "eco.toml", case, kit, out, corners=[
        {"name": "slow", "role": "slow", "rc": "max", "liberty": kit.corner_liberty("slow")},
        {"name": "fast", "role": "fast", "rc": "min", "liberty": fast_liberty}])

    assert_bad_input(run_cli("check", config), out, [case.odb, *fast_liberty, config], "eco_fa_1")


@pytest.mark.openroad
@pytest.mark.parametrize("text", [
    "create_clock -name clk -period 5.0 [get_ports clk]\nset_false_path -through [get_pins nosuch/A]\n",
    "create_clock -name clk -period 5.0 [get_ports clk]\nset_input_delay 0.5 -clock clk [get_ports {a b\n",
    "create_clock -name clk -period 5.0 [get_ports clock_in]\n",
], ids=["missing_pin", "broken_tcl", "missing_port"])
def test_sdc_that_fails_to_read(build_case, kit, tmp_path, text):
    case = build_case("adder")
    out = tmp_path / "out"
    sdc = tmp_path / "broken.sdc"
    sdc.write_text(text)
    config = write_config(tmp_path / "eco.toml", case, kit, out, modes=[
        {"name": "func", "sdc": [CASES / "adder_func.sdc"]},
        {"name": "test", "sdc": [sdc]}])

    assert_bad_input(run_cli("check", config), out, sdc)


@pytest.mark.openroad
def test_unrouted_database(build_case, kit, tmp_path):
    case = build_case("adder", route=False, fill=False)
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", case, kit, out)

    assert_bad_input(run_cli("check", config), out, case.odb)


@pytest.mark.openroad
def test_netlist_that_does_not_match(build_case, kit, tmp_path):
    case = build_case("adder")
    out = tmp_path / "out"
    netlist = tmp_path / "adder.v"
    text = (CASES / "adder.v").read_text()
    swapped = text.replace("sg13g2_nand2_1 n1 (.A(co), .B(s), .Y(y));", "sg13g2_nand2_1 n1 (.A(s), .B(co), .Y(y));")
    assert swapped != text
    netlist.write_text(swapped)
    config = write_config(tmp_path / "eco.toml", case, kit, out,
                          sections={"design": {"netlist": netlist}})

    assert_bad_input(run_cli("check", config), out, netlist)


@pytest.mark.openroad
def test_netlist_missing_an_instance(build_case, kit, tmp_path):
    case = build_case("adder")
    out = tmp_path / "out"
    netlist = tmp_path / "adder.v"
    text = (CASES / "adder.v").read_text()
    netlist.write_text(text.replace("  sg13g2_nand2_1 n1 (.A(co), .B(s), .Y(y));\n", ""))
    config = write_config(tmp_path / "eco.toml", case, kit, out,
                          sections={"design": {"netlist": netlist}})

    assert_bad_input(run_cli("check", config), out, netlist)


# CHANGE LIST DIGEST

@pytest.mark.openroad
def test_make_changes_writes_the_database_digest(build_case, kit, tmp_path):
    from sambalpuri_eco.config import load_config
    from sambalpuri_eco.dump import dump_design

    case = build_case("adder")
    config = write_config(tmp_path / "eco.toml", case, kit, tmp_path / "out")

    result = run_cli("make-changes", config, "--out", tmp_path / "changes.jsonl")

    assert result.returncode == 0, result.stderr
    lines = (tmp_path / "changes.jsonl").read_text().splitlines()
    assert len(lines) == 1
    header = json.loads(lines[0])
    dump_design(load_config(config), case.odb, tmp_path / "design.json")
    assert header == {"format": "sambalpuri-eco-changes", "version": 1, "top": "adder",
                      "digest": json.loads((tmp_path / "design.json").read_text())["digest"]}


@pytest.mark.openroad
def test_wrong_digest_stops_apply(build_case, kit, tmp_path):
    case = build_case("adder")
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", case, kit, out)
    changes = tmp_path / "changes.jsonl"
    changes.write_text(json.dumps({"format": "sambalpuri-eco-changes", "version": 1, "top": "adder",
                                   "digest": "sha256:" + "0" * 64}) + "\n")
    before = file_hash(case.odb)

    assert_bad_input(run_cli("apply", config, "--changes", changes, "--out", out), out, changes)
    assert file_hash(case.odb) == before


@pytest.mark.openroad
def test_list_replayed_on_a_moved_macro_fails_before_any_change(build_case, kit, tmp_path):
    from test_design import move_macro

    start = build_case("ram")
    moved = build_case("ram", variant="moved", edit_def=move_macro)
    changes = tmp_path / "changes.jsonl"
    start_config = write_config(tmp_path / "start.toml", start, kit, tmp_path / "start-out")
    result = run_cli("make-changes", start_config, "--out", changes)
    assert result.returncode == 0, result.stderr
    with open(changes, "a") as stream:
        stream.write(json.dumps({
            "op": "resize", "round": 1, "target": "setup:func:slow:r3/D", "reason": "case", "gain_ps": 5.0,
            "pre": {"master": "sg13g2_dfrbpq_1"}, "instance": "r0", "master": "sg13g2_dfrbpq_2"}) + "\n")

    out = tmp_path / "out"
    config = write_config(tmp_path / "moved.toml", moved, kit, out)
    before = file_hash(moved.odb)

    assert_bad_input(run_cli("apply", config, "--changes", changes, "--out", out), out, changes)
    assert file_hash(moved.odb) == before
