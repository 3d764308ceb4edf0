import json

import pytest

from layouts import plain_config
from sambalpuri_eco.changes import ChangeList
from sambalpuri_eco.config import Corner, Mode
from sambalpuri_eco.rounds import Figures, RoundController
from test_rounds import resize_edit

MODES = ("func", "test")
CORNERS = (("slow", "slow", "max"), ("typ", "typical", "nom"), ("fast", "fast", "min"))
# The noise floor of the summed slow TNS: 5 ps per mode over two modes.
FLOOR_PS = 10.0


def per_mode(value, mode):
    return value[mode] if isinstance(value, dict) else value


def timing(slow_tns=-0.3, slow_wns=-0.15, slow_count=4, typ_wns=0.5, typ_count=0, hold_failing=None,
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


START = timing(slow_tns=-2.0, slow_wns=-0.2, slow_count=40, area=1000.0)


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

    def round(self, index, figures, edits=2, minutes=10.0):
        first = len(self.changes.edits) + 1
        self.changes.append([resize_edit(first + step) for step in range(edits)])
        self.now += minutes * 60.0
        odb, spefs = self.files(index)
        return self.controller.judge(index, figures, edits, minutes * 60.0, self.tmp_path / "rounds" / str(index),
                                     odb, spefs)

    def written(self, index):
        return json.loads((self.tmp_path / "rounds" / str(index) / "round.json").read_text())


def at_the_bars(closure):
    """Round 1 meets every bar with four setup endpoints failing per mode at the slow corner."""
    first = closure.round(1, timing(), edits=5)
    assert first.accepted, first.note
    assert first.score.bars_met, first.score.as_dict()
    return first


# STOP RULE

def test_premise_round_1_meets_every_bar(tmp_path):
    closure = Closure(tmp_path)
    first = at_the_bars(closure)

    assert first.score.shortfall_ps == 0
    assert first.score.setup_count == 8
    assert not closure.controller.score(START).bars_met


def test_bars_met_with_failing_slow_setup_endpoints_is_not_nothing_left(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    assert closure.controller.stop_reason() is None


def test_one_failing_slow_setup_endpoint_in_either_mode_keeps_closure_going(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    second = closure.round(2, timing(slow_tns={"func": 0.0, "test": -0.004}, slow_wns={"func": 0.01, "test": -0.004},
                                     slow_count={"func": 0, "test": 1}))

    assert second.accepted, second.note
    assert closure.controller.stop_reason() is None


def test_bars_met_with_no_failing_slow_setup_endpoint_is_nothing_left(tmp_path):
    # two endpoints fail at the typical corner, in the start as in the round
    start = timing(slow_tns=-2.0, slow_wns=-0.2, slow_count=40, typ_wns=-0.02, typ_count=2, area=1000.0)
    closure = Closure(tmp_path, start, max_rounds=9)

    first = closure.round(1, timing(slow_tns=0.0, slow_wns=0.01, slow_count=0, typ_wns=-0.02, typ_count=2))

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

    second = closure.round(2, timing(slow_tns=-0.1, slow_count=3))

    assert second.accepted, second.note
    assert closure.controller.stop_reason() == "round_limit"


def test_two_rejections_in_a_row_stop_closure(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    closure.round(2, timing(slow_tns=-0.32))
    assert closure.controller.stop_reason() is None
    closure.round(3, timing(slow_tns=-0.31, slow_count=5))

    assert [record.accepted for record in closure.controller.rounds] == [True, True, False, False]
    assert closure.controller.stop_reason() == "rejected_twice"


def test_time_limit_stops_closure(tmp_path):
    closure = Closure(tmp_path, max_rounds=9, time_limit_min=60.0)
    closure.round(1, timing(), minutes=25.0)
    assert closure.controller.stop_reason() is None

    closure.round(2, timing(slow_tns=-0.1), minutes=20.0)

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
    second = closure.round(2, timing(slow_tns=-0.294, slow_count=6))

    assert second.accepted, second.note
    assert second.note == "ranks better than round 1 on slow setup TNS"
    assert closure.controller.best is second
    assert len(closure.changes.edits) == 7
    assert closure.written(2)["accepted"] is True


def test_larger_slow_tns_beyond_the_floor_is_rejected(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    # 12 ps worse summed, with fewer failing endpoints
    second = closure.round(2, timing(slow_tns=-0.306, slow_count=1), edits=3)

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
    second = closure.round(2, timing(slow_tns=-0.304, slow_count=3))

    assert second.accepted, second.note
    assert second.note == "ranks better than round 1 on failing slow setup endpoints"
    assert closure.controller.best is second


def test_floor_is_summed_over_the_modes(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    # 8 ps better summed: past 5 ps, within the floor of two modes, and the endpoints tie
    second = closure.round(2, timing(slow_tns=-0.296))

    assert not second.accepted, second.note
    assert second.note == "ranks no better than round 1 on failing slow setup endpoints"


def test_failing_slow_endpoints_are_summed_over_the_modes(tmp_path):
    closure = Closure(tmp_path, max_rounds=9)
    at_the_bars(closure)

    # fewer in func, more in test: nine against eight
    second = closure.round(2, timing(slow_tns=-0.3, slow_count={"func": 2, "test": 7}))

    assert not second.accepted, second.note


def test_round_that_wins_neither_is_rejected_whatever_its_margins(tmp_path):
    start = timing(slow_tns=-2.0, slow_wns=-0.2, slow_count=40, area=1000.0,
                   hold_failing={"func:fast": ["rX/D"]}, hold_tns=-0.020)
    closure = Closure(tmp_path, start, max_rounds=9)
    closure.controller.excuse({"rX/D"})
    first = closure.round(1, timing(hold_failing={"func:fast": ["rX/D"]}, hold_tns=-0.020), edits=5)
    assert first.accepted and first.score.bars_met, first.note

    # better WNS, 15 ps less hold TNS at the unfixable endpoint, 20 um2 less area, the same setup figures
    second = closure.round(2, timing(slow_wns=-0.05, hold_failing={"func:fast": ["rX/D"]}, hold_tns=-0.005,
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
    second = closure.round(2, timing(slow_tns=0.0, slow_wns=0.01, slow_count=0,
                                     hold_failing={"func:fast": ["rY/D"]}, hold_tns=-0.002))

    assert not second.accepted, second.note
    assert second.note == "ranks no better than round 1"


def test_round_that_meets_every_bar_after_one_that_did_not_ranks_by_the_bars(tmp_path):
    start = timing(slow_tns=-2.0, slow_wns=-0.2, slow_count=40, area=1000.0,
                   hold_failing={"func:fast": ["rY/D", "rZ/D"]}, hold_tns=-0.030)
    closure = Closure(tmp_path, start, max_rounds=9)
    first = closure.round(1, timing(slow_tns=-0.1, slow_count=2, hold_failing={"func:fast": ["rY/D"]},
                                    hold_tns=-0.002))
    assert first.accepted and not first.score.bars_met, first.note

    second = closure.round(2, timing(slow_tns=-0.3, slow_count=8))

    assert second.accepted, second.note
    assert second.note == "ranks better than round 1"


# RUN.STOP_AT_BARS KEEPS THE MARGINS

def test_stop_at_bars_accepts_a_round_that_meets_every_bar_after_one_that_did(tmp_path):
    closure = Closure(tmp_path, max_rounds=9, stop_at_bars=True)
    at_the_bars(closure)

    # 60 ps worse summed, more failing endpoints, more area
    second = closure.round(2, timing(slow_tns=-0.33, slow_count=9, area=1020.0), edits=3)

    assert second.accepted, second.note
    assert second.note == "meets every bar"
    assert closure.controller.best is second
    assert len(closure.changes.edits) == 8


def test_stop_at_bars_ranks_by_the_margins(tmp_path):
    closure = Closure(tmp_path, max_rounds=9, stop_at_bars=True)
    at_the_bars(closure)

    # 8 ps better summed ties, so the area decides; closure's rank would reject it on the endpoints
    second = closure.round(2, timing(slow_tns=-0.296, area=1000.0))

    assert second.accepted, second.note
    assert second.note == "ranks better than round 1 on the margins"
