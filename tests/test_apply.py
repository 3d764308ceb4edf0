import json
import re

import pytest

from conftest import run_cli, write_config
from test_inputs import assert_bad_input

# A row of the adder case left to fill: row 4, R0, from x = 2400
FREE_ROW_Y = 18900


def edit(op, pre=None, **fields):
    return {"op": op, "round": 1, "target": "hold:func:fast:r1/D", "reason": "case", "gain_ps": 20.0,
            "pre": pre or {}, **fields}


def free_site(index):
    return [2400 + index * 480, FREE_ROW_Y, "R0"]


def dump_of(config_path, odb, json_path):
    from sambalpuri_eco.config import load_config
    from sambalpuri_eco.dump import dump_design

    dump_design(load_config(config_path), odb, json_path)
    return json.loads(json_path.read_text())


def def_section(def_file, name):
    text = def_file.read_text()
    match = re.search(rf"^{name} \d+ ;.*?^END {name}", text, re.S | re.M)
    assert match, f"{def_file} has no {name} section"
    return match.group(0)


@pytest.fixture(scope="module")
def adder(build_case):
    return build_case("adder")


@pytest.fixture(scope="module")
def adder_loads(adder, kit, tmp_path_factory):
    from sambalpuri_eco.design import Design

    directory = tmp_path_factory.mktemp("adder-loads")
    config = write_config(directory / "eco.toml", adder, kit, directory / "out")
    return Design.from_dump(dump_of(config, adder.odb, directory / "design.json")).physical_loads("co")


# SPLITTING THE CARRY NET

@pytest.mark.openroad
def test_physical_loads_of_the_carry_net(adder_loads):
    assert sorted(adder_loads) == sorted(["r1/D", "n1/A", "co"])


@pytest.fixture(scope="module")
def adder_timers(adder, kit, tmp_path_factory):
    from sambalpuri_eco.config import load_config
    from sambalpuri_eco.extract import extract
    from sambalpuri_eco.timer import TimerPool

    directory = tmp_path_factory.mktemp("adder-timers")
    config = load_config(write_config(directory / "eco.toml", adder, kit, directory / "out"))
    spefs = extract(config, adder.odb, directory / "spef")
    pool = TimerPool(config, adder.odb, spefs, directory / "work")
    yield pool
    pool.close()


@pytest.mark.openroad
def test_timing_fanout_of_the_carry_net_holds_the_other_output(adder_timers, adder_loads):
    for scenario in adder_timers.scenarios:
        fanout = adder_timers.net(scenario, "co")["fanout"]
        assert "fa/S" in fanout
        assert {"r1/D", "n1/A"} <= set(fanout)
    assert "fa/S" not in adder_loads


@pytest.mark.openroad
def test_timer_splits_the_carry_net_over_its_physical_loads(adder_timers, adder_loads):
    from sambalpuri_eco.errors import ToolError

    loads = [load for load in adder_loads if "/" in load]
    bad = edit("insert_buffer", net="co", loads=loads + ["fa/S"], master="sg13g2_buf_2", instance="eco_try_0",
               new_net="eco_try_net_0", site=free_site(60))
    good = edit("insert_buffer", net="co", loads=loads, master="sg13g2_buf_2", instance="eco_try_1",
                new_net="eco_try_net_1", site=free_site(60))
    before = adder_timers.summaries()

    with pytest.raises(ToolError):
        adder_timers.try_edit(bad)
    assert adder_timers.summaries() == before

    after = adder_timers.try_edit(good)
    assert set(after) == set(before)
    adder_timers.undo()
    assert adder_timers.summaries() == before


@pytest.mark.openroad
def test_split_of_the_carry_net_over_its_instance_loads(adder, adder_loads, kit, tmp_path):
    from sambalpuri_eco.apply import apply_changes
    from sambalpuri_eco.config import load_config

    config_path = write_config(tmp_path / "eco.toml", adder, kit, tmp_path / "out")
    loads = [load for load in adder_loads if "/" in load]
    split = edit("insert_buffer", net="co", loads=loads, master="sg13g2_buf_2", instance="eco_hold_1",
                 new_net="eco_hold_net_1", site=free_site(60))

    result = apply_changes(load_config(config_path), adder.odb, [split], tmp_path / "out")

    assert result.router_violations == 0
    assert result.placement_ok
    assert result.odb.is_file() and result.verilog.is_file() and result.def_file.is_file()
    dump = dump_of(config_path, result.odb, tmp_path / "after.json")
    assert dump["instances"]["eco_hold_1"]["master"] == "sg13g2_buf_2"
    assert sorted(map(tuple, dump["nets"]["eco_hold_net_1"]["pins"])) == sorted(
        [("eco_hold_1", "X"), ("r1", "D"), ("n1", "A")])
    assert sorted(map(tuple, dump["nets"]["co"]["pins"])) == sorted(
        [("fa", "CO"), ("eco_hold_1", "A"), ("PIN", "co")])
    assert sorted(map(tuple, dump["nets"]["s"]["pins"])) == sorted([("fa", "S"), ("r2", "D"), ("n1", "B")])
    assert all(net["routed"] for name, net in dump["nets"].items() if net["type"] == "SIGNAL")


