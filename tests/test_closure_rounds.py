import copy
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path
from types import SimpleNamespace

import pytest

import sambalpuri_eco.plan
import sambalpuri_eco.sites
from conftest import CASES, run_cli, write_config
from layouts import SITE_WIDTH, Layout, plain_config
from sambalpuri_eco.changes import ChangeList
from sambalpuri_eco.config import Corner, Mode, load_config
from sambalpuri_eco.design import Design
from sambalpuri_eco.fix import REGRESSION_NS, FixRun, Inputs, RunLog, endpoint_slacks, exclusions, regressions
from sambalpuri_eco.library import Library
from sambalpuri_eco.plan import AreaBudget, plan_round, protected_objects
from sambalpuri_eco.rounds import Figures, RoundController
from sambalpuri_eco.sites import SiteMap
from test_eco_config import FFT_MACROS, FLOW_HOME, ROOT, STUB, eco_config
from test_inputs import Stand, assert_bad_input
from test_planner import planner_config
from test_rounds import resize_edit
from timing import FakeTimers, ModeTiming

MODES = ("func", "test")
CORNERS = (("slow", "slow", "max"), ("typ", "typical", "nom"), ("fast", "fast", "min"))
# The noise floor of the summed slow TNS: 5 ps per mode over two modes.
FLOOR_PS = 10.0


def per_mode(value, mode):
    return value[mode] if isinstance(value, dict) else value


def figures(slow_tns=-0.3, slow_wns=-0.15, slow_count=4, typ_wns=0.5, typ_count=0, hold_failing=None,
           hold_tns=0.0, area=1010.0):
    """Figures of every scenario; slow_tns, slow_wns and slow_count may be given per mode."""
    hold_failing = hold_failing or {}
    summaries = {}
    for mode in MODES:
        for corner, role, _ in CORNERS:
            name = f"{mode}:{corner}"
            pins = hold_failing.get(name, [])
            entry = {"wns": 0.8, "tns": 0.0, "setup_count": 0, "hold_wns": 0.05, "hold_tns": 0.0,
                     "hold_count": len(pins), "slew_count": 0, "cap_count": 0, "fanout_count": 0}
            if role == "slow":
                entry.update(wns=per_mode(slow_wns, mode), tns=per_mode(slow_tns, mode),
                             setup_count=per_mode(slow_count, mode))
            elif role == "typical":
                entry.update(wns=typ_wns, tns=-0.01 * typ_count, setup_count=typ_count)
            if pins:
                entry.update(hold_wns=hold_tns / len(pins), hold_tns=hold_tns)
            summaries[name] = entry
    return Figures(summaries=summaries, area_um2=area, hold_endpoints=dict(hold_failing))


START = figures(slow_tns=-2.0, slow_wns=-0.2, slow_count=40, area=1000.0)


class Closure:
    """A round controller on hand-written figures of two modes at three corners."""

    def __init__(self, tmp_path, start=START, **changes):
        corners = [Corner(name, role, rc, [tmp_path / f"{name}.lib"]) for name, role, rc in CORNERS]
        modes = [Mode(mode, [tmp_path / f"{mode}.sdc"]) for mode in MODES]
        self.tmp_path = tmp_path
        self.now = 0.0
        self.config = plain_config(tmp_path, corners=corners, modes=modes, **changes)
        self.changes = ChangeList.empty("block", "sha256:" + "3" * 64)
        self.controller = RoundController(self.config, self.changes, start, baseline=start, started=0.0,
                                          clock=lambda: self.now)
        self.controller.record_start(*self.files(0), seconds=60.0, directory=tmp_path / "rounds" / "0")

    def files(self, index):
        directory = self.tmp_path / "rounds" / str(index)
        directory.mkdir(parents=True, exist_ok=True)
        odb = directory / "design.odb"
        odb.write_bytes(b"round %d" % index)
        return odb, {}

    def round(self, index, result, edits=2, minutes=10.0):
        first = len(self.changes.edits) + 1
        self.changes.append([resize_edit(first + step) for step in range(edits)])
        self.now += minutes * 60.0
        odb, spefs = self.files(index)
        return self.controller.judge(index, result, edits, minutes * 60.0, self.tmp_path / "rounds" / str(index),
                                     odb, spefs)

    def written(self, index):
        return json.loads((self.tmp_path / "rounds" / str(index) / "round.json").read_text())


def at_the_bars(closure):
    """Round 1 meets every bar with four setup endpoints failing per mode at the slow corner."""
    first = closure.round(1, figures(), edits=5)
    assert first.accepted, first.note
    assert first.score.bars_met, first.score.as_dict()
    return first


# STOP RULE

def test_premise_round_1_meets_every_bar(tmp_path):
    closure = Closure(tmp_path)
    first = at_the_bars(closure)

    assert first.score.shortfall_ps == 0
    assert first.score.setup_count == 8
    assert closure.controller.noise_ps == FLOOR_PS
    assert not closure.controller.score(START).bars_met


