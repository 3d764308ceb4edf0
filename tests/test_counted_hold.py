import copy
import json

import pytest

from layouts import plain_config
from sambalpuri_eco.changes import ChangeList
from sambalpuri_eco.config import Corner, Mode
from sambalpuri_eco.report import assign_reasons, bar_figures
from sambalpuri_eco.rounds import Figures, RoundController
from test_bars import Tree

MODES = ("func", "test")
CORNERS = (("slow", "slow", "max"), ("typ", "typical", "nom"), ("fast", "fast", "min"))
SCENARIOS = [f"{mode}:{corner}" for corner, _, _ in CORNERS for mode in MODES]


def shared_count(counts, excused):
    # imported here, so that a package without the shared function fails each test on its own
    from sambalpuri_eco.rounds import counted_hold

    return counted_hold(counts, excused)


def by_specification(hold_counts, violations):
    """Counted hold violations as the specification defines them, per mode and corner."""
    counted = {}
    for scenario, count in hold_counts.items():
        excused = sum(1 for item in violations if item["kind"] == "hold" and item["scenario"] == scenario
                      and item.get("reason") == "unfixable_hold")
        counted[scenario] = max(0, count - excused)
    return counted


def unfixable_per_scenario(violations):
    found = {}
    for item in violations:
        if item["kind"] == "hold" and item.get("reason") == "unfixable_hold":
            found[item["scenario"]] = found.get(item["scenario"], 0) + 1
    return found


def hold(scenario, pin, reason=None):
    item = {"kind": "hold", "scenario": scenario, "pin": pin, "slack_ns": -0.004}
    if reason:
        item["reason"] = reason
    return item


# HAND-WRITTEN REPORTS
# hold counts per mode and corner, as a timer or the judge gives them, and the tool's violations

REPORTS = {
    "nothing unfixable": (
        {"func:fast": 3, "test:fast": 1, "func:slow": 0},
        [hold("func:fast", "u1/D", "round_limit"), hold("func:fast", "u2/D", "no_room"),
         hold("func:fast", "u3/D", "setup_trade"), hold("test:fast", "u1/D", "round_limit")]),
    "some unfixable": (
        {"func:fast": 3, "test:fast": 1, "func:slow": 2},
        [hold("func:fast", "u1/D", "unfixable_hold"), hold("func:fast", "u2/D", "unfixable_hold"),
         hold("func:fast", "u3/D", "no_room"), hold("test:fast", "u1/D", "unfixable_hold"),
         hold("func:slow", "u4/D", "round_limit"), hold("func:slow", "u5/D", "round_limit")]),
    "more unfixable than counted": (
        {"func:fast": 1, "test:fast": 2},
        [hold("func:fast", "u1/D", "unfixable_hold"), hold("func:fast", "u2/D", "unfixable_hold"),
         hold("func:fast", "u3/D", "unfixable_hold"), hold("test:fast", "u4/D", "regressed"),
         hold("test:fast", "u5/D", "regressed")]),
    "unfixable in another scenario only": (
        {"func:fast": 2, "test:fast": 0},
        [hold("test:fast", "u1/D", "unfixable_hold"), hold("test:fast", "u2/D", "unfixable_hold"),
         hold("func:fast", "u3/D", "no_room"), hold("func:fast", "u4/D", "no_room")]),
    "other kinds with other reasons": (
        {"func:fast": 1, "func:slow": 0},
        [hold("func:fast", "u1/D", "unfixable_hold"),
         {"kind": "setup", "scenario": "func:slow", "pin": "u1/D", "slack_ns": -0.02, "reason": "setup_trade"},
         {"kind": "slew", "scenario": "func:fast", "pin": "u1/D", "value": 0.5, "limit": 0.4, "reason": "no_room"}]),
}


@pytest.mark.parametrize("name", REPORTS)
def test_shared_count_follows_the_definition(name):
    counts, violations = REPORTS[name]

    assert shared_count(counts, unfixable_per_scenario(violations)) == by_specification(counts, violations)


def test_shared_count_never_falls_below_zero():
    assert shared_count({"func:fast": 1, "test:fast": 0}, {"func:fast": 3, "test:fast": 2}) == \
        {"func:fast": 0, "test:fast": 0}


def test_shared_count_leaves_out_only_its_own_scenario():
    assert shared_count({"func:fast": 2, "test:fast": 2, "func:slow": 1}, {"test:fast": 1}) == \
        {"func:fast": 2, "test:fast": 1, "func:slow": 1}


# THE REPORT'S REASONS