@pytest.mark.openroad
def test_split_of_the_carry_net_over_every_physical_load(adder, adder_loads, kit, tmp_path):
    from sambalpuri_eco.apply import apply_changes
    from sambalpuri_eco.config import load_config

    config_path = write_config(tmp_path / "eco.toml", adder, kit, tmp_path / "out")
    split = edit("insert_buffer", net="co", loads=list(adder_loads), master="sg13g2_buf_2", instance="eco_buf_1",
                 new_net="eco_net_1", site=free_site(60))

    result = apply_changes(load_config(config_path), adder.odb, [split], tmp_path / "out")

    assert result.router_violations == 0
    assert result.placement_ok
    dump = dump_of(config_path, result.odb, tmp_path / "after.json")
    carry = {tuple(pin) for pin in dump["nets"]["co"]["pins"]}
    split_net = {tuple(pin) for pin in dump["nets"]["eco_net_1"]["pins"]}

    # The loads hold the port co, which keeps the net of its own name: the
    # driver moves to the new net and the buffer drives the port's net.
    assert ("fa", "CO") in split_net and ("eco_buf_1", "A") in split_net
    assert {("r1", "D"), ("n1", "A"), ("eco_buf_1", "X"), ("PIN", "co")} <= carry
    assert ("fa", "S") not in carry | split_net


@pytest.mark.openroad
def test_load_list_with_the_other_output_is_refused_before_any_change(adder, adder_loads, kit, tmp_path):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", adder, kit, out)
    changes = tmp_path / "changes.jsonl"
    assert run_cli("make-changes", config, "--out", changes).returncode == 0
    with open(changes, "a") as stream:
        stream.write(json.dumps(edit("insert_buffer", net="co", loads=["r1/D", "n1/A", "fa/S"],
                                     master="sg13g2_buf_2", instance="eco_hold_1", new_net="eco_hold_net_1",
                                     site=free_site(60))) + "\n")

    assert_bad_input(run_cli("apply", config, "--changes", changes, "--out", out), out, changes)


# REPLAY

REPLAY_EDITS = [
    edit("resize", {"master": "sg13g2_dfrbpq_1"}, instance="ra_reg", master="sg13g2_dfrbpq_2"),
    edit("insert_buffer", net="co", loads=["r1/D", "n1/A"], master="sg13g2_dlygate4sd1_1", instance="eco_hold_1",
         new_net="eco_hold_net_1", site=free_site(40)),
    edit("insert_buffer", net="eco_hold_net_1", loads=["r1/D"], master="sg13g2_dlygate4sd3_1",
         instance="eco_hold_2", new_net="eco_hold_net_2", site=free_site(60)),
    edit("swap_pins", {"nets": ["eco_hold_net_1", "s"]}, instance="n1", pins=["A", "B"]),
    edit("move", {"site": [28800, 7560, "MX"]}, instance="n1", site=[34560, 7560, "MX"]),
]


@pytest.mark.openroad
def test_empty_list_gives_the_unchanged_design(adder, kit, tmp_path):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", adder, kit, out)
    changes = tmp_path / "changes.jsonl"
    assert run_cli("make-changes", config, "--out", changes).returncode == 0

    result = run_cli("apply", config, "--changes", changes, "--out", out)

    assert result.returncode == 0, result.stderr
    for name in ("design.odb", "design.v", "design.def"):
        assert (out / name).is_file(), f"apply wrote no {name}"
    start = dump_of(config, adder.odb, tmp_path / "start.json")
    after = dump_of(config, out / "design.odb", tmp_path / "after.json")
    placed = {name: (record["master"], record["bbox"]) for name, record in start["instances"].items()
              if not record["master"].startswith("sg13g2_fill")}
    assert {name: (record["master"], record["bbox"]) for name, record in after["instances"].items()
            if not record["master"].startswith("sg13g2_fill")} == placed


@pytest.mark.openroad
def test_replay_on_the_start_gives_the_same_netlist_and_placement(adder, kit, tmp_path):
    config = write_config(tmp_path / "eco.toml", adder, kit, tmp_path / "out")
    changes = tmp_path / "changes.jsonl"
    assert run_cli("make-changes", config, "--out", changes).returncode == 0
    with open(changes, "a") as stream:
        for item in REPLAY_EDITS:
            stream.write(json.dumps(item) + "\n")

    outputs = []
    for run in ("first", "second"):
        out = tmp_path / run
        result = run_cli("apply", config, "--changes", changes, "--out", out)
        assert result.returncode == 0, result.stderr
        outputs.append(out)

    first, second = outputs
    assert (first / "design.v").read_text() == (second / "design.v").read_text()
    for section in ("COMPONENTS", "PINS"):
        assert def_section(first / "design.def", section) == def_section(second / "design.def", section)
    netlist = (first / "design.v").read_text()
    for name in ("eco_hold_1", "eco_hold_2", "sg13g2_dfrbpq_2 ra_reg"):
        assert name in netlist
    after = dump_of(config, first / "design.odb", tmp_path / "after.json")
    assert after["instances"]["n1"]["bbox"][:2] == [34560, 7560]
    assert after["instances"]["eco_hold_2"]["bbox"][:2] == free_site(60)[:2]
    assert {tuple(pin) for pin in after["nets"]["s"]["pins"]} >= {("n1", "A")}
    assert {tuple(pin) for pin in after["nets"]["eco_hold_net_1"]["pins"]} >= {("n1", "B"), ("eco_hold_2", "A")}
    assert {tuple(pin) for pin in after["nets"]["eco_hold_net_2"]["pins"]} == {("eco_hold_2", "X"), ("r1", "D")}
