import time

import pytest

from conftest import run_cli, write_config
from layouts import Layout
from sambalpuri_eco.config import load_config
from sambalpuri_eco.design import Design
from sambalpuri_eco.errors import InputError
from sambalpuri_eco.plan import AreaBudget, protected_objects
from sambalpuri_eco.plan.context import RoundContext
from sambalpuri_eco.plan.ports import port_registers
from sambalpuri_eco.sites import SiteMap
from test_clock_repair import TreeMode
from test_inputs import Stand, assert_bad_input
from test_planner import assert_kept_edits_match, planner_config
from test_useful_skew import (DONT_USE, LEAF_NET, Planning, SlewTimers, assert_no_new_hold_violation, clock_branch,
                              kit_libraries, skew_config, skew_layout)
from timing import FakeTimers, ModeTiming

# PORT-SKEW CASE
# The useful-skew case (rA launches into rC, which fails setup by about 40 ps, and rC
# launches into rD) with a fourth flip-flop rP on the same clock leaf. rP is fed from the
# input port din2 under a false path and drives nothing, so its clock can be put anywhere
# through the mode's latency table without changing any other path. rA (from din), rD (to
# dout) and rP are port registers; rC is one only where its launched net also drives the
# output port tap. The clock has four flip-flops, so a skew cell of delay d on rC moves the
# mean by d/4.
#
# At the default limits (0.5 ns against 3% of the 0.975 ns period, less 20 ps) a port
# register must stay within 0.48 ns of the mean. Every skew cell adds at least 0.1 ns at
# the slow corner and 0.045 ns at the fast one (the intrinsic delay of the fastest buffer)
# and the planner never adds more than 0.35 ns, so every figure below holds for any cell
# it may choose. With rP clocked x ns early and every other register at the leaf's own
# latency, rP sits 3x/4 from the mean in the start and 3x/4 + d/4 after the move.

PERIOD_NS = 0.975
FLOPS = 4
BOUND_NS = 0.5 - 0.020
MIN_SLOW_NS = 0.100
MIN_FAST_NS = 0.045
MAX_SLOW_NS = 0.35

EARLY_NEAR = 0.625  # 0.469 ns out in the start, at least 0.494 ns after any move
EARLY_ROOM = 0.51  # 0.383 ns out in the start, at most 0.470 ns after any move
EARLY_OVER = 0.70  # 0.525 ns out in the start, already past the bound
LATE_OVER = 0.70
FAST_ONLY = {"slow": 0.50, "fast": 0.63}  # within at slow after any move; 0.4725 + at least 0.011 at fast


def port_layout(tap=False):
    layout = skew_layout()
    layout.port("din2", "INPUT")
    layout.add("rP", "sg13g2_dfrbpq_1", 7, 40)
    layout.net("din2", "din2", "rP/D")
    layout.net(LEAF_NET, "ck_buf/X", "rA/CLK", "rC/CLK", "rD/CLK", "rP/CLK", type="CLOCK")
    layout.net("rst_n", "rst_n", "rA/RESET_B", "rC/RESET_B", "rD/RESET_B", "rP/RESET_B")
    if tap:
        layout.port("tap", "OUTPUT")
        layout.net("q0", "rC/Q", "j0/A", "tap")
    return layout


def port_modes(extra_ns):
    """rP's clock moved by extra_ns (negative is early), a number or one per corner role."""
    if isinstance(extra_ns, dict):
        latency = {role: value for role, value in extra_ns.items()}
    else:
        latency = extra_ns
    return {"func": TreeMode(period=PERIOD_NS, input_delay=0.5, output_delay=0.0, latency={"rP/CLK": latency},
                             false_endpoints={"rP/D"})}


def early(value):
    return {role: -number for role, number in value.items()} if isinstance(value, dict) else -value


def port_planning(tmp_path, kit, kit_libraries, extra_ns, tap=False, **limits):
    liberty, libraries = kit_libraries
    config = skew_config(tmp_path, kit, liberty, dont_use=list(DONT_USE), **limits)
    # A mode follows the tree of the timers made last, so the start is timed on modes of its own.
    start = SlewTimers(port_layout(tap), config, port_modes(extra_ns), libraries)
    planning = Planning(port_layout(tap), config, libraries, port_modes(extra_ns))
    planning.start_arrivals = {pin: arrivals(start, pin) for pin in ("rA/CLK", "rC/CLK", "rD/CLK", "rP/CLK")}
    return planning


