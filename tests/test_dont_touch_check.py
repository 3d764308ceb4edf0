import subprocess
import sys
from pathlib import Path

import pytest

from conftest import CASES, toml_value

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "dont_touch_check.py"
PLANT = CASES / "dont_touch" / "plant.py"
CELLS = ["n1", "rb*"]
NETS = ["s", "ra"]
CLEAN = [
    "cells: 3 dont-touch (2 cell patterns, 1 marked in the database), 3 unchanged, 0 changed, "
    "0 inputs driven by new cells",
    "nets: 3 dont-touch (2 net patterns, 1 marked in the database), 3 unchanged, 0 changed, "
    "0 unchanged ones with another wire length",
]


# DATABASES
# The adder, placed, with r2 and net rc marked dont-touch in the database, and
# one copy per planted edit (see plant.py). The configuration adds n1, rb_reg
# and the nets s and ra.

@pytest.fixture(scope="module")
def planted(build_case, tmp_path_factory):
    case = build_case("adder", route=False, fill=False)
    folder = tmp_path_factory.mktemp("dont_touch_check")
    run = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", str(PLANT), str(case.odb),
                          str(folder)], capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=300)
    assert run.returncode == 0, run.stdout + run.stderr
    folder.joinpath("unmarked.odb").write_bytes(case.odb.read_bytes())
    return folder


def config(folder, cells=CELLS, nets=NETS, name="eco.toml"):
    path = folder / name
    lines = ["[design]", 'top = "adder"', ""]
    if cells is not None or nets is not None:
        lines += ["[dont_touch]", f"cells = {toml_value(cells or [])}", f"nets = {toml_value(nets or [])}"]
    path.write_text("\n".join(lines) + "\n")
    return path


def check(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                          timeout=300)


def against(folder, variant, **marks):
    return check(config(folder, **marks), folder / "start.odb", folder / f"{variant}.odb")


# FAULTS

FAULTS = {
    "resized": ["cell n1: master sg13g2_nand2_1 became sg13g2_nand2_2"],
    "moved": ["cell n1: moved from (28800, 7560) to (29280, 7560)"],
    "turned": ["cell n1: moved from (28800, 7560) to (26880, 7560)", "cell n1: orientation MX became R180"],
    "fixed": ["cell n1: placement status PLACED became FIRM"],
    "removed": ["cell n1: missing from the result", "net s: terminals changed (lost n1/B)"],
    "buffered": ["net s: terminals changed (lost n1/B; gained eco_b1/A)"],
    "swapped": ["cell n1: input A moved from net co to net s, driven by fa/S from the start",
                "cell n1: input B moved from net s to net co, driven by fa/CO from the start",
                "net s: terminals changed (lost n1/B; gained n1/A)"],
    "cloned": ["cell rb_reg: cloned as rb_reg_copy, which drives fa/B"],
    "cloned_larger": ["cell rb_reg: cloned as rb_reg_copy, which drives fa/B"],
    "driven_net_cloned": ["net ra: terminals changed (lost fa/A)"],
    "swapped_by_nets": ["net ra: terminals changed (lost fa/A; gained fa/B)"],
    "marked_resized": ["cell r2: master sg13g2_dfrbpq_1 became sg13g2_dfrbpq_2"],
    "mark_cleared": ["net rc: the database's dont-touch mark is cleared"],
    "output_moved": ["cell n1: pin Y moved from net y to net y_pre"],
    "input_on_old_net": ["cell n1: input A moved from net co to net rb, driven by rb_reg/Q from the start"],
}


@pytest.mark.openroad
@pytest.mark.parametrize("variant", FAULTS)
def test_fault_on_a_dont_touch_object_fails(planted, variant):
    result = against(planted, variant)

    assert result.returncode == 1, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[:-2] == FAULTS[variant]
    assert lines[-2].startswith("cells: 3 dont-touch") and lines[-1].startswith("nets: 3 dont-touch"), lines


@pytest.mark.openroad
def test_counts_name_the_changed_objects(planted):
    result = against(planted, "removed")

    assert result.stdout.splitlines()[-2:] == [
        "cells: 3 dont-touch (2 cell patterns, 1 marked in the database), 2 unchanged, 1 changed, "
        "0 inputs driven by new cells",
        "nets: 3 dont-touch (2 net patterns, 1 marked in the database), 2 unchanged, 1 changed, "
        "0 unchanged ones with another wire length",
    ]


@pytest.mark.openroad
def test_database_marks_are_checked_without_a_dont_touch_section(planted):
    result = against(planted, "marked_resized", cells=None, nets=None)

    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.splitlines() == [
        "cell r2: master sg13g2_dfrbpq_1 became sg13g2_dfrbpq_2",
        "cells: 1 dont-touch (0 cell patterns, 1 marked in the database), 0 unchanged, 1 changed, "
        "0 inputs driven by new cells",
        "nets: 1 dont-touch (0 net patterns, 1 marked in the database), 1 unchanged, 0 changed, "
        "0 unchanged ones with another wire length",
    ]


# ALLOWED EDITS

@pytest.mark.openroad
def test_unchanged_copy_passes(planted):
    result = against(planted, "unchanged")

    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines() == CLEAN


@pytest.mark.openroad
def test_new_buffer_driving_a_dont_touch_input_passes(planted):
    result = against(planted, "fed")

    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines() == [CLEAN[0].replace("0 inputs", "1 inputs"), CLEAN[1]]


@pytest.mark.openroad
def test_buffer_behind_a_dont_touch_driver_passes(planted):
    result = against(planted, "driven_net_buffered")

    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines() == CLEAN


# UNUSABLE INPUTS

def assert_unusable(result, text):
    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stdout == ""
    assert result.stderr.startswith("dont_touch_check:"), result.stderr
    assert text in result.stderr, result.stderr


@pytest.mark.openroad
def test_result_that_is_no_database_exits_2(planted):
    broken = planted / "broken.odb"
    broken.write_text("not a database\n")

    result = check(config(planted), planted / "start.odb", broken)

    assert_unusable(result, "not an OpenDB Database")
    assert len(result.stderr.splitlines()) == 1


def test_missing_database_exits_2(tmp_path):
    result = check(config(tmp_path), tmp_path / "start.odb", tmp_path / "result.odb")

    assert_unusable(result, "start.odb")


@pytest.mark.openroad
def test_pattern_matching_nothing_exits_2(planted):
    result = against(planted, "unchanged", cells=["n1", "u_sync_*"])

    assert_unusable(result, "dont_touch.cells pattern u_sync_* matches nothing")


@pytest.mark.openroad
def test_no_dont_touch_object_exits_2(planted):
    result = check(config(planted, cells=None, nets=None), planted / "unmarked.odb", planted / "unmarked.odb")

    assert_unusable(result, "marks a dont-touch object")


@pytest.mark.parametrize("text", ["[dont_touch\ncells = [\"n1\"]\n", "[dont_touch]\ncells = \"n1\"\n",
                                  "dont_touch = 3\n"], ids=["broken TOML", "not a list", "not a table"])
def test_unreadable_configuration_exits_2(tmp_path, text):
    path = tmp_path / "eco.toml"
    path.write_text(text)

    result = check(path, tmp_path / "start.odb", tmp_path / "result.odb")

    assert_unusable(result, str(path))


def test_wrong_argument_count_exits_2(tmp_path):
    result = check(config(tmp_path), tmp_path / "start.odb")

    assert result.returncode == 2
    assert result.stderr.startswith("usage:")
