import json

import pytest

from conftest import run_cli, write_config
from test_apply import dump_of, free_site
from test_inputs import assert_bad_input, file_hash

DIODE_SITE = free_site(70)


def edit(op, round_index, pre=None, reason="case", **fields):
    return {"op": op, "round": round_index, "target": "hold:func:fast:r1/D", "reason": reason, "gain_ps": 15.0,
            "pre": pre or {}, **fields}


def round_one_buffer():
    return edit("insert_buffer", 1, net="co", loads=["r1/D", "n1/A"], master="sg13g2_buf_2", instance="eco_buf_1",
                new_net="eco_net_1", site=free_site(40))


def round_one_diode(round_index=1):
    return edit("diode", round_index, reason="antenna", instance="eco_diode_1", master="sg13g2_antennanp",
                net="eco_net_1", pin="A", site=DIODE_SITE)


# The split of round 2 takes its loads from the database net, which holds the diode by then
def round_two_buffer():
    return edit("insert_buffer", 2, net="eco_net_1", loads=["r1/D", "eco_diode_1/A"], master="sg13g2_buf_1",
                instance="eco_buf_2", new_net="eco_net_2", site=free_site(90))


def pins_of(dump, net):
    return {tuple(pin) for pin in dump["nets"][net]["pins"]}


def write_changes(config, path, edits):
    result = run_cli("make-changes", config, "--out", path)
    assert result.returncode == 0, result.stderr
    with open(path, "a") as stream:
        for item in edits:
            stream.write(json.dumps(item) + "\n")
    return path


@pytest.fixture(scope="module")
def adder(build_case):
    return build_case("adder")


# REPLAY OVER TWO ROUNDS

@pytest.mark.openroad
def test_two_rounds_with_a_diode_replay_on_the_start(adder, kit, tmp_path):
    from sambalpuri_eco.apply import apply_changes
    from sambalpuri_eco.config import load_config

    config_path = write_config(tmp_path / "eco.toml", adder, kit, tmp_path / "out")
    edits = [round_one_buffer(), round_one_diode(), round_two_buffer()]
    changes = write_changes(config_path, tmp_path / "changes.jsonl", edits)
    start = dump_of(config_path, adder.odb, tmp_path / "start.json")
    assert "eco_diode_1" not in start["instances"]

    result = apply_changes(load_config(config_path), adder.odb, edits, tmp_path / "out", digest=start["digest"],
                           changes=changes)

    assert result.router_violations == 0
    assert result.placement_ok
    after = dump_of(config_path, result.odb, tmp_path / "after.json")
    diode = after["instances"]["eco_diode_1"]
    assert diode["master"] == "sg13g2_antennanp"
    assert diode["origin"] == DIODE_SITE[:2], f"diode at {diode['origin']}, listed at {DIODE_SITE}"
    assert diode["orient"] == DIODE_SITE[2]
    assert pins_of(after, "eco_net_2") == {("eco_buf_2", "X"), ("r1", "D"), ("eco_diode_1", "A")}
    assert pins_of(after, "eco_net_1") == {("eco_buf_1", "X"), ("n1", "A"), ("eco_buf_2", "A")}
    assert pins_of(after, "co") >= {("fa", "CO"), ("eco_buf_1", "A"), ("PIN", "co")}
    assert after["instances"]["eco_buf_2"]["origin"] == free_site(90)[:2]
    assert all(net["routed"] for net in after["nets"].values() if net["type"] == "SIGNAL")


# REFUSAL

def diode_missing():
    return [round_one_buffer(), round_two_buffer()]


def diode_after_its_use():
    return [round_one_buffer(), round_two_buffer(), round_one_diode(round_index=2)]


@pytest.mark.openroad
@pytest.mark.parametrize("edits", [diode_missing, diode_after_its_use], ids=["missing", "later"])
def test_edit_on_a_diode_no_earlier_op_creates_is_refused(adder, kit, tmp_path, edits):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", adder, kit, out)
    changes = write_changes(config, tmp_path / "changes.jsonl", edits())
    before = file_hash(adder.odb)

    assert_bad_input(run_cli("apply", config, "--changes", changes, "--out", out), out, changes,
                     "eco_diode_1")
    assert file_hash(adder.odb) == before
