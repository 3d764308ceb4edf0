from layouts import plain_config
from sambalpuri_eco.changes import ChangeList, write_empty
from sambalpuri_eco.config import Mode
from sambalpuri_eco.rounds import Figures, RoundController, counted_hold, unfixable_endpoints

START_AREA = 1000.0


def summary(wns, tns, hold_count=0, hold_wns=0.0, slew_count=0, cap_count=0):
    return {"wns": wns, "tns": tns, "hold_wns": hold_wns, "hold_tns": hold_wns * hold_count,
            "setup_count": 0 if wns >= 0 else 4, "hold_count": hold_count, "slew_count": slew_count,
            "cap_count": cap_count, "fanout_count": 0}


def figures(slow, fast, area=START_AREA, router=0, antenna=0, test_slow=None, test_fast=None):
    summaries = {"func:slow": slow, "func:fast": fast}
    if test_slow is not None:
        summaries.update({"test:slow": test_slow, "test:fast": test_fast})
    return Figures(summaries=summaries, area_um2=area, router=router, antenna=antenna, placement_ok=True)


def resize_edit(number):
    return {"op": "resize", "round": number, "target": f"setup:func:slow:r{number}/D", "reason": "case",
            "gain_ps": 3.0, "pre": {"master": "sg13g2_buf_1"}, "instance": f"b{number}", "master": "sg13g2_buf_2"}


class Run:
    def __init__(self, tmp_path, start, **limits):
        self.tmp_path = tmp_path
        self.config = plain_config(tmp_path, out_dir=tmp_path / "out", **limits)
        (tmp_path / "out").mkdir(exist_ok=True)
        path = tmp_path / "out" / "changes.jsonl"
        write_empty(path, "block", "sha256:" + "1" * 64)
        self.changes = ChangeList.load(path)
        self.now = 0.0
        self.controller = RoundController(self.config, self.changes, start, baseline=start, started=0.0,
                                          clock=lambda: self.now)
        self.controller.record_start(*self.round_files(0), seconds=60.0, directory=self.tmp_path / "work" / "0")

    def round_files(self, index):
        directory = self.tmp_path / "work" / str(index)
        directory.mkdir(parents=True, exist_ok=True)
        odb = directory / "design.odb"
        odb.write_bytes(b"database of round %d" % index)
        spef = directory / "slow.spef"
        spef.write_text(f"*SPEF round {index}\n")
        return odb, {"slow": spef, "fast": spef}

    def round(self, index, result, edit_count, minutes=10.0):
        first = len(self.changes.edits) + 1
        self.changes.append([resize_edit(first + step) for step in range(edit_count)])
        self.now += minutes * 60.0
        odb, spefs = self.round_files(index)
        return self.controller.judge(index, result, edit_count, minutes * 60.0,
                                     self.tmp_path / "work" / str(index), odb, spefs)


START = figures(summary(-0.200, -2.000), summary(0.300, 0.0, hold_count=3, hold_wns=-0.050))


# ACCEPTANCE

def test_better_round_is_accepted(tmp_path):
    run = Run(tmp_path, START)

    first = run.round(1, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010),
                                 area=1010.0), 5)

    assert first.accepted
    assert run.controller.best.index == 1
    assert len(run.changes.edits) == 5


def test_regressing_round_is_rejected_and_the_list_cut_back(tmp_path):
    run = Run(tmp_path, START)
    run.round(1, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010),
                         area=1010.0), 5)

    second = run.round(2, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=4, hold_wns=-0.030),
                                  area=1015.0), 3)

    assert not second.accepted
    assert run.controller.best.index == 1
    assert len(run.changes.edits) == 5
    assert [item["round"] for item in run.changes.edits] == [1, 2, 3, 4, 5]


def test_round_losing_setup_recovery_is_rejected(tmp_path):
    run = Run(tmp_path, START)
    run.round(1, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)), 5)

    second = run.round(2, figures(summary(-0.190, -0.900), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)), 2)

    assert not second.accepted
    assert len(run.changes.edits) == 5


