import json
from types import SimpleNamespace

import pytest

from layouts import SITE_WIDTH, Layout
from sambalpuri_eco.config import Scenario
from sambalpuri_eco.fix import FixRun, RunLog
from sambalpuri_eco.library import Library
from sambalpuri_eco.plan.hold import forecast, learn_margins
from test_planner import Planning, place_row, planner_config, ram_layout
from timing import FakeTimers, ModeTiming

LIMIT_NS = 0.110


@pytest.fixture(scope="module")
def library(kit):
    return Library.from_liberty(kit.corner_liberty("slow"))


# LEARNING

def test_margin_is_the_loss_between_forecast_and_extraction():
    planned = {"u1/D": {"func:fast": 0.030}}
    judged = {"u1/D": {"func:fast": -0.005}}

    assert learn_margins({}, planned, judged, LIMIT_NS) == pytest.approx({"u1/D": 0.035})


def test_largest_loss_is_kept_across_rounds_and_scenarios():
    first = learn_margins({}, {"u1/D": {"func:fast": 0.050, "test:fast": 0.060}},
                          {"u1/D": {"func:fast": 0.020, "test:fast": 0.010}}, LIMIT_NS)
    assert first == pytest.approx({"u1/D": 0.050})

    smaller = learn_margins(first, {"u1/D": {"func:fast": 0.070}}, {"u1/D": {"func:fast": 0.060}}, LIMIT_NS)
    assert smaller == pytest.approx({"u1/D": 0.050})

    larger = learn_margins(smaller, {"u1/D": {"func:fast": 0.090}}, {"u1/D": {"func:fast": 0.020}}, LIMIT_NS)
    assert larger == pytest.approx({"u1/D": 0.070})


def test_margins_of_other_endpoints_are_kept():
    margins = {"u2/D": 0.015}

    learned = learn_margins(margins, {"u1/D": {"func:fast": 0.040}}, {"u1/D": {"func:fast": 0.020}}, LIMIT_NS)

    assert learned == pytest.approx({"u1/D": 0.020, "u2/D": 0.015})
    assert margins == {"u2/D": 0.015}, "the margins passed in were changed"


def test_margin_is_capped_at_100_ps():
    learned = learn_margins({}, {"u1/D": {"func:fast": 0.080}}, {"u1/D": {"func:fast": -0.250}}, LIMIT_NS)

    assert learned == pytest.approx({"u1/D": 0.100})


def test_gains_are_ignored():
    planned = {"u1/D": {"func:fast": 0.010}, "u2/D": {"func:fast": 0.020}}
    judged = {"u1/D": {"func:fast": 0.060}, "u2/D": {"func:fast": 0.020}}

    assert learn_margins({}, planned, judged, LIMIT_NS) == {}
    assert learn_margins({"u1/D": 0.030}, planned, judged, LIMIT_NS) == pytest.approx({"u1/D": 0.030})


def test_endpoint_missing_from_the_forecast_sits_at_its_limit():
    planned = {"u1/D": {"func:slow": 0.050}}
    judged = {"u1/D": {"func:fast": 0.070}, "u2/D": {"func:fast": 0.040}}

    learned = learn_margins({}, planned, judged, LIMIT_NS)

    assert learned == pytest.approx({"u1/D": 0.040, "u2/D": 0.070})


def test_forecast_asks_for_every_endpoint_under_guard_band_plus_100_ps():
    fast = Scenario("func", "fast")
    slow = Scenario("func", "slow")
    asked = []

    def endpoints(check, limit):
        asked.append((check, limit))
        return {slow: [["u1/D", 0.090]], fast: [["u1/D", 0.030], ["u2/D", -0.004]]}

    context = SimpleNamespace(config=SimpleNamespace(hold_guard_ps=20.0), timers=SimpleNamespace(endpoints=endpoints))

    found = forecast(context)

    assert asked == [("hold", pytest.approx(0.120))]
    assert found == {"u1/D": {"func:slow": 0.090, "func:fast": 0.030}, "u2/D": {"func:fast": -0.004}}


# PLANNING TO THE MARGIN

