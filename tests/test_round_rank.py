import copy
import json
from pathlib import Path

import pytest

from sambalpuri_eco.config import Corner, Mode
from sambalpuri_eco.rounds import Figures
from test_rounds import Run

CASES = Path(__file__).resolve().parent / "cases"

# FULL-SIZE ROUNDS
# Figures of the start and of rounds 2 and 3 of the full-size FFT run on the frozen 9.6 ns
# start, as the tool recorded them after each round's extraction. Both rounds leave one hold
# violation (test fast) and meet every other bar; round 3 is better on every margin.
RECORDED = json.loads((CASES / "fft_full_rounds.json").read_text())


def figures(record):
    return Figures(summaries=copy.deepcopy(record["scenarios"]), area_um2=record["area_um2"],
                   router=record.get("router_violations", 0), antenna=record.get("antenna_violations", 0),
                   placement_ok=record.get("placement_ok", True))


def varied(record, *changes, area_um2=None):
    """A copy of a recorded round with some scenario figures replaced."""
    result = figures(record)
    if area_um2 is not None:
        result.area_um2 = area_um2
    for change in changes:
        for name, values in change.items():
            result.summaries[name].update(values)
    return result


def fft_run(tmp_path):
    corners = [Corner("slow", "slow", "max", [tmp_path / "slow.lib"]),
               Corner("typ", "typical", "nom", [tmp_path / "typ.lib"]),
               Corner("fast", "fast", "min", [tmp_path / "fast.lib"])]
    modes = [Mode("func", [tmp_path / "func.sdc"]), Mode("test", [tmp_path / "test.sdc"])]
    run = Run(tmp_path, figures(RECORDED["0"]), corners=corners, modes=modes, max_rounds=5)
    return run


def run_after_round_2(tmp_path):
    run = fft_run(tmp_path)
    second = run.round(2, figures(RECORDED["2"]), 64)
    assert second.accepted, second.note
    assert not second.score.bars_met
    return run


def slow_tns(record, change_ps):
    """Slow-corner TNS of both modes moved by change_ps each (positive is better)."""
    return {name: {"tns": record["scenarios"][name]["tns"] + change_ps / 1000.0}
            for name in ("func:slow", "test:slow")}


def hold_tns(record, change_ps):
    """Hold TNS at test fast moved by change_ps (positive is better), its one violation kept."""
    value = record["scenarios"]["test:fast"]["hold_tns"] + change_ps / 1000.0
    assert value < 0
    return {"test:fast": {"hold_tns": value, "hold_wns": value}}


HOLD_CLEARED = {"test:fast": {"hold_tns": 0.0, "hold_wns": 0.004, "hold_count": 0}}


def assert_rejected(run, record, best_index=2, edits=64):
    assert not record.accepted, record.note
    assert record.note.startswith(f"ranks no better than round {best_index}"), record.note
    assert run.controller.best.index == best_index
    assert len(run.changes.edits) == edits


def assert_accepted_over(run, record, best_index=2):
    assert record.accepted, record.note
    assert record.note.startswith(f"ranks better than round {best_index}"), record.note
    assert run.controller.best is record


# PREMISES

def test_recorded_rounds_tie_on_every_bar(tmp_path):
    run = fft_run(tmp_path)
    second = run.controller.score(figures(RECORDED["2"]))
    third = run.controller.score(figures(RECORDED["3"]))

    # one hold violation (test fast), no setup shortfall, area within 3%, no router or antenna excess
    for score in (second, third):
        assert score.violations == 1
        assert score.shortfall_ps == 0
        assert score.area_over_um2 == 0
        assert score.route_excess == 0
    assert RECORDED["3"]["area_um2"] > RECORDED["2"]["area_um2"]
    for name in ("func:slow", "test:slow"):
        assert RECORDED["3"]["scenarios"][name]["wns"] > RECORDED["2"]["scenarios"][name]["wns"]
        assert RECORDED["3"]["scenarios"][name]["tns"] > RECORDED["2"]["scenarios"][name]["tns"]

    # hold TNS 20.39 ps against 13.57 ps, all of it at test fast
    hold = {index: -sum(record["hold_tns"] for record in RECORDED[index]["scenarios"].values()) * 1000.0
            for index in ("2", "3")}
    assert hold["2"] == pytest.approx(20.3941314)
    assert hold["3"] == pytest.approx(13.5663706)


# MARGINS ON A TIE OF THE BARS

def test_full_size_round_3_ranks_better_than_round_2(tmp_path):
    run = run_after_round_2(tmp_path)

    third = run.round(3, figures(RECORDED["3"]), 17)

    assert_accepted_over(run, third)
    assert len(run.changes.edits) == 64 + 17
    assert run.controller.rejections_in_row == 0
    entry = json.loads((tmp_path / "work" / "3" / "round.json").read_text())
    assert entry["accepted"] is True
    assert entry["note"].startswith("ranks better than round 2")


def test_round_that_ties_on_everything_ranks_no_better(tmp_path):
    run = run_after_round_2(tmp_path)

    same = run.round(3, figures(RECORDED["2"]), 5)

    assert_rejected(run, same)
    assert run.controller.rejections_in_row == 1


