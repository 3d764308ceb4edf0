import re

import pytest

from conftest import run_cli, write_config
from test_apply import dump_of, free_site
from test_apply_antenna import route_figures
from test_diode_replay import pins_of, write_changes
from test_inputs import assert_bad_input, file_hash

DELAY = "sg13g2_dlygate4sd3_1"
BUFFER = "sg13g2_buf_1"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(([^;]*)\);", re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def edit(op, round_index, pre=None, **fields):
    return {"op": op, "round": round_index, "target": "hold:func:fast:y", "reason": "case", "gain_ps": 40.0,
            "pre": pre or {}, **fields}


def hold_cell(port, position):
    return f"eco_{port}_hold_{position}"


def hold_net(port, position):
    return f"eco_{port}_hold_net_{position}"


# Each cell names the net on which the planner sees the port, which is the
# previous cell's new net, and takes the port alone as its load.
def port_chain(port, length):
    edits = []
    net = port
    for position in range(1, length + 1):
        edits.append(edit("insert_buffer", 1, net=net, loads=[port], master=DELAY, instance=hold_cell(port, position),
                          new_net=hold_net(port, position), site=free_site(20 + 20 * position)))
        net = hold_net(port, position)
    return edits


# READING THE NETLIST

def netlist_nets(verilog):
    nets = {}
    for master, instance, body in INSTANCE.findall(verilog.read_text()):
        if master == "module":
            continue
        for pin, net in CONNECTION.findall(body):
            nets.setdefault(net.strip(), set()).add((instance, pin))
    return nets


def assigns_to(verilog, net):
    return re.findall(rf"^\s*assign\b.*\b{re.escape(net)}\b.*;", verilog.read_text(), re.M)


def instance_pins(dump, net):
    return {pin for pin in pins_of(dump, net) if pin[0] != "PIN"}


# RUNNING APPLY

def apply_by_cli(case, kit, tmp_path, edits):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", case, kit, out)
    changes = write_changes(config, tmp_path / "changes.jsonl", edits)
    result = run_cli("apply", config, "--changes", changes, "--out", out)
    assert result.returncode == 0, result.stderr
    assert route_figures(out)["router"] == 0
    return config, out


# Apply alone, without the CLI's precondition check
def apply_directly(case, kit, tmp_path, edits):
    from sambalpuri_eco.apply import apply_changes
    from sambalpuri_eco.config import load_config

    config = write_config(tmp_path / "eco.toml", case, kit, tmp_path / "out")
    changes = write_changes(config, tmp_path / "changes.jsonl", edits)
    result = apply_changes(load_config(config), case.odb, edits, tmp_path / "out", changes=changes)
    assert result.router_violations == 0
    assert result.placement_ok
    return config, result


@pytest.fixture(scope="module")
def adder(build_case):
    return build_case("adder")


# CHAIN IN ONE ROUND

@pytest.mark.openroad
def test_three_delay_cells_in_front_of_an_output_port(adder, kit, tmp_path):
    config, out = apply_by_cli(adder, kit, tmp_path, port_chain("y", 3))

    after = dump_of(config, out / "design.odb", tmp_path / "after.json")
    expected = {
        hold_net("y", 1): {("n1", "Y"), (hold_cell("y", 1), "A")},
        hold_net("y", 2): {(hold_cell("y", 1), "X"), (hold_cell("y", 2), "A")},
        hold_net("y", 3): {(hold_cell("y", 2), "X"), (hold_cell("y", 3), "A")},
        "y": {(hold_cell("y", 3), "X"), ("PIN", "y")},
    }
    assert {net: pins_of(after, net) for net in expected} == expected
    for position in (1, 2, 3):
        assert after["instances"][hold_cell("y", position)]["master"] == DELAY
    assert all(net["routed"] for net in after["nets"].values() if net["type"] == "SIGNAL")

    # written netlist
    netlist = out / "design.v"
    nets = netlist_nets(netlist)
    assert nets["y"] == {(hold_cell("y", 3), "X")}
    assert assigns_to(netlist, "y") == []
    for net in expected:
        assert nets[net] == instance_pins(after, net)


@pytest.mark.openroad
def test_load_left_out_of_the_chain_stays_with_the_driver(adder, kit, tmp_path):
    config, out = apply_by_cli(adder, kit, tmp_path, port_chain("co", 2))

    after = dump_of(config, out / "design.odb", tmp_path / "after.json")
    expected = {
        hold_net("co", 1): {("fa", "CO"), ("r1", "D"), ("n1", "A"), (hold_cell("co", 1), "A")},
        hold_net("co", 2): {(hold_cell("co", 1), "X"), (hold_cell("co", 2), "A")},
        "co": {(hold_cell("co", 2), "X"), ("PIN", "co")},
    }
    assert {net: pins_of(after, net) for net in expected} == expected

    # written netlist
    netlist = out / "design.v"
    nets = netlist_nets(netlist)
    assert nets["co"] == {(hold_cell("co", 2), "X")}
    assert assigns_to(netlist, "co") == []
    assert nets[hold_net("co", 1)] == instance_pins(after, hold_net("co", 1))