def twin_layout():
    """rA drives rX and rB drives rY, each over one net with nothing between."""
    layout = Layout(sites=160, rows=12)
    place_row(layout, 3, [("rA", "sg13g2_dfrbpq_1"), ("rX", "sg13g2_dfrbpq_1")])
    place_row(layout, 6, [("rB", "sg13g2_dfrbpq_1"), ("rY", "sg13g2_dfrbpq_1")])
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")
    flops = ("rA", "rX", "rB", "rY")
    layout.net("clk", "clk", *(f"{flop}/CLK" for flop in flops))
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in flops))
    layout.net("din", "din", "rA/D", "rB/D")
    layout.net("qa", "rA/Q", "rX/D")
    layout.net("qb", "rB/Q", "rY/D")
    return layout


# rX and rY are clocked 106 ps late, which leaves both at +20 ps of fast hold slack: above the
# 10 ps guard band, under the guard band plus a 44 ps margin.
TWIN_MODES = {"func": ModeTiming(period=1.0, latency={"rX/CLK": 0.106, "rY/CLK": 0.106})}


def test_premise_of_the_twins(kit, tmp_path):
    timers = FakeTimers(twin_layout(), planner_config(tmp_path, kit), TWIN_MODES)

    for pin in ("rX/D", "rY/D"):
        assert timers.hold_slack(pin)["func:fast"] == pytest.approx(0.020)
        assert timers.hold_slack(pin)["func:slow"] > 0.010 + 0.044
        assert timers.setup_slack(pin)["func:slow"] > 0.5


def test_endpoint_with_a_margin_is_planned_to_guard_band_plus_margin(kit, library, tmp_path):
    config = planner_config(tmp_path, kit)

    planning = Planning(twin_layout(), config, library, TWIN_MODES, hold_margins={"rX/D": 0.044})

    guard = config.hold_guard_ps / 1000.0
    chains = [edit for edit in planning.inserted() if "rX/D" in edit["loads"]]
    assert chains, f"no hold chain for rX/D: {planning.edits}"
    for scenario, value in planning.timers.hold_slack("rX/D").items():
        assert value >= guard + 0.044 - 1e-6, f"rX/D planned short of guard band plus margin at {scenario}"

    assert not [edit for edit in planning.edits if edit.get("net") == "qb" or "rY/D" in edit.get("loads", [])]
    assert planning.timers.hold_slack("rY/D")["func:fast"] == pytest.approx(0.020)

    assert planning.result.hold_forecast["rY/D"] == pytest.approx({"func:fast": 0.020})
    assert "rA/D" not in planning.result.hold_forecast, "an endpoint at +190 ps is past the forecast's limit"


def test_no_margin_no_chain_above_the_guard_band(kit, library, tmp_path):
    planning = Planning(twin_layout(), planner_config(tmp_path, kit), library, TWIN_MODES)

    assert planning.edits == []
    assert sorted(planning.result.hold_forecast) == ["rX/D", "rY/D"]
    for pin in ("rX/D", "rY/D"):
        assert planning.result.hold_forecast[pin] == pytest.approx({"func:fast": 0.020})


# THE FULL-SIZE CASE
# A 480 um net of the FFT lost 44 ps at the fast corner in a round's reroute and turned +24 ps
# into -20 ps at an SRAM pin. Here the loss is put into the SRAM's fast clock latency, which
# moves the hold slack at mem/D by exactly as much.

def sram_modes(fast_latency):
    return {"func": ModeTiming(period=5.0, latency={"mem/CLK": {"slow": -0.835, "fast": fast_latency}})}


PLANNED_MODES = sram_modes(-0.088)
REROUTED_MODES = sram_modes(-0.044)


def test_premise_of_the_sram_loss(kit, tmp_path):
    config = planner_config(tmp_path, kit)

    planned = FakeTimers(ram_layout(tight_output=False), config, PLANNED_MODES)
    rerouted = FakeTimers(ram_layout(tight_output=False), config, REROUTED_MODES)

    assert planned.hold_slack("mem/D")["func:fast"] == pytest.approx(0.024)
    assert rerouted.hold_slack("mem/D")["func:fast"] == pytest.approx(-0.020)
    assert rerouted.hold_slack("mem/D")["func:slow"] > 0.010 + 0.044


