import pytest

from conftest import run_cli, write_config
from sambalpuri_eco.config import load_config
from sambalpuri_eco.library import Library
from test_hold_margins import sram_modes, twin_layout
from test_inputs import ERROR_LINE, Stand, assert_bad_input, error_lines
from test_planner import Planning, planner_config, ram_layout
from timing import FakeTimers, ModeTiming

KEY = "limits.macro_pin_hold_margin_ps"
GUARD_NS = 0.010


@pytest.fixture(scope="module")
def library(kit):
    return Library.from_liberty(kit.corner_liberty("slow"))


# CONFIGURATION

def config_with(tmp_path, kit, limits=None):
    sections = {"limits": limits} if limits is not None else None
    return write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, tmp_path / "out", sections=sections)


def test_default_applies_when_the_key_is_absent(kit, tmp_path):
    config = load_config(config_with(tmp_path, kit))

    assert config.macro_pin_hold_margin_ps == 56.0


@pytest.mark.parametrize("value", [0, 20, 60.5])
def test_configured_value_is_taken(kit, tmp_path, value):
    config = load_config(config_with(tmp_path, kit, {"macro_pin_hold_margin_ps": value}))

    assert config.macro_pin_hold_margin_ps == value


@pytest.mark.parametrize("value", [-1, -0.5, float("nan"), "34", True, [34], {"ps": 34}],
                         ids=["negative", "negative fraction", "nan", "string", "boolean", "list", "table"])
def test_negative_or_non_number_is_a_clear_error(kit, tmp_path, value):
    config = config_with(tmp_path, kit, {"macro_pin_hold_margin_ps": value})

    result = run_cli("check", config)

    assert_bad_input(result, tmp_path / "out", config, KEY)
    fault = ERROR_LINE.fullmatch(error_lines(result)[0].strip()).group(2)
    assert "unknown" not in fault, f"the key itself is refused: {fault}"


# PLANNING AT A MACRO INPUT PIN
# mem/D sits at +42 ps of fast hold slack: above the guard band plus 30 ps (40 ps), under the guard
# band plus the default 56 ps (66 ps). The flip-flop D pins rX/D and rY/D sit at the same +42 ps.

SRAM_AT_42 = sram_modes(-0.106)
FLOPS_AT_42 = {"func": ModeTiming(period=1.0, latency={"rX/CLK": 0.084, "rY/CLK": 0.084})}


def test_premise_of_the_42_ps(kit, tmp_path):
    config = planner_config(tmp_path, kit)

    sram = FakeTimers(ram_layout(tight_output=False), config, SRAM_AT_42)
    flops = FakeTimers(twin_layout(), config, FLOPS_AT_42)

    assert sram.hold_slack("mem/D")["func:fast"] == pytest.approx(0.042)
    assert sram.hold_slack("mem/D")["func:slow"] > GUARD_NS + 0.100
    assert flops.hold_slack("rX/D")["func:fast"] == pytest.approx(0.042)
    assert flops.hold_slack("rY/D")["func:fast"] == pytest.approx(0.042)


def chains_at(planning, pin):
    return [item for item in planning.inserted() if pin in item["loads"]]


def assert_planned_to(planning, pin, target_ns):
    assert chains_at(planning, pin), f"no hold chain for {pin}: {planning.edits}"
    for scenario, value in planning.timers.hold_slack(pin).items():
        assert value >= target_ns - 1e-6, f"{pin} planned short of {target_ns * 1000:.0f} ps at {scenario}: {value}"


def plan_sram(tmp_path, kit, library, margins=None, **changes):
    config = planner_config(tmp_path, kit, **changes)
    return Planning(ram_layout(tight_output=False), config, library, SRAM_AT_42, hold_margins=margins)


def test_default_margin_is_planned_at_a_macro_pin(kit, library, tmp_path):
    planning = plan_sram(tmp_path, kit, library)

    assert_planned_to(planning, "mem/D", GUARD_NS + 0.056)


def test_smaller_configured_margin_leaves_the_macro_pin(kit, library, tmp_path):
    planning = plan_sram(tmp_path, kit, library, macro_pin_hold_margin_ps=20.0)

    assert planning.edits == []
    assert planning.timers.hold_slack("mem/D")["func:fast"] == pytest.approx(0.042)


def test_larger_configured_margin_is_planned_at_a_macro_pin(kit, library, tmp_path):
    planning = plan_sram(tmp_path, kit, library, macro_pin_hold_margin_ps=60.0)

    assert_planned_to(planning, "mem/D", GUARD_NS + 0.060)


def test_zero_margin_plans_a_macro_pin_to_the_guard_band_alone(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, macro_pin_hold_margin_ps=0.0)

    # +12 ps is over the guard band, and -12 ps is planned to it
    above = Planning(ram_layout(tight_output=False), config, library, sram_modes(-0.076))
    below = Planning(ram_layout(tight_output=False), config, library, sram_modes(-0.052))

    assert above.timers.hold_slack("mem/D")["func:fast"] == pytest.approx(0.012)
    assert above.edits == []
    assert_planned_to(below, "mem/D", GUARD_NS)


def test_larger_learned_margin_wins_over_the_configured_one(kit, library, tmp_path):
    planning = plan_sram(tmp_path, kit, library, margins={"mem/D": 0.044}, macro_pin_hold_margin_ps=20.0)

    assert_planned_to(planning, "mem/D", GUARD_NS + 0.044)


@pytest.mark.parametrize("margin_ps", [None, 60.0], ids=["default", "configured 60 ps"])
def test_flip_flops_keep_the_guard_band_alone(kit, library, tmp_path, margin_ps):
    changes = {} if margin_ps is None else {"macro_pin_hold_margin_ps": margin_ps}
    config = planner_config(tmp_path, kit, **changes)

    planning = Planning(twin_layout(), config, library, FLOPS_AT_42)

    assert planning.edits == []