# DATABASE NAMES AFTER THE ROUND

@pytest.mark.openroad
def test_next_round_uses_the_database_names(adder, kit, tmp_path):
    edits = port_chain("y", 3) + [
        edit("remove_buffer", 2, {"master": DELAY, "input_net": hold_net("y", 2), "output_net": hold_net("y", 3)},
             instance=hold_cell("y", 2)),
        edit("insert_buffer", 2, net="y", loads=["y"], master=BUFFER, instance="eco_y_buf_1",
             new_net="eco_y_buf_net_1", site=free_site(100)),
    ]

    config, result = apply_directly(adder, kit, tmp_path, edits)

    after = dump_of(config, result.odb, tmp_path / "after.json")
    expected = {
        hold_net("y", 1): {("n1", "Y"), (hold_cell("y", 1), "A")},
        hold_net("y", 2): {(hold_cell("y", 1), "X"), (hold_cell("y", 3), "A")},
        "eco_y_buf_net_1": {(hold_cell("y", 3), "X"), ("eco_y_buf_1", "A")},
        "y": {("eco_y_buf_1", "X"), ("PIN", "y")},
    }
    assert {net: pins_of(after, net) for net in expected} == expected
    assert hold_net("y", 3) not in after["nets"]
    assert hold_cell("y", 2) not in after["instances"]
    assert netlist_nets(result.verilog)["y"] == {("eco_y_buf_1", "X")}


@pytest.mark.openroad
def test_edit_after_a_diode_uses_the_database_names(adder, kit, tmp_path):
    diode = edit("diode", 1, instance="eco_diode_1", master="sg13g2_antennanp", net=hold_net("y", 1), pin="A",
                 site=free_site(30))
    edits = port_chain("y", 2) + [
        diode,
        edit("insert_buffer", 1, net="y", loads=["y"], master=BUFFER, instance="eco_y_buf_1",
             new_net="eco_y_buf_net_1", site=free_site(100)),
    ]

    config, result = apply_directly(adder, kit, tmp_path, edits)

    after = dump_of(config, result.odb, tmp_path / "after.json")
    expected = {
        hold_net("y", 1): {("n1", "Y"), (hold_cell("y", 1), "A"), ("eco_diode_1", "A")},
        hold_net("y", 2): {(hold_cell("y", 1), "X"), (hold_cell("y", 2), "A")},
        "eco_y_buf_net_1": {(hold_cell("y", 2), "X"), ("eco_y_buf_1", "A")},
        "y": {("eco_y_buf_1", "X"), ("PIN", "y")},
    }
    assert {net: pins_of(after, net) for net in expected} == expected


# REFUSAL

# The third cell names the net between the first two cells, and the second
# names the port's net by its database name in the round that split it.
BAD_CHAIN_EDITS = {
    "no_view": (2, {"net": hold_net("y", 1)}, hold_net("y", 2)),
    "database_name": (1, {"net": "y"}, hold_net("y", 1)),
}


def bad_chain(variant):
    position, change, database_net = BAD_CHAIN_EDITS[variant]
    edits = port_chain("y", 3)
    edits[position] = {**edits[position], **change}
    return edits, position + 2, change["net"], database_net


@pytest.mark.openroad
@pytest.mark.parametrize("variant", sorted(BAD_CHAIN_EDITS))
def test_chain_edit_on_a_net_without_the_port_is_refused_by_the_checker(adder, kit, tmp_path, variant):
    edits, line, net, _ = bad_chain(variant)
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", adder, kit, out)
    changes = write_changes(config, tmp_path / "changes.jsonl", edits)
    before = file_hash(adder.odb)

    assert_bad_input(run_cli("apply", config, "--changes", changes, "--out", out), out, changes,
                     f"line {line}:", "load y", f"net {net}")
    assert file_hash(adder.odb) == before


@pytest.mark.openroad
@pytest.mark.parametrize("variant", sorted(BAD_CHAIN_EDITS))
def test_chain_edit_on_a_net_without_the_port_is_refused_by_apply(adder, kit, tmp_path, variant):
    from sambalpuri_eco.apply import apply_changes
    from sambalpuri_eco.config import load_config
    from sambalpuri_eco.errors import InputError

    edits, line, net, database_net = bad_chain(variant)
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", adder, kit, out)
    changes = write_changes(config, tmp_path / "changes.jsonl", edits)

    with pytest.raises(InputError) as refusal:
        apply_changes(load_config(config), adder.odb, edits, out, changes=changes)

    assert refusal.value.file == str(changes)
    assert re.fullmatch(rf"line {line}: insert_buffer: y is not on net ({net}|{database_net})", refusal.value.fault), \
        refusal.value.fault
    for name in ("design.odb", "design.def", "design.v"):
        assert not (out / name).exists()