def replayed(layout, edits):
    """The layout with a round's inserted buffers in place, as the next round finds it."""
    for edit in edits:
        assert edit["op"] == "insert_buffer", edit
        x, y, _ = edit["site"]
        row = next(index for index, record in enumerate(layout.rows) if record["origin"][1] == y)
        layout.add(edit["instance"], edit["master"], row, (x - layout.rows[row]["origin"][0]) // SITE_WIDTH)
        source, drain = FakeTimers.buffer_pins(edit["master"])
        pins = layout.nets[edit["net"]]["pins"]
        kept = [[owner, pin] for owner, pin in pins if f"{owner}/{pin}" not in edit["loads"]]
        layout.nets[edit["net"]]["pins"] = kept + [[edit["instance"], source]]
        layout.net(edit["new_net"], f"{edit['instance']}/{drain}", *edit["loads"])
    return layout


# rX and rY are clocked 102 ps late, which puts both D pins at the SRAM pin's +24 ps of fast hold slack.
FLOPS_AT_24_MODES = {"func": ModeTiming(period=1.0, latency={"rX/CLK": 0.102, "rY/CLK": 0.102})}


def test_sram_loss_is_learned_and_the_next_round_plans_past_it(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, out_dir=tmp_path / "out", macro_pin_hold_margin_ps=30.0)
    assert config.hold_guard_ps == 10.0

    # round 1: +24 ps is above the guard band but short of the 30 ps macro pin floor on top of it
    first = Planning(ram_layout(tight_output=False), config, library, PLANNED_MODES)
    assert [edit for edit in first.inserted() if "mem/D" in edit["loads"]], f"no hold chain for mem/D: {first.edits}"
    planned = first.timers.hold_slack("mem/D")
    for scenario, value in planned.items():
        assert value >= 0.010 + 0.030 - 1e-6, f"mem/D planned short of guard band plus 30 ps at {scenario}: {value}"
    assert first.result.hold_forecast["mem/D"] == pytest.approx({"func:fast": planned["func:fast"]})

    # a flip-flop D pin at the same +24 ps has no floor
    flops = Planning(twin_layout(), config, library, FLOPS_AT_24_MODES)
    assert flops.timers.hold_slack("rX/D")["func:fast"] == pytest.approx(0.024)
    assert flops.edits == []

    # the round's extraction, with the reroute's 44 ps loss
    run = FixRun(config, RunLog(), tools=SimpleNamespace())
    run.hold_forecast = first.result.hold_forecast
    directory = tmp_path / "out" / "rounds" / "1"
    directory.mkdir(parents=True)
    extracted = FakeTimers(replayed(ram_layout(tight_output=False), first.edits), config, REROUTED_MODES)
    start = extracted.hold_slack("mem/D")["func:fast"]
    assert start == pytest.approx(planned["func:fast"] - 0.044)
    run.learn_hold_margins(extracted, directory)
    assert run.hold_margins == pytest.approx({"mem/D": 0.044})
    assert json.loads((directory / "hold_margins.json").read_text()) == {"mem/D": 0.044}

    # round 2: the learned 44 ps is larger than the floor and wins
    second = Planning(replayed(ram_layout(tight_output=False), first.edits), config, library, REROUTED_MODES,
                      hold_margins=run.hold_margins)
    chain = [edit for edit in second.inserted() if "mem/D" in edit["loads"]]
    assert chain, f"no hold chain for mem/D: {second.edits}"
    assert sum(edit["gain_ps"] for edit in chain) >= 1000 * (0.010 + 0.044 - start) - 1e-6
    for scenario, value in second.timers.hold_slack("mem/D").items():
        assert value >= 0.010 + 0.044 - 1e-6, f"mem/D left under guard band plus 44 ps at {scenario}: {value}"


# mem/D at +48 ps of fast hold slack lies between the guard band plus the 30 ps floor (40 ps) and the
# guard band plus the FFT's 44 ps loss (54 ps).
SRAM_AT_48_MODES = sram_modes(-0.112)


def test_sram_without_its_margin_is_planned_to_the_floor_only(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, macro_pin_hold_margin_ps=30.0)
    timers = FakeTimers(ram_layout(tight_output=False), config, SRAM_AT_48_MODES)
    assert timers.hold_slack("mem/D") == pytest.approx({"func:slow": 0.150, "func:fast": 0.048})

    # the floor alone is met
    bare = Planning(ram_layout(tight_output=False), config, library, SRAM_AT_48_MODES)
    assert bare.edits == []
    assert bare.result.hold_forecast["mem/D"] == pytest.approx({"func:fast": 0.048})

    # a learned 44 ps is not
    learned = Planning(ram_layout(tight_output=False), config, library, SRAM_AT_48_MODES,
                       hold_margins={"mem/D": 0.044})
    assert [edit for edit in learned.inserted() if "mem/D" in edit["loads"]], f"no hold chain: {learned.edits}"
    for scenario, value in learned.timers.hold_slack("mem/D").items():
        assert value >= 0.010 + 0.044 - 1e-6, f"mem/D left under guard band plus 44 ps at {scenario}: {value}"


# mem/D and rX/D at +38 ps of fast hold slack with a learned margin of 27 ps, the smallest move of an SRAM
# input on the FFT: above the guard band plus 27 ps (37 ps), under the guard band plus 30 ps (40 ps).
SRAM_AT_38_MODES = sram_modes(-0.102)
FLOPS_AT_38_MODES = {"func": ModeTiming(period=1.0, latency={"rX/CLK": 0.088, "rY/CLK": 0.088})}


def test_macro_pin_with_a_smaller_learned_margin_is_planned_with_30_ps(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, macro_pin_hold_margin_ps=30.0)
    sram_timers = FakeTimers(ram_layout(tight_output=False), config, SRAM_AT_38_MODES)
    flop_timers = FakeTimers(twin_layout(), config, FLOPS_AT_38_MODES)
    assert sram_timers.hold_slack("mem/D")["func:fast"] == pytest.approx(0.038)
    assert flop_timers.hold_slack("rX/D")["func:fast"] == pytest.approx(0.038)

    sram = Planning(ram_layout(tight_output=False), config, library, SRAM_AT_38_MODES,
                    hold_margins={"mem/D": 0.027})
    assert [edit for edit in sram.inserted() if "mem/D" in edit["loads"]], f"no hold chain: {sram.edits}"
    for scenario, value in sram.timers.hold_slack("mem/D").items():
        assert value >= 0.010 + 0.030 - 1e-6, f"mem/D planned short of guard band plus 30 ps at {scenario}: {value}"

    # a flip-flop keeps its own 27 ps
    flops = Planning(twin_layout(), config, library, FLOPS_AT_38_MODES, hold_margins={"rX/D": 0.027})
    assert flops.edits == []


def test_macro_pin_margin_is_the_configured_one(kit, library, tmp_path):
    # +48 ps lies above the guard band plus 30 ps (40 ps), under the guard band plus 50 ps and under the
    # guard band plus the default 56 ps
    default = Planning(ram_layout(tight_output=False), planner_config(tmp_path, kit), library, SRAM_AT_48_MODES)
    assert default.config.macro_pin_hold_margin_ps == 56.0
    assert [edit for edit in default.inserted() if "mem/D" in edit["loads"]], f"no hold chain: {default.edits}"

    narrow = Planning(ram_layout(tight_output=False), planner_config(tmp_path, kit, macro_pin_hold_margin_ps=30.0),
                      library, SRAM_AT_48_MODES)
    assert narrow.edits == []

    config = planner_config(tmp_path, kit, macro_pin_hold_margin_ps=50.0)
    wider = Planning(ram_layout(tight_output=False), config, library, SRAM_AT_48_MODES)
    assert [edit for edit in wider.inserted() if "mem/D" in edit["loads"]], f"no hold chain: {wider.edits}"
    for scenario, value in wider.timers.hold_slack("mem/D").items():
        assert value >= 0.010 + 0.050 - 1e-6, f"mem/D planned short of guard band plus 50 ps at {scenario}: {value}"


def test_margins_file_keeps_the_largest_loss(kit, tmp_path):
    config = planner_config(tmp_path, kit, out_dir=tmp_path / "out")
    run = FixRun(config, RunLog(), tools=SimpleNamespace())
    run.hold_margins = {"mem/D": 0.044, "rO/D": 0.015}
    run.hold_forecast = {"mem/D": {"func:fast": -0.020}, "rO/D": {"func:slow": 0.035}}
    directory = tmp_path / "out" / "rounds" / "2"
    directory.mkdir(parents=True)

    # mem/D gained 44 ps and rO/D held its slack
    run.learn_hold_margins(FakeTimers(ram_layout(tight_output=False), config, PLANNED_MODES), directory)

    written = json.loads((directory / "hold_margins.json").read_text())
    assert written == {"mem/D": 0.044, "rO/D": 0.015}
    assert list(written) == sorted(written)