def test_bars_met_with_failing_slow_setup_endpoints_is_not_nothing_left(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    assert closure.controller.stop_reason() is None


def test_one_failing_slow_setup_endpoint_in_either_mode_keeps_closure_going(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    second = closure.round(2, figures(slow_tns={"func": 0.0, "test": -0.004}, slow_wns={"func": 0.01, "test": -0.004},
                                     slow_count={"func": 0, "test": 1}))

    assert second.accepted, second.note
    assert closure.controller.stop_reason() is None


def test_bars_met_with_no_failing_slow_setup_endpoint_is_nothing_left(tmp_path):
    # two endpoints fail at the typical corner, in the start as in the round
    start = figures(slow_tns=-2.0, slow_wns=-0.2, slow_count=40, typ_wns=-0.02, typ_count=2, area=1000.0)
    closure = Closure(tmp_path, start, max_rounds=9)

    first = closure.round(1, figures(slow_tns=0.0, slow_wns=0.01, slow_count=0, typ_wns=-0.02, typ_count=2))

    assert first.accepted and first.score.bars_met, first.note
    assert closure.controller.stop_reason() == "nothing_left"


def test_stop_at_bars_stops_as_soon_as_every_bar_is_met(tmp_path):
    closure = Closure(tmp_path, max_rounds=9, stop_at_bars=True)
    at_the_bars(closure)

    assert closure.controller.stop_reason() == "nothing_left"


def test_round_limit_stops_closure(tmp_path):
    closure = Closure(tmp_path, max_rounds=2)
    at_the_bars(closure)
    assert closure.controller.stop_reason() is None

    second = closure.round(2, figures(slow_tns=-0.1, slow_count=3))

    assert second.accepted, second.note
    assert closure.controller.stop_reason() == "round_limit"


def test_two_rejections_in_a_row_stop_closure(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    closure.round(2, figures(slow_tns=-0.32))
    assert closure.controller.stop_reason() is None
    closure.round(3, figures(slow_tns=-0.31, slow_count=5))

    assert [record.accepted for record in closure.controller.rounds] == [True, True, False, False]
    assert closure.controller.stop_reason() == "rejected_twice"


def test_time_limit_stops_closure(tmp_path):
    closure = Closure(tmp_path, max_rounds=9, time_limit_min=60.0)
    closure.round(1, figures(), minutes=25.0)
    assert closure.controller.stop_reason() is None

    closure.round(2, figures(slow_tns=-0.1), minutes=20.0)

    assert closure.controller.stop_reason() == "time_limit"


def test_closure_round_that_planned_nothing_is_nothing_left(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    closure.controller.nothing_planned = True

    assert closure.controller.stop_reason() == "nothing_left"


# CLOSURE'S RANK
# Round 1 meets every bar: slow TNS 300 ps per mode, 600 ps summed, and eight failing slow endpoints.

def test_smaller_slow_tns_beyond_the_floor_ranks_better(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    # 12 ps better summed, with more failing endpoints
    second = closure.round(2, figures(slow_tns=-0.294, slow_count=6))

    assert second.accepted, second.note
    assert second.note == "ranks better than round 1 on slow setup TNS"
    assert closure.controller.best is second
    assert len(closure.changes.edits) == 7
    assert closure.written(2)["accepted"] is True


def test_larger_slow_tns_beyond_the_floor_is_rejected(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    # 12 ps worse summed, with fewer failing endpoints
    second = closure.round(2, figures(slow_tns=-0.306, slow_count=1), edits=3)

    assert not second.accepted, second.note
    assert second.note == "ranks no better than round 1 on slow setup TNS"
    assert closure.controller.best.index == 1
    assert len(closure.changes.edits) == 5
    assert closure.controller.rejections_in_row == 1
    written = closure.written(2)
    assert written["accepted"] is False
    assert written["note"] == second.note


def test_within_the_floor_fewer_failing_slow_endpoints_rank_better(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    # 8 ps worse summed is within the floor of 10 ps
    second = closure.round(2, figures(slow_tns=-0.304, slow_count=3))

    assert second.accepted, second.note
    assert second.note == "ranks better than round 1 on failing slow setup endpoints"
    assert closure.controller.best is second


def test_floor_is_summed_over_the_modes(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    # 8 ps better summed: past 5 ps, within the floor of two modes, and the endpoints tie
    second = closure.round(2, figures(slow_tns=-0.296))

    assert not second.accepted, second.note
    assert second.note == "ranks no better than round 1 on failing slow setup endpoints"


def test_failing_slow_endpoints_are_summed_over_the_modes(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    # fewer in func, more in test: nine against eight
    second = closure.round(2, figures(slow_tns=-0.3, slow_count={"func": 2, "test": 7}))

    assert not second.accepted, second.note


def test_round_that_wins_neither_is_rejected_whatever_its_margins(tmp_path):
    start = figures(slow_tns=-2.0, slow_wns=-0.2, slow_count=40, area=1000.0,
                   hold_failing={"func:fast": ["rX/D"]}, hold_tns=-0.020)
    closure = Closure(tmp_path, start, max_rounds=9)
    closure.controller.excuse({"rX/D"})
    first = closure.round(1, figures(hold_failing={"func:fast": ["rX/D"]}, hold_tns=-0.020), edits=5)
    assert first.accepted and first.score.bars_met, first.note

    # better WNS, 15 ps less hold TNS at the unfixable endpoint, 20 um2 less area, the same setup figures
    second = closure.round(2, figures(slow_wns=-0.05, hold_failing={"func:fast": ["rX/D"]}, hold_tns=-0.005,
                                     area=990.0), edits=4)

    assert second.score.bars_met
    assert not second.accepted, second.note
    assert second.note == "ranks no better than round 1 on failing slow setup endpoints"
    assert closure.controller.best is first
    assert len(closure.changes.edits) == 5
    assert [item["round"] for item in closure.changes.edits] == [1, 2, 3, 4, 5]


def test_round_that_misses_a_bar_is_not_ranked_by_closure(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    # setup closed but one hold violation
    second = closure.round(2, figures(slow_tns=0.0, slow_wns=0.01, slow_count=0,
                                     hold_failing={"func:fast": ["rY/D"]}, hold_tns=-0.002))

    assert not second.accepted, second.note
    assert second.note == "ranks no better than round 1"


def test_round_that_meets_every_bar_after_one_that_did_not_ranks_by_the_bars(tmp_path):
    start = figures(slow_tns=-2.0, slow_wns=-0.2, slow_count=40, area=1000.0,
                   hold_failing={"func:fast": ["rY/D", "rZ/D"]}, hold_tns=-0.030)
    closure = Closure(tmp_path, start, max_rounds=9)
    first = closure.round(1, figures(slow_tns=-0.1, slow_count=2, hold_failing={"func:fast": ["rY/D"]},
                                    hold_tns=-0.002))
    assert first.accepted and not first.score.bars_met, first.note

    second = closure.round(2, figures(slow_tns=-0.3, slow_count=8))

    assert second.accepted, second.note
    assert second.note == "ranks better than round 1"


# RUN.STOP_AT_BARS KEEPS THE MARGINS

def test_stop_at_bars_accepts_a_round_that_meets_every_bar_after_one_that_did(tmp_path):
    closure = Closure(tmp_path, max_rounds=9, stop_at_bars=True)
    at_the_bars(closure)

    # 60 ps worse summed, more failing endpoints, more area
    second = closure.round(2, figures(slow_tns=-0.33, slow_count=9, area=1020.0), edits=3)

    assert second.accepted, second.note
    assert second.note == "meets every bar"
    assert closure.controller.best is second
    assert len(closure.changes.edits) == 8


def test_stop_at_bars_ranks_by_the_margins(tmp_path):
    closure = Closure(tmp_path, max_rounds=9, stop_at_bars=True)
    at_the_bars(closure)

    # 8 ps better summed ties, so the area decides; closure's rank would reject it on the endpoints
    second = closure.round(2, figures(slow_tns=-0.296, area=1000.0))

    assert second.accepted, second.note
    assert second.note == "ranks better than round 1 on the margins"


# EXCLUSION LIST
# rH drives rK over qh, and rK's fast hold slack of +20 ps falls to -4 ps when a reroute moves
# its clock 24 ps later. gN on the setup path rA-gN-rE sits eight sites right of rK; gF on
# rA2-gF-rE2 is far away. Both paths fail setup by 10 ps, and one step up of either gate
# clears its own path.

def closure_layout():
    layout = Layout(sites=160, rows=12)
    layout.add("rH", "sg13g2_dfrbpq_1", 5, 40)
    layout.add("rK", "sg13g2_dfrbpq_1", 5, 80)
    layout.add("gN", "sg13g2_nand2_1", 5, 115)
    layout.add("rA", "sg13g2_dfrbpq_1", 3, 100)
    layout.add("rE", "sg13g2_dfrbpq_1", 3, 132)
    layout.add("rA2", "sg13g2_dfrbpq_1", 10, 10)
    layout.add("gF", "sg13g2_nand2_1", 10, 45)
    layout.add("rE2", "sg13g2_dfrbpq_1", 10, 60)
    for port in ("clk", "rst_n", "din", "en"):
        layout.port(port, "INPUT")
    flops = ("rH", "rK", "rA", "rE", "rA2", "rE2")
    layout.net("clk", "clk", *(f"{flop}/CLK" for flop in flops), type="CLOCK")
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in flops))
    layout.net("din", "din", "rH/D", "rA/D", "rA2/D")
    layout.net("en", "en", "gN/B", "gF/B")
    layout.net("qh", "rH/Q", "rK/D")
    layout.net("qa", "rA/Q", "gN/A")
    layout.net("ya", "gN/Y", "rE/D")
    layout.net("qa2", "rA2/Q", "gF/A")
    layout.net("ya2", "gF/Y", "rE2/D")
    return layout


def clock_of_rk(fast_ns):
    return {"func": ModeTiming(period=0.5, latency={"rK/CLK": {"slow": 0.106, "fast": fast_ns}})}


PLANNED = clock_of_rk(0.106)
REROUTED = clock_of_rk(0.130)
# No flip-flop upsize and no nand2b, so that the gates' one step up is the only setup move.
DONT_USE = ["sg13g2_dfrbpq_2", "sg13g2_nand2b_1", "sg13g2_nand2b_2"]


@pytest.fixture(scope="module")
def library(kit):
    return Library.from_liberty(kit.corner_liberty("slow"))


def closure_config(tmp_path, kit, **changes):
    changes.setdefault("area_growth_pct", 200.0)
    return planner_config(tmp_path, kit, dont_use=list(DONT_USE), **changes)


def replay(layout, edits):
    """The layout with the edits of a change list made, as apply leaves the database."""
    for edit in edits:
        if edit["op"] == "resize":
            record = layout.instances[edit["instance"]]
            record["master"] = edit["master"]
            x, y = record["origin"]
            master = layout.master(edit["master"])
            record["bbox"] = [x, y, x + master["width"], y + master["height"]]
        elif edit["op"] == "move":
            record = layout.instances[edit["instance"]]
            x, y, orient = edit["site"]
            master = layout.master(record["master"])
            record.update(origin=[x, y], orient=orient, bbox=[x, y, x + master["width"], y + master["height"]])
        elif edit["op"] == "insert_buffer":
            x, y, _ = edit["site"]
            row = next(index for index, entry in enumerate(layout.rows) if entry["origin"][1] == y)
            layout.add(edit["instance"], edit["master"], row, (x - layout.rows[row]["origin"][0]) // SITE_WIDTH)
            source, drain = FakeTimers.buffer_pins(edit["master"])
            pins = layout.nets[edit["net"]]["pins"]
            kept = [[owner, pin] for owner, pin in pins if f"{owner}/{pin}" not in edit["loads"]]
            layout.nets[edit["net"]]["pins"] = kept + [[edit["instance"], source]]
            layout.net(edit["new_net"], f"{edit['instance']}/{drain}", *edit["loads"])
        else:
            raise AssertionError(f"no replay for {edit['op']}")
    return layout


def upsize(instance, target, number=1):
    return {"op": "resize", "round": number, "target": target, "reason": "upsize", "gain_ps": 10.0,
            "pre": {"master": "sg13g2_nand2_1"}, "instance": instance, "master": "sg13g2_nand2_2"}


def buffer_on(net, loads, instance, site, number=1, target="hold:func:fast:rK/D"):
    return {"op": "insert_buffer", "round": number, "target": target, "reason": "hold_delay", "gain_ps": 50.0,
            "pre": {"net": net}, "net": net, "loads": list(loads), "master": "sg13g2_buf_1", "instance": instance,
            "new_net": f"{instance}_net", "site": list(site)}


def site_of(layout, row, site):
    x, y = layout.site_xy(row, site)
    return [x, y, layout.rows[row]["orient"]]


def design_of(layout, library):
    return Design.from_dump(layout.dump(), library)


HOLD_AT_RK = {"qh": (0.005, "hold", "rK/D")}


def excluded_instances(found):
    return sorted(entry.get("instance") for entry in found)


def test_premise_of_the_reroute_loss(kit, tmp_path):
    config = closure_config(tmp_path, kit)

    planned = FakeTimers(closure_layout(), config, PLANNED)
    rerouted = FakeTimers(closure_layout(), config, REROUTED)

    assert planned.hold_slack("rK/D")["func:fast"] == pytest.approx(0.020)
    assert rerouted.hold_slack("rK/D")["func:fast"] == pytest.approx(-0.004)
    for pin in ("rE/D", "rE2/D"):
        assert planned.setup_slack(pin)["func:slow"] == pytest.approx(-0.010)
    assert [point["net"] for point in rerouted.path(rerouted.scenarios[1], "rK/D", "hold")] == ["clk", "qh", "qh"]


def test_edit_whose_reroute_region_holds_a_regressed_net_is_excluded(library):
    layout = closure_layout()
    edits = [upsize("gN", "setup:func:slow:rE/D"), upsize("gF", "setup:func:slow:rE2/D")]
    design = design_of(replay(closure_layout(), edits), library)

    found = exclusions(edits, HOLD_AT_RK, design, design_of(layout, library))

    assert excluded_instances(found) == ["gN"]
    entry = found[0]
    assert (entry["op"], entry["target"], entry["regressed_net"]) == ("resize", "setup:func:slow:rE/D", "qh")
    assert (entry["endpoint"], entry["check"]) == ("rK/D", "hold")


def test_reroute_region_is_the_cell_grown_by_ten_sites(library):
    # rK spans sites 80 to 107 of row 5
    layout = closure_layout()
    layout.add("gTen", "sg13g2_nand2_1", 4, 117)
    layout.add("gEleven", "sg13g2_nand2_1", 6, 118)
    layout.add("gAbove", "sg13g2_nand2_1", 8, 90)
    design = design_of(layout, library)
    edits = [upsize("gTen", "setup:func:slow:x/D"), upsize("gEleven", "setup:func:slow:y/D"),
             upsize("gAbove", "setup:func:slow:z/D")]

    found = exclusions(edits, HOLD_AT_RK, design, design)

    # row 8 starts 3 rows, 11 340 nm, above row 5: more than ten sites (4 800 nm) above rK's top
    assert excluded_instances(found) == ["gTen"]


def test_edit_that_changes_a_regressed_net_is_excluded_wherever_it_is(library):
    layout = closure_layout()
    far = buffer_on("qh", ["rK/D"], "eco_r1_1", site_of(layout, 10, 120))
    removal = {"op": "remove_buffer", "round": 1, "target": "setup:func:slow:rE/D", "reason": "remove_buffer",
               "gain_ps": 20.0, "pre": {"master": "sg13g2_buf_1", "input_net": "qx", "output_net": "qh"},
               "instance": "bX"}
    other = buffer_on("qa2", ["gF/A"], "eco_r1_2", site_of(layout, 0, 150))
    rejected = replay(closure_layout(), [far, other])

    found = exclusions([far, removal, other], HOLD_AT_RK, design_of(rejected, library), design_of(layout, library))

    assert excluded_instances(found) == ["bX", "eco_r1_1"]
    assert {entry["regressed_net"] for entry in found} == {"qh"}


def test_edit_that_moves_the_loads_of_a_regressed_net_is_excluded(library):
    layout = closure_layout()
    clone = {"op": "clone", "round": 1, "target": "setup:func:slow:rE2/D", "reason": "driver_clone",
             "gain_ps": 5.0, "pre": {"master": "sg13g2_nand2_1"}, "instance": "gF", "new_instance": "eco_r1_3",
             "new_net": "eco_r1_3_net", "loads": ["rE2/D"], "site": site_of(layout, 0, 150)}
    rejected = closure_layout()
    rejected.add("eco_r1_3", "sg13g2_nand2_1", 0, 150)
    rejected.net("ya2", "gF/Y")
    rejected.net("eco_r1_3_net", "eco_r1_3/Y", "rE2/D")

    found = exclusions([clone], {"ya2": (0.003, "setup", "rE2/D")}, design_of(rejected, library),
                       design_of(layout, library))

    assert [(entry["op"], entry["regressed_net"]) for entry in found] == [("clone", "ya2")]


def test_clock_net_is_left_out_of_the_region_test(library):
    # gC sits by rF, whose only pin on a regressed path is its clock pin
    layout = closure_layout()
    layout.add("rF", "sg13g2_dfrbpq_1", 1, 10)
    layout.add("gC", "sg13g2_nand2_1", 1, 40)
    layout.nets["clk"]["pins"].append(["rF", "CLK"])
    design = design_of(layout, library)
    nets = {"clk": (0.005, "hold", "rK/D"), "qh": (0.005, "hold", "rK/D")}
    near = upsize("gC", "setup:func:slow:rC/D")
    skew = buffer_on("clk", ["rF/CLK"], "eco_r1_4", site_of(layout, 1, 45), target="setup:func:slow:rF/D")
    rejected = replay(copy.deepcopy(layout), [skew])

    found = exclusions([near, skew], nets, design_of(rejected, library), design)

    assert [(entry["instance"], entry["regressed_net"]) for entry in found] == [("eco_r1_4", "clk")]


def test_macro_pin_counts_at_its_own_place(library):
    # the RAM spans sites 20 to 80 of rows 2 to 7, and its D pin sits at the middle of its right edge
    layout = Layout(sites=160, rows=12)
    x0, y0 = layout.site_xy(2, 20)
    layout.macro("mem", "eco_ram", x0, y0, [0, 0, 0, 0])
    layout.add("rL", "sg13g2_dfrbpq_1", 9, 120)
    layout.add("gLeft", "sg13g2_nand2_1", 4, 12)
    layout.add("gRight", "sg13g2_nand2_1", 4, 84)
    layout.port("clk", "INPUT")
    layout.net("clk", "clk", "rL/CLK", "mem/CLK", type="CLOCK")
    layout.net("dm", "rL/Q", "mem/D")
    dump = layout.dump()
    dump["macro_pins"] = {"mem": {"D": [x0 + 28800, y0 + 11340]}}
    design = Design.from_dump(dump, library)
    edits = [upsize("gLeft", "setup:func:slow:a/D"), upsize("gRight", "setup:func:slow:b/D")]

    found = exclusions(edits, {"dm": (0.030, "hold", "mem/D")}, design, design)

    assert excluded_instances(found) == ["gRight"]


# REGRESSED ENDPOINTS

class Reported:
    """Timers that report given endpoint slacks, per check and scenario name."""

    def __init__(self, config, slacks):
        self.scenarios = list(config.scenarios)
        self.slacks = slacks

    def endpoints(self, check, limit_ns):
        return {scenario: sorted(([pin, value] for pin, value in self.slacks.get((check, scenario.name), {}).items()
                                  if value < limit_ns), key=lambda item: item[1])
                for scenario in self.scenarios}


def regressed_pins(config, best, rejected):
    reference = endpoint_slacks(config, Reported(config, best), REGRESSION_NS)
    return [(check, name, pin) for _, check, name, pin in regressions(config, reference, Reported(config, rejected))]


def test_regressed_endpoints_fail_and_lost_more_than_1_ps(tmp_path):
    config = plain_config(tmp_path)
    best = {("setup", "func:slow"): {"a/D": -0.010, "b/D": -0.010, "c/D": 0.0005},
            ("setup", "func:fast"): {"f/D": -0.001},
            ("hold", "func:fast"): {"h/D": -0.002, "i/D": 0.0, "j/D": -0.003},
            ("hold", "func:slow"): {"k/D": 0.0}}
    rejected = {("setup", "func:slow"): {"a/D": -0.012, "b/D": -0.0109, "c/D": -0.001},
                ("setup", "func:fast"): {"f/D": -0.020},
                ("hold", "func:fast"): {"h/D": -0.0035, "i/D": 0.000, "j/D": -0.001},
                ("hold", "func:slow"): {"k/D": -0.004}}

    found = regressed_pins(config, best, rejected)

    # a/D lost 2 ps, c/D 1.5 ps, h/D 1.5 ps, k/D 4 ps; b/D lost 0.9 ps, i/D passes, j/D gained,
    # and f/D fails setup at the fast corner
    assert sorted(found) == [("hold", "func:fast", "h/D"), ("hold", "func:slow", "k/D"),
                             ("setup", "func:slow", "a/D"), ("setup", "func:slow", "c/D")]
    assert found[0] == ("hold", "func:slow", "k/D")


def test_at_most_200_endpoints_are_taken_those_that_lost_most(tmp_path):
    config = plain_config(tmp_path)
    pins = [f"r{index}/D" for index in range(250)]
    best = {("setup", "func:slow"): {pin: -0.010 for pin in pins}}
    rejected = {("setup", "func:slow"): {pin: -0.012 - 0.0001 * index for index, pin in enumerate(pins)}}

    found = regressed_pins(config, best, rejected)

    assert len(found) == 200
    assert [pin for _, _, pin in found] == pins[249:49:-1]


def test_endpoint_that_passed_in_the_best_round_counts_its_whole_loss(tmp_path):
    # s/D passed by 80 ps and fails by 2 ps: it lost 82 ps, more than any other endpoint
    config = plain_config(tmp_path)
    pins = [f"r{index}/D" for index in range(200)]
    best = {("hold", "func:fast"): dict({pin: -0.010 for pin in pins}, **{"s/D": 0.080})}
    rejected = {("hold", "func:fast"): dict({pin: -0.030 for pin in pins}, **{"s/D": -0.002})}

    found = regressed_pins(config, best, rejected)

    assert len(found) == 200
    assert found[0] == ("hold", "func:fast", "s/D")


# EXCLUSION STEP OF A REJECTED ROUND

def test_rejected_round_writes_the_exclusion_list_so_far(kit, library, tmp_path):
    config = closure_config(tmp_path, kit, out_dir=tmp_path / "out")
    run = FixRun(config, RunLog(), tools=SimpleNamespace())
    run.best_design = design_of(closure_layout(), library)
    best = FakeTimers(closure_layout(), config, PLANNED)
    reference = endpoint_slacks(config, best, REGRESSION_NS)

    first = [upsize("gN", "setup:func:slow:rE/D"), upsize("gF", "setup:func:slow:rE2/D")]
    directory = tmp_path / "out" / "rounds" / "1"
    directory.mkdir(parents=True)
    rejected = replay(closure_layout(), first)
    run.exclude(1, first, reference, FakeTimers(rejected, config, REROUTED), design_of(rejected, library), directory)

    written = json.loads((directory / "excluded.json").read_text())
    assert [(entry["op"], entry["instance"], entry["regressed_net"]) for entry in written] == [("resize", "gN", "qh")]
    assert written == run.excluded

    # a later rejected round adds its own: gF moved next to rK
    layout = closure_layout()
    third = [{"op": "move", "round": 3, "target": "setup:func:slow:rE2/D", "reason": "move", "gain_ps": 4.0,
              "pre": {"site": site_of(layout, 10, 45)}, "instance": "gF", "site": site_of(layout, 6, 110)}]
    directory = tmp_path / "out" / "rounds" / "3"
    directory.mkdir(parents=True)
    rejected = replay(closure_layout(), third)
    run.exclude(3, third, reference, FakeTimers(rejected, config, REROUTED), design_of(rejected, library), directory)

    written = json.loads((directory / "excluded.json").read_text())
    assert [(entry["round"], entry["op"], entry["instance"], entry["regressed_net"]) for entry in written] == \
        [(1, "resize", "gN", "qh"), (3, "move", "gF", "qh")]


def test_losses_that_are_no_regression_exclude_nothing(kit, library, tmp_path):
    # rK/D loses 10 ps and still passes; rE/D fails setup at the fast corner only
    config = closure_config(tmp_path, kit, out_dir=tmp_path / "out")
    run = FixRun(config, RunLog(), tools=SimpleNamespace())
    run.best_design = design_of(closure_layout(), library)
    reference = endpoint_slacks(config, FakeTimers(closure_layout(), config, PLANNED), REGRESSION_NS)
    edits = [upsize("gN", "setup:func:slow:rE/D")]
    directory = tmp_path / "out" / "rounds" / "1"
    directory.mkdir(parents=True)
    rejected = replay(closure_layout(), edits)
    modes = {"func": ModeTiming(period=0.5, latency={"rK/CLK": {"slow": 0.106, "fast": 0.116},
                                                     "rE/CLK": {"slow": 0.0, "fast": -0.3}})}
    timers = FakeTimers(rejected, config, modes)
    assert timers.hold_slack("rK/D")["func:fast"] == pytest.approx(0.010)
    assert timers.setup_slack("rE/D")["func:fast"] < -0.001

    run.exclude(1, edits, reference, timers, design_of(rejected, library), directory)

    assert json.loads((directory / "excluded.json").read_text()) == []


# PLANNING WITH THE EXCLUSION LIST

def plan_with(config, library, layout, modes, excluded=(), hold_margins=None, index=2):
    timers = FakeTimers(layout, config, modes)
    design = design_of(layout, library)
    result = plan_round(design, library, timers, config, SiteMap(design, config), AreaBudget(1000.0), index,
                        protected_objects(config), time_budget_s=120.0, hold_margins=hold_margins,
                        excluded=excluded)
    return result, timers


def refusals(result, reason="regressed"):
    return [(entry["target"], entry["why"]) for entry in result.trials if entry["reason"] == reason]


def reasons_of(result, pin):
    return {entry["reason"] for entry in result.unresolved if entry["pin"] == pin}


def test_premise_both_gates_are_upsized_without_exclusions(kit, library, tmp_path):
    config = closure_config(tmp_path, kit)

    result, _ = plan_with(config, library, closure_layout(), PLANNED)

    assert sorted((edit["op"], edit["instance"]) for edit in result.edits) == [("resize", "gF"), ("resize", "gN")]
    assert refusals(result) == []


def test_planner_refuses_an_edit_with_the_same_op_and_instance(kit, library, tmp_path):
    config = closure_config(tmp_path, kit)
    excluded = [dict(upsize("gN", "setup:func:slow:rE/D"), master="sg13g2_nand2_2", regressed_net="qh")]

    result, timers = plan_with(config, library, closure_layout(), PLANNED, excluded)

    assert ("resize", "gN") not in {(edit["op"], edit.get("instance")) for edit in result.edits}
    assert ("resize", "gF") in {(edit["op"], edit.get("instance")) for edit in result.edits}
    assert ("setup:func:slow:rE/D", "upsize") in refusals(result)
    assert reasons_of(result, "rE/D") == {"regressed"}
    assert timers.stack == []
    assert timers.setup_slack("rE/D")["func:slow"] == pytest.approx(-0.010)


def test_another_op_on_the_same_instance_is_planned(kit, library, tmp_path):
    config = closure_config(tmp_path, kit)
    excluded = [{"round": 1, "op": "remove_buffer", "target": "setup:func:slow:rE/D", "instance": "gN",
                 "regressed_net": "qh"}]

    result, _ = plan_with(config, library, closure_layout(), PLANNED, excluded)

    assert ("resize", "gN") in {(edit["op"], edit.get("instance")) for edit in result.edits}
    assert refusals(result) == []


def test_planner_refuses_an_edit_with_the_same_op_net_and_loads(kit, library, tmp_path):
    # rK/D fails hold by 4 ps, and its one chain goes on qh in front of rK/D, under a new name
    config = closure_config(tmp_path, kit)
    excluded = [dict(buffer_on("qh", ["rK/D"], "eco_r1_7", site_of(closure_layout(), 6, 20)),
                     master="sg13g2_dlygate4sd1_1", regressed_net="qh")]

    result, timers = plan_with(config, library, closure_layout(), REROUTED, excluded)

    assert not [edit for edit in result.edits if edit.get("net") == "qh"]
    assert ("hold:func:fast:rK/D", "hold_delay") in refusals(result)
    assert reasons_of(result, "rK/D") == {"regressed"}
    assert timers.hold_slack("rK/D")["func:fast"] == pytest.approx(-0.004)


def test_an_edit_on_the_same_net_with_other_loads_is_planned(kit, library, tmp_path):
    config = closure_config(tmp_path, kit)
    excluded = [dict(buffer_on("qh", ["rZ/D"], "eco_r1_7", site_of(closure_layout(), 6, 20)),
                     regressed_net="qh")]

    result, timers = plan_with(config, library, closure_layout(), REROUTED, excluded)

    assert [edit["loads"] for edit in result.edits if edit.get("net") == "qh"] == [["rK/D"]]
    assert refusals(result) == []
    assert timers.hold_slack("rK/D")["func:fast"] >= 0.010 - 1e-6


# A FIX RUN ON FAKE TOOLS
# Apply replays the change list on the layout, and every round's reroute moves rK's fast clock
# 24 ps later. The timers are the fake timers on the layout of each database.

class Timers(FakeTimers):
    def __enter__(self):
        return self

    def close(self):
        pass


class Bench:
    def __init__(self, tmp_path, config, placement_ok=(True,)):
        self.tmp_path = tmp_path
        self.config = config
        self.placement_ok = list(placement_ok)
        self.applied = []
        self.views = {str(config.odb): (closure_layout(), PLANNED)}
        self.plan = sambalpuri_eco.plan
        self.sites = sambalpuri_eco.sites
        self.apply = SimpleNamespace(apply_changes=self.apply_changes)
        self.dump = SimpleNamespace(dump_design=self.dump_design)
        self.extract = SimpleNamespace(extract=self.extract_spefs)
        self.timer = SimpleNamespace(TimerPool=self.timer_pool)
        self.openroad = SimpleNamespace(run_script=self.run_script)
        for path in (config.odb, config.netlist):
            path.write_text(f"{path.name} of the start\n")

    def apply_changes(self, config, odb, edits, directory):
        directory.mkdir(parents=True, exist_ok=True)
        self.applied.append([dict(edit) for edit in edits])
        files = {}
        for suffix in ("odb", "v", "def"):
            files[suffix] = directory / f"result.{suffix}"
            files[suffix].write_text(f"round {len(self.applied)}\n")
        self.views[str(files["odb"])] = (replay(closure_layout(), edits), REROUTED)
        placed = self.placement_ok.pop(0) if len(self.placement_ok) > 1 else self.placement_ok[0]
        return SimpleNamespace(odb=files["odb"], verilog=files["v"], def_file=files["def"], router_violations=0,
                               antenna_violations=0, placement_ok=placed, diodes=[], antenna_dont_touch=[],
                               log=directory / "apply.log")

    def dump_design(self, config, odb, path):
        return self.views[str(odb)][0].dump()

    def extract_spefs(self, config, odb, directory):
        directory.mkdir(parents=True, exist_ok=True)
        spefs = {}
        for corner in config.corners:
            spefs[corner.name] = directory / f"{corner.name}.spef"
            spefs[corner.name].write_text(f"*SPEF {odb}\n")
        return spefs

    def timer_pool(self, config, odb, spefs, workdir):
        layout, modes = self.views[str(odb)]
        return Timers(layout, config, modes)

    def run_script(self, script, env, log, timeout_s=None):
        Path(env["SAMBALPURI_ECO_DEF"]).write_text("DEF of the start\n")

    def run(self, library):
        run = FixRun(self.config, RunLog(), tools=self)
        run.log.release()
        design = design_of(closure_layout(), library)
        inputs = Inputs(design, {corner.name: library for corner in self.config.corners}, library,
                        set(protected_objects(self.config)))
        inputs.spefs = self.extract_spefs(self.config, self.config.odb, self.tmp_path / "start-spef")
        inputs.timers = self.timer_pool(self.config, self.config.odb, inputs.spefs, None)
        run.timers = inputs.timers
        run.rounds(inputs)
        return run


def read_lines(path):
    return [json.loads(line) for line in path.read_text().splitlines()]


def fix_config(tmp_path, kit):
    (tmp_path / "out").mkdir()
    return closure_config(tmp_path, kit, out_dir=tmp_path / "out", max_rounds=2, time_limit_min=60.0)


def test_round_after_a_rejected_one_leaves_out_its_edit_by_the_regressed_net_and_plans_the_loss(
        kit, library, tmp_path):
    bench = Bench(tmp_path, fix_config(tmp_path, kit))

    run = bench.run(library)

    # round 1: both gates upsized, and the reroute takes rK/D to -4 ps
    rounds = run.controller.rounds
    assert [(record.index, record.accepted) for record in rounds] == [(0, True), (1, False), (2, True)]
    assert sorted(edit["instance"] for edit in bench.applied[0]) == ["gF", "gN"]
    out = tmp_path / "out"
    first = out / "rounds" / "1"
    assert json.loads((first / "hold_margins.json").read_text()) == {"rK/D": 0.024}
    excluded = json.loads((first / "excluded.json").read_text())
    assert [(entry["op"], entry["instance"], entry["regressed_net"]) for entry in excluded] == [("resize", "gN", "qh")]

    # round 2: gN is refused, and rK/D is planned to the guard band plus its 24 ps
    second = out / "rounds" / "2"
    trials = read_lines(second / "trials.jsonl")
    assert [(entry["target"], entry["kept"]) for entry in trials if entry["reason"] == "regressed"] == \
        [("setup:func:slow:rE/D", False)]
    applied = bench.applied[1]
    assert [(edit["op"], edit["instance"]) for edit in applied if edit["op"] == "resize"] == [("resize", "gF")]
    chain = [edit for edit in applied if edit["op"] == "insert_buffer"]
    assert [(edit["net"], edit["loads"]) for edit in chain] == [("qh", ["rK/D"])]
    planned = Timers(replay(closure_layout(), applied), run.config, PLANNED).hold_slack("rK/D")
    assert planned["func:fast"] >= 0.010 + 0.024 - 1e-6

    # the result: hold met at rK/D after the same reroute loss, rE/D left as regressed
    report = json.loads((out / "report.json").read_text())
    assert report["status"] == "round_limit"
    assert [item["pin"] for item in report["violations"] if item["kind"] == "hold"] == []
    setup = [(item["pin"], item["reason"]) for item in report["violations"] if item["kind"] == "setup"]
    assert setup == [("rE/D", "regressed")]
    assert read_lines(out / "changes.jsonl")[1:] == applied


def test_round_rejected_by_the_placement_check_excludes_nothing(kit, library, tmp_path):
    bench = Bench(tmp_path, fix_config(tmp_path, kit), placement_ok=(False, True))

    run = bench.run(library)

    # round 1 has no timers, so round 2 plans both gates again and meets the reroute loss unprepared
    assert run.controller.rounds[1].note == "placement check failed"
    assert json.loads((tmp_path / "out" / "rounds" / "1" / "excluded.json").read_text()) == []
    assert sorted(edit["instance"] for edit in bench.applied[1]) == ["gF", "gN"]
    assert json.loads((tmp_path / "out" / "report.json").read_text())["status"] == "rejected_twice"


# RUN CONFIGURATION

def expected_fft_ci(work):
    text = (CASES / "eco_config" / "fft-ci.toml").read_text()
    return text.replace("@ROOT@", str(ROOT)).replace("@WORK@", str(work))


def test_eco_config_stop_at_bars_writes_the_run_key(tmp_path):
    result = eco_config(tmp_path, FFT_MACROS["ci"], "--design", "fft", "--size", "ci", "--stop-at-bars")

    assert result.returncode == 0, result.stderr
    text = (tmp_path / "eco" / "eco.toml").read_text()
    assert tomllib.loads(text)["run"] == {"stop_at_bars": True}
    assert text == expected_fft_ci(tmp_path) + "\n[run]\nstop_at_bars = true\n"


def make_eco_config(work, *settings):
    """make eco-config for the FFT's CI block, with the script given the stub database."""
    stub = work / "bin"
    stub.mkdir(exist_ok=True)
    (stub / "openroad").write_text(STUB)
    (stub / "openroad").chmod(0o755)
    (work / "6_final.odb").touch()
    python = work / "python"
    python.write_text(f'#!/bin/sh\nexec "{sys.executable}" "$@" --odb "{work / "6_final.odb"}"\n')
    python.chmod(0o755)
    environment = os.environ | {"PATH": f"{stub}:{os.environ['PATH']}", "STUB_MACROS": " ".join(FFT_MACROS["ci"]),
                                "PDK_ROOT": "/kit/pdk", "FLOW_HOME": str(FLOW_HOME)}
    return subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "eco-config", "DESIGN=fft", "SIZE=ci",
                           f"ECO_DIR={work / 'eco'}", f"PYTHON={python}", *settings],
                          env=environment, capture_output=True, text=True, timeout=120)


@pytest.mark.parametrize("setting, written", [
    ("ECO_STOP_AT_BARS=1", True), ("ECO_STOP_AT_BARS=true", True),
    ("ECO_STOP_AT_BARS=0", False), ("ECO_STOP_AT_BARS=", False),
], ids=["1", "true", "0", "unset"])
def test_make_eco_config_stop_at_bars(tmp_path, setting, written):
    result = make_eco_config(tmp_path, setting)

    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "eco" / "eco.toml").read_text()
    if written:
        assert text == expected_fft_ci(tmp_path) + "\n[run]\nstop_at_bars = true\n"
    else:
        assert text == expected_fft_ci(tmp_path)


@pytest.mark.parametrize("value", ["yes", 1, [True]], ids=["text", "number", "list"])
def test_stop_at_bars_that_is_not_a_boolean_is_bad_input(kit, tmp_path, value):
    out = tmp_path / "out"
    config = write_config(tmp_path / "eco.toml", Stand(tmp_path), kit, out, sections={"run": {"stop_at_bars": value}})

    assert_bad_input(run_cli("check", config), out, config, "run.stop_at_bars")


def test_stop_at_bars_is_read(kit, tmp_path):
    stand = Stand(tmp_path)
    plain = load_config(write_config(tmp_path / "plain.toml", stand, kit, tmp_path / "out"))
    stopping = load_config(write_config(tmp_path / "stop.toml", stand, kit, tmp_path / "out",
                                        sections={"run": {"stop_at_bars": True}}))

    assert plain.stop_at_bars is False
    assert stopping.stop_at_bars is True