def test_round_that_clears_hold_and_moves_wns_within_the_bars_is_accepted(tmp_path):
    run = Run(tmp_path, START)
    run.round(1, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010),
                         area=1010.0), 5)

    # Hold cells cost a little WNS and area; every bar is still met.
    second = run.round(2, figures(summary(-0.158, -0.320), summary(0.305, 0.0), area=1022.0), 4)

    assert second.accepted
    assert run.controller.best.index == 2
    assert len(run.changes.edits) == 9


def test_round_over_the_area_limit_is_rejected(tmp_path):
    run = Run(tmp_path, START)
    run.round(1, figures(summary(-0.150, -0.300), summary(0.310, 0.0), area=1010.0), 5)

    second = run.round(2, figures(summary(-0.100, -0.200), summary(0.310, 0.0), area=1045.0), 6)

    assert not second.accepted
    assert len(run.changes.edits) == 5


def test_router_violations_above_the_baseline_reject_a_round(tmp_path):
    run = Run(tmp_path, START)
    run.round(1, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)), 5)

    second = run.round(2, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010),
                                  router=3), 1)

    assert not second.accepted


def test_slew_violations_count_with_hold(tmp_path):
    run = Run(tmp_path, START)
    run.round(1, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)), 5)

    second = run.round(2, figures(summary(-0.150, -0.300, slew_count=2), summary(0.310, 0.0)), 2)

    assert not second.accepted


def test_each_mode_must_recover_its_own_tns(tmp_path):
    start = figures(summary(-0.200, -2.000), summary(0.300, 0.0),
                    test_slow=summary(-0.100, -1.000), test_fast=summary(0.300, 0.0))
    run = Run(tmp_path, start, modes=[Mode("func", []), Mode("test", [])])
    run.round(1, figures(summary(-0.150, -0.300), summary(0.310, 0.0),
                         test_slow=summary(-0.050, -0.150), test_fast=summary(0.300, 0.0)), 5)

    # func gains more than test loses, but test drops below its 80% mark
    second = run.round(2, figures(summary(-0.020, -0.020), summary(0.310, 0.0),
                                  test_slow=summary(-0.090, -0.400), test_fast=summary(0.300, 0.0)), 3)

    assert not second.accepted
    assert len(run.changes.edits) == 5


# STOPPING

def test_two_rejections_in_a_row_stop_the_run(tmp_path):
    run = Run(tmp_path, START, max_rounds=9)
    run.round(1, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)), 5)
    worse = figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=5, hold_wns=-0.040))

    run.round(2, worse, 2)
    assert run.controller.stop_reason() is None

    run.round(3, worse, 2)
    assert run.controller.stop_reason() is not None


def test_round_limit_stops_the_run(tmp_path):
    run = Run(tmp_path, START, max_rounds=2)
    run.round(1, figures(summary(-0.180, -1.000), summary(0.310, 0.0, hold_count=2, hold_wns=-0.010)), 2)
    assert run.controller.stop_reason() is None

    run.round(2, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)), 2)
    assert run.controller.stop_reason() is not None


def test_time_limit_at_the_slowest_pace(tmp_path):
    run = Run(tmp_path, START, max_rounds=9, time_limit_min=60.0)

    run.round(1, figures(summary(-0.180, -1.000), summary(0.310, 0.0, hold_count=2, hold_wns=-0.010)), 2,
              minutes=20.0)
    assert run.controller.stop_reason() is None

    run.round(2, figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)), 2,
              minutes=25.0)
    assert run.controller.stop_reason() is not None


def test_nothing_left_to_fix_stops_the_run(tmp_path):
    run = Run(tmp_path, START, max_rounds=9)

    run.round(1, figures(summary(0.010, 0.0), summary(0.310, 0.0)), 5)

    assert run.controller.stop_reason() is not None


# UNFIXABLE HOLD

def failing(figures, **endpoints):
    figures.hold_endpoints = {name.replace("_", ":"): pins for name, pins in endpoints.items()}
    return figures


def test_counted_hold_leaves_out_unfixable_violations_per_scenario():
    assert counted_hold({"func:fast": 3, "test:fast": 1}, {"func:fast": 1}) == {"func:fast": 2, "test:fast": 1}
    assert counted_hold({"func:fast": 1}, {"func:fast": 2}) == {"func:fast": 0}