def test_every_hold_violation_of_an_unfixable_endpoint_is_unfixable():
    # planning proved u1/D unfixable at func:fast; it fails in three scenarios
    unresolved = [{"kind": "hold", "mode": "func", "corner": "fast", "pin": "u1/D", "reason": "unfixable_hold"},
                  {"kind": "hold", "mode": "func", "corner": "fast", "pin": "u2/D", "reason": "no_room"}]
    violations = [hold(scenario, pin) for scenario in ("func:fast", "test:fast", "func:typ") for pin in ("u1/D", "u2/D")]

    assign_reasons(violations, unresolved, set(), "round_limit")

    for item in violations:
        expected = "unfixable_hold" if item["pin"] == "u1/D" else "no_room"
        assert item["reason"] == expected, item


# ROUND RANK

class Rounds:
    """A round controller on hand-written figures, each round's files under its own folder."""

    def __init__(self, tmp_path, start):
        corners = [Corner(name, role, rc, [tmp_path / f"{name}.lib"]) for name, role, rc in CORNERS]
        modes = [Mode(mode, [tmp_path / f"{mode}.sdc"]) for mode in MODES]
        self.tmp_path = tmp_path
        self.config = plain_config(tmp_path, corners=corners, modes=modes)
        self.changes = ChangeList.empty("block", "sha256:" + "2" * 64)
        self.controller = RoundController(self.config, self.changes, start, baseline=start, started=0.0,
                                          clock=lambda: 0.0)
        self.controller.record_start(*self.files(0), seconds=60.0, directory=tmp_path / "rounds" / "0")

    def files(self, index):
        directory = self.tmp_path / "rounds" / str(index)
        directory.mkdir(parents=True, exist_ok=True)
        odb = directory / "design.odb"
        odb.write_bytes(b"round %d" % index)
        return odb, {}

    def judge(self, index, figures):
        odb, spefs = self.files(index)
        return self.controller.judge(index, figures, 1, 600.0, self.tmp_path / "rounds" / str(index), odb, spefs)

    def hold_count(self, figures):
        return self.controller.score(figures).detail["hold_violations"]


def timing(failing, setup_tns=-2.0, setup_wns=-0.2, hold_wns=-0.02, area=1000.0):
    """Figures of every scenario; failing maps a scenario to the endpoints that miss hold there."""
    summaries = {}
    for name in SCENARIOS:
        pins = failing.get(name, [])
        slow = name.endswith(":slow")
        summaries[name] = {
            "wns": setup_wns if slow else 0.5, "tns": setup_tns if slow else 0.0,
            "hold_wns": hold_wns if pins else 0.05, "hold_tns": hold_wns * len(pins),
            "setup_count": 4 if slow and setup_tns < 0 else 0, "hold_count": len(pins),
            "slew_count": 0, "cap_count": 0, "fanout_count": 0}
    return Figures(summaries=summaries, area_um2=area, hold_endpoints=copy.deepcopy(failing))


START_HOLD = {"func:fast": ["rX/D", "rY/D"], "test:fast": ["rX/D"]}


def test_rank_leaves_out_the_unfixable_endpoints_in_every_scenario(tmp_path):
    rounds = Rounds(tmp_path, timing(START_HOLD))
    assert rounds.hold_count(timing(START_HOLD)) == 3

    rounds.controller.excuse({"rX/D"})

    assert rounds.hold_count(timing(START_HOLD)) == 1
    assert rounds.hold_count(timing({"func:fast": ["rX/D"], "func:typ": ["rX/D"], "test:slow": ["rX/D"]})) == 0
    assert rounds.hold_count(timing({"func:fast": ["rZ/D"]})) == 1


def test_rank_follows_the_latest_planning(tmp_path):
    rounds = Rounds(tmp_path, timing(START_HOLD))

    rounds.controller.excuse({"rX/D"})
    rounds.controller.excuse({"rY/D"})

    assert rounds.hold_count(timing(START_HOLD)) == 2


def test_best_round_is_counted_again_with_the_same_endpoints(tmp_path):
    rounds = Rounds(tmp_path, timing(START_HOLD))
    rounds.controller.excuse({"rX/D"})

    # rY/D is fixed, rZ/D fails instead, and the hold TNS is 30 ps worse: no better than the start
    second = rounds.judge(1, timing({"func:fast": ["rX/D", "rZ/D"], "test:fast": ["rX/D"]}, hold_wns=-0.03))

    assert rounds.controller.best.score.detail["hold_violations"] == 1
    assert second.score.detail["hold_violations"] == 1
    assert not second.accepted, second.note
    assert second.note.startswith("ranks no better than round 0"), second.note


def test_run_left_with_unfixable_hold_alone_stops_with_every_bar_met(tmp_path):
    rounds = Rounds(tmp_path, timing(START_HOLD))
    rounds.config.stop_at_bars = True
    rounds.controller.excuse({"rX/D"})

    # setup recovered past 80%, rY/D fixed, rX/D left
    first = rounds.judge(1, timing({"func:fast": ["rX/D"], "test:fast": ["rX/D"]}, setup_tns=-0.3,
                                   setup_wns=-0.15, area=1010.0))

    assert first.accepted, first.note
    assert first.score.bars_met, first.score.as_dict()
    assert rounds.controller.stop_reason() == "nothing_left"
    written = json.loads((tmp_path / "rounds" / "1" / "round.json").read_text())
    assert written["score"]["detail"]["hold_violations"] == 0
    assert written["scenarios"]["func:fast"]["hold_count"] == 1