# FIGURES FOR ASSERTIONS

def arrivals(timers, pin):
    """Clock arrival per scenario as the timers give it: the tree and the latency table."""
    return {scenario.name: timers.modes[scenario.mode].clock_latency(pin, timers.roles[scenario.corner])
            for scenario in timers.scenarios}


def distances(start, moved, pins):
    """Distance of each pin from the mean once rC's clock is at moved, per scenario."""
    found = {}
    for scenario in moved:
        mean = sum(start[pin][scenario] for pin in start) / FLOPS
        mean += (moved[scenario] - start["rC/CLK"][scenario]) / FLOPS
        now = dict((pin, start[pin][scenario]) for pin in start)
        now["rC/CLK"] = moved[scenario]
        found[scenario] = {pin: abs(now[pin] - mean) for pin in pins}
    return found


def port_skew_refusals(planning):
    return [entry for entry in planning.result.trials
            if entry.get("why") == "useful skew" and entry.get("reason") == "port_skew"]


def assert_skew_refused(planning):
    assert_kept_edits_match(planning)
    assert planning.moving("rC/CLK") == [], f"rC/CLK moved: {planning.moving('rC/CLK')}"
    assert planning.skew_edits() == [], f"clock leaf split: {planning.skew_edits()}"
    assert planning.timers.setup_slack("rC/D")["func:slow"] < 0.0, "the setup violation at rC/D is gone"
    assert planning.reasons("rC/D"), "the setup violation at rC/D is left without a reason"
    assert port_skew_refusals(planning), f"no skew trial refused for port skew: {planning.result.trials}"
    assert_no_new_hold_violation(planning)


def assert_skew_kept(planning):
    assert_kept_edits_match(planning)
    moves = planning.moving("rC/CLK")
    assert len(moves) == 1, f"rC/CLK moved by {moves}; trials {planning.result.trials}"
    assert moves[0]["reason"] == "useful skew"
    for scenario, value in planning.timers.setup_slack("rC/D").items():
        assert value >= 0.0, f"setup at rC/D still fails at {scenario}: {value}"
    assert not port_skew_refusals(planning)
    assert_no_new_hold_violation(planning)
    return moves[0]


def assert_within(planning, pins, bound_ns):
    found = distances(planning.start_arrivals, arrivals(planning.timers, "rC/CLK"), pins)
    for scenario, figures in found.items():
        for pin, distance in figures.items():
            assert distance <= bound_ns + 1e-9, (
                f"{pin} is {distance:.4f} ns from the mean at {scenario}, over {bound_ns:.3f} ns")
    return found


# PREMISES

def test_premise_of_the_port_skew_case(kit, kit_libraries, tmp_path):
    liberty, libraries = kit_libraries
    config = skew_config(tmp_path, kit, liberty, dont_use=list(DONT_USE))

    timers = SlewTimers(port_layout(), config, port_modes(-EARLY_NEAR), libraries)
    setup = timers.setup_slack("rC/D")
    assert -0.06 < setup["func:slow"] < -0.02, setup
    assert "rP/D" not in {pin for pin, _ in timers.endpoints("setup", 1.0)[timers.scenarios[0]]}

    # every flip-flop on the leaf has the same tree latency, and rP is moved by the table alone
    tree = {pin: timers.latency(pin) for pin in ("rA/CLK", "rC/CLK", "rD/CLK", "rP/CLK")}
    assert all(value == pytest.approx(tree["rA/CLK"][name]) for latency in tree.values()
               for name, value in latency.items())
    full = timers.clock_arrivals()
    for scenario, (pins, waveforms) in full.items():
        assert waveforms["clk"][0] == pytest.approx(PERIOD_NS)
        assert pins["rP/CLK"]["clk"][0] == pytest.approx(tree["rP/CLK"][scenario.name] - EARLY_NEAR)

    # a buffer on rC's clock pin adds at least the fastest cell's intrinsic delay
    before = timers.latency("rC/CLK")
    timers.try_edit(clock_branch(timers, "rC/CLK"))
    after = timers.latency("rC/CLK")
    for scenario in timers.scenarios:
        minimum = MIN_SLOW_NS if timers.roles[scenario.corner] == "slow" else MIN_FAST_NS
        assert after[scenario.name] - before[scenario.name] >= minimum