def test_unfixable_endpoints_are_the_planner_proofs():
    unresolved = [{"kind": "hold", "pin": "a/D", "reason": "unfixable_hold"},
                  {"kind": "hold", "pin": "b/D", "reason": "no_room"},
                  {"kind": "setup", "pin": "c/D", "reason": "unfixable_hold"}]

    assert unfixable_endpoints(unresolved) == {"a/D"}


def test_round_left_with_unfixable_hold_alone_meets_every_bar(tmp_path):
    start = failing(figures(summary(-0.200, -2.000), summary(0.300, 0.0, hold_count=3, hold_wns=-0.050)),
                    func_fast=["a/D", "b/D", "c/D"])
    run = Run(tmp_path, start, max_rounds=9, stop_at_bars=True)
    run.controller.excuse({"a/D"})
    assert run.controller.best.score.violations == 2

    first = run.round(1, failing(figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)),
                                 func_fast=["a/D"]), 5)

    assert first.accepted
    assert first.score.violations == 0
    assert first.score.detail["hold_violations"] == 0
    assert first.score.detail["hold_unfixable"] == 1
    assert first.score.bars_met
    assert run.controller.stop_reason() == "nothing_left"


def test_round_left_with_unfixable_hold_alone_goes_on_to_closure(tmp_path):
    start = failing(figures(summary(-0.200, -2.000), summary(0.300, 0.0, hold_count=3, hold_wns=-0.050)),
                    func_fast=["a/D", "b/D", "c/D"])
    run = Run(tmp_path, start, max_rounds=9)
    run.controller.excuse({"a/D"})

    first = run.round(1, failing(figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)),
                                 func_fast=["a/D"]), 5)
    assert first.accepted
    assert first.score.bars_met
    assert first.score.detail["hold_unfixable"] == 1

    # four setup endpoints still fail at the slow corner
    assert run.controller.stop_reason() is None

    second = run.round(2, failing(figures(summary(0.004, 0.0), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)),
                                  func_fast=["a/D"]), 3)
    assert second.accepted, second.note
    assert run.controller.stop_reason() == "nothing_left"


def test_best_round_is_counted_again_with_the_latest_unfixable_endpoints(tmp_path):
    run = Run(tmp_path, START, max_rounds=9, stop_at_bars=True)
    first = run.round(1, failing(figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=2, hold_wns=-0.010)),
                                 func_fast=["a/D", "b/D"]), 5)
    assert first.accepted
    assert first.score.violations == 2
    assert run.controller.stop_reason() is None

    # the next planning proves a/D unfixable, so a round that clears b/D alone ranks better
    run.controller.excuse({"a/D"})
    assert run.controller.best.score.violations == 1
    second = run.round(2, failing(figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)),
                                  func_fast=["a/D"]), 2)
    assert second.accepted
    assert second.note.startswith("ranks better than round 1")
    assert run.controller.stop_reason() == "nothing_left"


def test_best_round_counted_again_goes_on_to_closure(tmp_path):
    run = Run(tmp_path, START, max_rounds=9)
    run.round(1, failing(figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=2, hold_wns=-0.010)),
                         func_fast=["a/D", "b/D"]), 5)
    run.controller.excuse({"a/D"})
    second = run.round(2, failing(figures(summary(-0.150, -0.300), summary(0.310, 0.0, hold_count=1, hold_wns=-0.010)),
                                  func_fast=["a/D"]), 2)
    assert second.accepted
    assert second.note.startswith("ranks better than round 1")
    assert second.score.bars_met
    assert run.controller.stop_reason() is None

    # the next planning proves b/D unfixable too, and both rounds are counted without a/D and b/D
    run.controller.excuse({"a/D", "b/D"})
    third = run.round(3, failing(figures(summary(0.004, 0.0), summary(0.310, 0.0, hold_count=2, hold_wns=-0.010)),
                                 func_fast=["a/D", "b/D"]), 4)
    assert third.score.bars_met
    assert third.accepted, third.note
    assert third.note == "ranks better than round 2 on slow setup TNS"
    assert run.controller.stop_reason() == "nothing_left"


def test_hold_without_its_endpoints_counts_whole(tmp_path):
    run = Run(tmp_path, START)
    run.controller.excuse({"a/D", "b/D", "c/D"})

    assert run.controller.best.score.violations == 3