def test_hold_tns_within_1_ps_falls_through_to_setup_tns(tmp_path):
    run = run_after_round_2(tmp_path)
    base = RECORDED["2"]

    # 0.9 ps worse on hold TNS is a tie, so 20 ps better setup TNS per mode decides
    third = run.round(3, varied(base, hold_tns(base, -0.9), slow_tns(base, 20.0)), 5)

    assert_accepted_over(run, third)


def test_hold_tns_within_1_ps_does_not_outrank_worse_setup_tns(tmp_path):
    run = run_after_round_2(tmp_path)
    base = RECORDED["2"]

    third = run.round(3, varied(base, hold_tns(base, 0.9), slow_tns(base, -20.0)), 5)

    assert_rejected(run, third)


def test_hold_tns_past_1_ps_ranks_ahead_of_setup_tns(tmp_path):
    run = run_after_round_2(tmp_path)
    base = RECORDED["2"]

    third = run.round(3, varied(base, hold_tns(base, 1.5), slow_tns(base, -200.0)), 5)

    assert_accepted_over(run, third)


def test_setup_tns_within_the_noise_floor_falls_through_to_area(tmp_path):
    run = run_after_round_2(tmp_path)
    base = RECORDED["2"]

    # 2 ps worse per mode is within the floor of 5 ps per mode, so 5 um2 less area decides
    third = run.round(3, varied(base, slow_tns(base, -2.0), area_um2=base["area_um2"] - 5.0), 5)

    assert_accepted_over(run, third)


def test_setup_tns_past_the_noise_floor_ranks_ahead_of_area(tmp_path):
    run = run_after_round_2(tmp_path)
    base = RECORDED["2"]

    third = run.round(3, varied(base, slow_tns(base, -20.0), area_um2=base["area_um2"] - 50.0), 5)

    assert_rejected(run, third)


def test_area_within_1_um2_is_a_tie(tmp_path):
    run = run_after_round_2(tmp_path)
    base = RECORDED["2"]

    third = run.round(3, varied(base, slow_tns(base, 2.0), area_um2=base["area_um2"] - 0.5), 5)

    assert_rejected(run, third)


# BARS AHEAD OF MARGINS
# Hold cleared in round 2's figures, paid for with 1 ns of setup TNS per mode (80% still
# recovered) and 2,000 um2 (area still within 3%)

def cleared(record):
    return varied(record, HOLD_CLEARED, slow_tns(record, -1000.0), area_um2=record["area_um2"] + 2000.0)


def test_better_margins_do_not_outrank_fewer_bar_violations(tmp_path):
    run = fft_run(tmp_path)
    second = run.round(2, cleared(RECORDED["2"]), 64)
    assert second.accepted and second.score.bars_met, second.note

    # round 3 is better on every margin but keeps its hold violation
    third = run.round(3, figures(RECORDED["3"]), 17)

    assert_rejected(run, third)


def test_fewer_bar_violations_win_over_better_margins(tmp_path):
    run = fft_run(tmp_path)
    run.round(2, figures(RECORDED["3"]), 64)

    third = run.round(3, cleared(RECORDED["2"]), 17)

    assert_accepted_over(run, third)
    assert third.score.violations == 0


def test_rounds_that_both_meet_every_bar_are_accepted(tmp_path):
    run = fft_run(tmp_path)
    run.config.stop_at_bars = True
    base = RECORDED["2"]
    second = run.round(2, varied(base, HOLD_CLEARED), 64)
    assert second.accepted and second.score.bars_met, second.note

    # worse on WNS, setup TNS, hold WNS and area, every bar still met
    worse = {"func:slow": {"wns": -0.25}, "test:slow": {"wns": -0.25},
             "test:fast": {"hold_tns": 0.0, "hold_wns": 0.002, "hold_count": 0}}
    third = run.round(3, varied(base, slow_tns(base, -300.0), worse, area_um2=base["area_um2"] + 500.0), 17)

    assert third.accepted, third.note
    assert third.score.bars_met
    assert run.controller.best is third
    assert len(run.changes.edits) == 64 + 17


def test_closure_rejects_a_round_that_meets_every_bar_with_worse_setup_tns(tmp_path):
    run = fft_run(tmp_path)
    base = RECORDED["2"]
    second = run.round(2, varied(base, HOLD_CLEARED), 64)
    assert second.accepted and second.score.bars_met, second.note

    worse = {"func:slow": {"wns": -0.25}, "test:slow": {"wns": -0.25},
             "test:fast": {"hold_tns": 0.0, "hold_wns": 0.002, "hold_count": 0}}
    third = run.round(3, varied(base, slow_tns(base, -300.0), worse, area_um2=base["area_um2"] + 500.0), 17)

    assert third.score.bars_met
    assert not third.accepted, third.note
    assert third.note == "ranks no better than round 2 on slow setup TNS"
    assert run.controller.best is second
    assert len(run.changes.edits) == 64