def test_run_left_with_unfixable_hold_alone_goes_on_while_slow_setup_fails(tmp_path):
    rounds = Rounds(tmp_path, timing(START_HOLD))
    rounds.controller.excuse({"rX/D"})

    first = rounds.judge(1, timing({"func:fast": ["rX/D"], "test:fast": ["rX/D"]}, setup_tns=-0.3,
                                   setup_wns=-0.15, area=1010.0))
    assert first.accepted, first.note
    assert first.score.bars_met, first.score.as_dict()
    assert rounds.controller.stop_reason() is None

    # setup closed, rX/D left
    second = rounds.judge(2, timing({"func:fast": ["rX/D"], "test:fast": ["rX/D"]}, setup_tns=0.0,
                                    setup_wns=0.01, area=1012.0))
    assert second.accepted, second.note
    assert second.score.bars_met, second.score.as_dict()
    assert rounds.controller.stop_reason() == "nothing_left"


# ONE COUNT FOR RANK, REPORT AND MAKE BARS
# Endpoints that fail hold per scenario, and those that planning proved unfixable; the report's
# reasons come from the tool's own assignment.

AGREEMENT = {
    "one endpoint unfixable in two scenarios": (
        {"func:fast": ["rX/D", "rY/D", "rZ/D"], "test:fast": ["rX/D"]}, {"rX/D"}),
    "every endpoint unfixable": ({"func:fast": ["rX/D"], "test:typ": ["rX/D", "rY/D"]}, {"rX/D", "rY/D"}),
    "nothing unfixable": ({"func:fast": ["rY/D"], "test:slow": ["rY/D", "rZ/D"]}, set()),
}


def tool_violations(failing, unfixable):
    violations = [hold(scenario, pin) for scenario, pins in failing.items() for pin in pins]
    unresolved = []
    for pin in sorted(unfixable):
        scenario = next(name for name, pins in failing.items() if pin in pins)
        mode, corner = scenario.split(":")
        unresolved.append({"kind": "hold", "mode": mode, "corner": corner, "pin": pin, "reason": "unfixable_hold",
                           "figures": {"need_ps": {"fast": 4.0}}})
    return assign_reasons(violations, unresolved, set(), "round_limit")


def bars_outcome(root, counts, violations):
    tree = Tree(root, "ci")
    for scenario in SCENARIOS:
        mode, corner = scenario.split(":")
        tree.figures("result", mode, corner, hold_count=counts.get(scenario, 0))
    tree.edit(tree.tool_path, lambda data: data.__setitem__("violations", violations + data["violations"]))
    return tree.run()


@pytest.mark.parametrize("name", AGREEMENT)
def test_rank_report_and_make_bars_count_alike(tmp_path, name):
    failing, unfixable = AGREEMENT[name]
    violations = tool_violations(failing, unfixable)
    counts = {scenario: len(failing.get(scenario, [])) for scenario in SCENARIOS}
    expected = by_specification(counts, violations)

    rounds = Rounds(tmp_path / "rank", timing(START_HOLD))
    rounds.controller.excuse(unfixable)
    rank = rounds.hold_count(timing(failing))
    table = bar_figures(rounds.config, {}, {}, violations, None, None)
    outcome = bars_outcome(tmp_path / "build", counts, violations)

    assert rank == sum(expected.values())
    report_row = [row for row in table if row["bar"].startswith("hold")]
    assert [row["figure"] for row in report_row] == [sum(expected.values())]
    assert outcome.code in (0, 1), outcome
    assert_hold_rows(outcome, counts, expected)


def assert_hold_rows(outcome, counts, expected):
    for scenario, count in expected.items():
        row = outcome.row("hold", scenario.replace(":", "/"))
        assert row["result"].split()[0] == str(counts[scenario]), outcome
        assert row["verdict"] == ("met" if count == 0 else "not met"), f"{scenario}: {outcome}"


@pytest.mark.parametrize("name", REPORTS)
def test_make_bars_and_the_report_follow_the_definition(tmp_path, name):
    counts, violations = REPORTS[name]
    expected = by_specification(counts, violations)

    outcome = bars_outcome(tmp_path, counts, violations)
    table = bar_figures(plain_config(tmp_path), {}, {}, violations, None, None)

    assert outcome.code in (0, 1), outcome
    assert_hold_rows(outcome, counts, expected)
    if sum(counts.values()) == len([item for item in violations if item["kind"] == "hold"]):
        assert [row["figure"] for row in table if row["bar"].startswith("hold")] == [sum(expected.values())]