def test_premise_of_the_launched_tap(kit, kit_libraries, tmp_path):
    liberty, libraries = kit_libraries
    config = skew_config(tmp_path, kit, liberty, dont_use=list(DONT_USE))

    timers = SlewTimers(port_layout(tap=True), config, port_modes(-0.6), libraries)

    assert -0.06 < timers.setup_slack("rC/D")["func:slow"] < -0.02
    # the path rC launches to tap keeps the guard band after the longest skew cell
    assert timers.setup_slack("tap")["func:slow"] > MAX_SLOW_NS + 0.005


# THE MEAN'S SHIFT AGAINST AN EARLY PORT REGISTER

def test_skew_that_pushes_an_early_port_register_over_is_refused(kit, kit_libraries, tmp_path):
    planning = port_planning(tmp_path, kit, kit_libraries, -EARLY_NEAR)

    start = planning.start_arrivals
    before = distances(start, start["rC/CLK"], ["rP/CLK"])
    for scenario, figures in before.items():
        assert figures["rP/CLK"] == pytest.approx(0.75 * EARLY_NEAR)
        assert figures["rP/CLK"] < BOUND_NS
    assert 0.75 * EARLY_NEAR + MIN_SLOW_NS / FLOPS > BOUND_NS

    assert_skew_refused(planning)


def test_skew_is_kept_with_the_early_port_register_moved_back(kit, kit_libraries, tmp_path):
    assert 0.75 * EARLY_ROOM + MAX_SLOW_NS / FLOPS < BOUND_NS

    planning = port_planning(tmp_path, kit, kit_libraries, -EARLY_ROOM)

    assert_skew_kept(planning)
    found = assert_within(planning, ["rA/CLK", "rD/CLK", "rP/CLK"], BOUND_NS)
    assert found["func:slow"]["rP/CLK"] > 0.75 * EARLY_ROOM + MIN_SLOW_NS / FLOPS - 1e-9


def test_skew_is_kept_with_a_larger_limit(kit, kit_libraries, tmp_path):
    assert 0.75 * EARLY_NEAR + MAX_SLOW_NS / FLOPS < 0.6 - 0.020

    planning = port_planning(tmp_path, kit, kit_libraries, -EARLY_NEAR, port_skew_ns=0.6)

    assert_skew_kept(planning)
    assert_within(planning, ["rA/CLK", "rD/CLK", "rP/CLK"], 0.6 - 0.020)


def test_limit_is_the_larger_share_of_the_period(kit, kit_libraries, tmp_path):
    # 62% of the period is 0.6045 ns, above the 0.5 ns floor
    limit = 0.62 * PERIOD_NS
    assert 0.75 * EARLY_NEAR + MAX_SLOW_NS / FLOPS < limit - 0.020

    planning = port_planning(tmp_path, kit, kit_libraries, -EARLY_NEAR, port_skew_pct=62.0)

    assert_skew_kept(planning)
    assert_within(planning, ["rA/CLK", "rD/CLK", "rP/CLK"], limit - 0.020)


def test_guard_band_is_kept_inside_the_limit(kit, kit_libraries, tmp_path):
    # 100 ps of guard leaves 0.4 ns: rP starts 0.3825 ns out and any move adds at least 25 ps
    assert 0.75 * EARLY_ROOM < 0.5 - 0.100 < 0.75 * EARLY_ROOM + MIN_SLOW_NS / FLOPS

    planning = port_planning(tmp_path, kit, kit_libraries, -EARLY_ROOM, port_skew_guard_ps=100.0)

    assert_skew_refused(planning)


def test_rule_holds_at_the_fast_corner_too(kit, kit_libraries, tmp_path):
    assert 0.75 * FAST_ONLY["slow"] + MAX_SLOW_NS / FLOPS < BOUND_NS
    assert 0.75 * FAST_ONLY["fast"] < BOUND_NS < 0.75 * FAST_ONLY["fast"] + MIN_FAST_NS / FLOPS

    planning = port_planning(tmp_path, kit, kit_libraries, early(FAST_ONLY))

    assert_skew_refused(planning)


