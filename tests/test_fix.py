import json

import pytest

from conftest import CASES, run_cli, run_openroad, write_config


def slacks(kit, odb, role, spef, directory, pins=("mem/D",)):
    out = directory / f"slacks-{role}.txt"
    run_openroad(CASES / "slacks.tcl", directory, {
        "SLACK_ODB": str(odb),
        "SLACK_LIBERTY": " ".join(str(path) for path in kit.corner_liberty(role)),
        "SLACK_SPEF": str(spef or ""),
        "SLACK_SDC": str(CASES / "ram_func.sdc"),
        "SLACK_OUT": str(out),
        "SLACK_PINS": " ".join(pins),
    }, log_name=f"slacks-{role}.log")
    figures = {}
    for line in out.read_text().splitlines():
        words = line.split()
        if words[0] == "pin":
            figures[words[1]] = float(words[2])
        else:
            figures[words[0]] = float(words[1])
    return figures


@pytest.fixture(scope="module")
def ram(build_case):
    return build_case("ram")


@pytest.mark.openroad
def test_premise_the_ram_hold_need_grows_faster_than_a_delay_cell(ram, kit, tmp_path):
    fast = slacks(kit, ram.odb, "fast", None, tmp_path)
    slow = slacks(kit, ram.odb, "slow", None, tmp_path)

    assert -0.20 < fast["mem/D"] < -0.02
    assert slow["mem/D"] < -0.50
    # A delay cell is about 2.3 times slower at the slow corner; the need grows far more.
    assert slow["mem/D"] / fast["mem/D"] > 4.0


@pytest.mark.openroad
def test_fix_covers_the_ram_hold_need_at_every_corner(ram, kit, tmp_path):
    out = tmp_path / "out"
    # Three flops make too small a block for the default 3 % growth: one delay cell is 15 %.
    config = write_config(tmp_path / "eco.toml", ram, kit, out,
                          sections={"limits": {"time_limit_min": 30.0, "area_growth_pct": 200.0}})

    result = run_cli("fix", config, "--out", out)

    assert result.returncode == 0, result.stderr
    for name in ("design.odb", "design.v", "design.def", "changes.jsonl", "report.md", "report.json",
                 "rounds.json", "spef/slow.spef", "spef/fast.spef"):
        assert (out / name).is_file(), f"fix wrote no {name}"

    for role in ("fast", "slow"):
        figures = slacks(kit, out / "design.odb", role, out / "spef" / f"{role}.spef", tmp_path)
        assert figures["mem/D"] >= 0.0, f"hold at mem/D still fails at the {role} corner: {figures}"
        assert figures["hold"] >= 0.0, f"hold fails at the {role} corner: {figures}"
        assert figures["setup"] >= 0.0, f"setup fails at the {role} corner: {figures}"

    edits = [json.loads(line) for line in (out / "changes.jsonl").read_text().splitlines()[1:]]
    inserted = [item for item in edits if item["op"] == "insert_buffer"]
    assert inserted, "no delay was inserted"
    assert all(item["master"] in ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1")
               or item["master"].startswith("sg13g2_buf_") for item in inserted)

    # the margins that planning used
    report = json.loads((out / "report.json").read_text())
    assert report["planning"] == {"hold_guard_ps": 10.0, "macro_pin_hold_margin_ps": 56.0}
    assert "guard band of 10 ps at every endpoint, and to 56 ps more at every macro input pin" in \
        (out / "report.md").read_text()