# THE MOVED REGISTER ITSELF
# rC also drives the output port tap, so it is a port register of its own. rP sits
# 0.6 ns early under an excluded port, so it drags the mean but is held to nothing. rC then
# starts 0.15 ns late of the mean and ends 0.15 + 3d/4 out: past a 0.2 ns limit less 20 ps
# for any cell, within the default 0.48 ns for any cell.

def test_skew_that_pushes_the_moved_port_register_late_is_refused(kit, kit_libraries, tmp_path):
    assert 0.15 < 0.2 - 0.020 < 0.15 + 0.75 * MIN_SLOW_NS

    planning = port_planning(tmp_path, kit, kit_libraries, -0.6, tap=True, port_skew_ns=0.2,
                             port_skew_exclude=["din2"])

    assert_skew_refused(planning)


def test_moved_port_register_with_room_keeps_its_skew(kit, kit_libraries, tmp_path):
    assert 0.15 + 0.75 * MAX_SLOW_NS < BOUND_NS

    planning = port_planning(tmp_path, kit, kit_libraries, -0.6, tap=True, port_skew_exclude=["din2"])

    assert_skew_kept(planning)
    assert_within(planning, ["rA/CLK", "rC/CLK", "rD/CLK"], BOUND_NS)


# REGISTERS ALREADY OVER IN THE START

def test_port_register_over_in_the_start_may_not_get_further_out(kit, kit_libraries, tmp_path):
    assert 0.75 * EARLY_OVER > BOUND_NS

    planning = port_planning(tmp_path, kit, kit_libraries, -EARLY_OVER)

    assert_skew_refused(planning)


def test_move_that_brings_a_port_register_over_the_limit_no_further_out_is_kept(kit, kit_libraries, tmp_path):
    # rP starts 0.525 ns late of the mean; the move shifts the mean toward it
    assert 0.75 * LATE_OVER > BOUND_NS

    planning = port_planning(tmp_path, kit, kit_libraries, LATE_OVER)

    assert_skew_kept(planning)
    found = distances(planning.start_arrivals, arrivals(planning.timers, "rC/CLK"), ["rP/CLK"])
    for scenario, figures in found.items():
        assert figures["rP/CLK"] < 0.75 * LATE_OVER, scenario
        assert figures["rP/CLK"] > BOUND_NS, scenario


# PORT REGISTERS
# A tiny block with every kind of connection between a port and a flip-flop:
#
#   din -> u_inv -> u_nand(en) -> rIn/D          input through gates
#   rIn/Q -> rMid/D, rRst/D                       fed from a register only
#   rMid/Q -> rOut/D; rOut/Q -> u_buf -> dout    output through a gate
#   rst_n -> u_rst -> every RESET_B              asynchronous clear only (rRst)
#   scan_in -> u_scan -> rScan/D                 input under port_skew.exclude
#   rMid/Q -> rDbg/D; rDbg/Q -> dbg              output under port_skew.exclude
#   clk -> every CLK, and u_ck -> rClk/D         a clock port reaching a data pin

PORT_FLOPS = ("rIn", "rMid", "rRst", "rOut", "rScan", "rDbg", "rClk")


def port_netlist():
    layout = Layout(sites=200, rows=8)
    for port in ("clk", "rst_n", "din", "en", "scan_in"):
        layout.port(port, "INPUT")
    for port in ("dout", "dbg"):
        layout.port(port, "OUTPUT")
    for row, name in enumerate(PORT_FLOPS):
        layout.add(name, "sg13g2_dfrbpq_1", row, 2)
    layout.add("u_inv", "sg13g2_inv_1", 0, 40)
    layout.add("u_nand", "sg13g2_nand2_1", 0, 50)
    layout.add("u_buf", "sg13g2_buf_1", 3, 40)
    layout.add("u_rst", "sg13g2_buf_1", 2, 40)
    layout.add("u_scan", "sg13g2_buf_1", 4, 40)
    layout.add("u_ck", "sg13g2_buf_1", 6, 40)

    layout.net("clk", "clk", *(f"{name}/CLK" for name in PORT_FLOPS), "u_ck/A", type="CLOCK")
    layout.net("rst_n", "rst_n", "u_rst/A")
    layout.net("rst_b", "u_rst/X", *(f"{name}/RESET_B" for name in PORT_FLOPS))
    layout.net("din", "din", "u_inv/A")
    layout.net("en", "en", "u_nand/B")
    layout.net("n1", "u_inv/Y", "u_nand/A")
    layout.net("n2", "u_nand/Y", "rIn/D")
    layout.net("q_in", "rIn/Q", "rMid/D", "rRst/D")
    layout.net("q_mid", "rMid/Q", "rOut/D", "rDbg/D")
    layout.net("q_out", "rOut/Q", "u_buf/A")
    layout.net("dout", "u_buf/X", "dout")
    layout.net("scan_in", "scan_in", "u_scan/A")
    layout.net("s1", "u_scan/X", "rScan/D")
    layout.net("dbg", "rDbg/Q", "dbg")
    layout.net("ck_data", "u_ck/X", "rClk/D")
    return layout


def registers_of(tmp_path, kit, library, exclude=()):
    layout = port_netlist()
    config = planner_config(tmp_path, kit, port_skew_exclude=list(exclude))
    design = Design.from_dump(layout.dump(), library)
    timers = FakeTimers(layout, config, {"func": ModeTiming(period=2.0)})
    context = RoundContext(design, library, timers, config, SiteMap(design, config), AreaBudget(100.0), 1,
                           protected_objects(config), time.monotonic() + 60.0)
    return port_registers(context)


def test_port_registers_of_a_tiny_block(kit, kit_libraries, tmp_path):
    _, libraries = kit_libraries

    found = registers_of(tmp_path, kit, libraries["slow"])

    assert "rIn" in found, "a flip-flop fed from an input port through gates is a port register"
    assert "rOut" in found, "a flip-flop driving an output port through a gate is a port register"
    assert "rRst" not in found, "a port reaching only the asynchronous clear makes no port register"
    assert "rMid" not in found, "a flip-flop fed from another register only is no port register"
    assert "rClk" not in found, "a clock port makes no port register"
    assert "rScan" in found and "rDbg" in found
    assert found == {"rIn", "rOut", "rScan", "rDbg"}


def test_excluded_ports_make_no_port_register(kit, kit_libraries, tmp_path):
    _, libraries = kit_libraries

    found = registers_of(tmp_path, kit, libraries["slow"], exclude=["scan_*", "dbg"])

    assert found == {"rIn", "rOut"}


# CONFIGURATION

def test_port_skew_keys_are_read(kit, tmp_path):
    config_path = write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, tmp_path / "out", sections={
        "port_skew": {"limit_ns": 0.45, "limit_pct": 4, "guard_ps": 15, "exclude": ["rst_n", "scan_*"]}})

    config = load_config(config_path)

    assert config.port_skew_ns == pytest.approx(0.45)
    assert config.port_skew_pct == pytest.approx(4.0)
    assert config.port_skew_guard_ps == pytest.approx(15.0)
    assert config.port_skew_exclude == ["rst_n", "scan_*"]


def test_port_skew_defaults(kit, tmp_path):
    config = load_config(write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, tmp_path / "out"))

    assert config.port_skew_ns == pytest.approx(0.5)
    assert config.port_skew_pct == pytest.approx(3.0)
    assert config.port_skew_guard_ps == pytest.approx(20.0)
    assert config.port_skew_exclude == []


@pytest.mark.parametrize("key, value", [
    ("limit_ns", "half"),
    ("limit_pct", [3]),
    ("guard_ps", "20 ps"),
    ("exclude", "rst_n"),
    ("margin_ps", 20),
])
def test_bad_port_skew_value_is_bad_input(kit, tmp_path, key, value):
    out = tmp_path / "out"
    config_path = write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, out,
                               sections={"port_skew": {key: value}})

    with pytest.raises(InputError) as raised:
        load_config(config_path)
    assert f"port_skew.{key}" in raised.value.fault

    assert_bad_input(run_cli("check", config_path), out, config_path, f"port_skew.{key}")
