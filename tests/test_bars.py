import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "bars.py"
CASE = ROOT / "tests" / "cases" / "bars"
DECODER_CASE = ROOT / "tests" / "cases" / "bars_decoder"
VARIANTS = ("start", "baseline", "result")
SCENARIOS = [(mode, corner) for corner in ("slow", "typ", "fast") for mode in ("func", "test")]
NO_BAR = "not run, no bar here"


# TREE

class Tree:
    """A copy of a case tree under a build root, named for one design and size."""

    def __init__(self, root, size, design="fft", case=CASE):
        self.root, self.design, self.size = root, design, size
        self.block = f"{design}-{size}"
        for source in (case / "judge", case / "signoff", case / "eco"):
            for path in source.rglob("*.json"):
                target = root / str(path.relative_to(case)).replace(f"{design}-ci", self.block)
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(path, target)

    def judge_path(self, variant):
        return self.root / "judge" / f"{self.block}-{variant}" / "judge.json"

    def signoff_path(self, variant):
        return self.root / "signoff" / f"{self.block}-{variant}" / "report.json"

    def drc_path(self, variant):
        return self.root / "signoff" / f"{self.block}-{variant}-drc" / "report.json"

    @property
    def tool_path(self):
        return self.root / "eco" / self.block / "result" / "report.json"

    def edit(self, path, change):
        data = json.loads(path.read_text())
        change(data)
        path.write_text(json.dumps(data, indent=2) + "\n")

    def figures(self, variant, mode, corner, **values):
        def change(data):
            run = next(run for run in data["runs"] if (run["mode"], run["corner"]) == (mode, corner))
            run["figures"].update(values)
        self.edit(self.judge_path(variant), change)

    def signoff_figure(self, variant, key, value):
        self.edit(self.signoff_path(variant), lambda data: data["figures"].__setitem__(key, value))

    def item(self, path, check, name, text, status="fail"):
        """Sets or adds one item and brings the check's status in line with its items."""
        def change(data):
            items = data["checks"][check]["items"]
            found = [item for item in items if item["name"] == name]
            if found:
                found[0].update(text=text, status=status)
            else:
                items.append({"name": name, "status": status, "text": text})
            if any(item["status"] == "fail" for item in items):
                data["checks"][check]["status"] = "fail"
        self.edit(path, change)

    def add_drc(self, *variants):
        for variant in variants:
            self.drc_path(variant).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(CASE / "drc" / "report.json", self.drc_path(variant))

    def unfixable_hold(self, scenario, reason="unfixable_hold"):
        violation = {"kind": "hold", "scenario": scenario, "pin": "u_host.h_rdata[13]$_DFFE_PN0P_/D",
                     "slack_ns": -0.0041, "reason": reason,
                     "figures": {"setup_slack_ns": 0.0021, "hold_slack_ns": -0.0041}}
        self.edit(self.tool_path, lambda data: data["violations"].insert(0, violation))

    def run(self):
        result = subprocess.run([sys.executable, str(SCRIPT), "--design", self.design, "--size", self.size,
                                 "--build", str(self.root)],
                                capture_output=True, text=True, timeout=120, cwd=ROOT)
        return Outcome(result)


class Outcome:
    def __init__(self, result):
        self.code, self.stdout, self.stderr = result.returncode, result.stdout, result.stderr
        lines = self.stdout.splitlines()
        table = [line for line in lines if line.startswith("|")]
        self.rows = []
        for line in table[2:]:
            cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
            self.rows.append(dict(zip(("bar", "where", *VARIANTS, "verdict"), cells)))
        after = lines[lines.index(table[-1]) + 1:] if table else []
        text = [line for line in after if line.strip()]
        self.last = text[-1] if text else ""
        self.notes = text[:-1]

    def row(self, bar, where):
        """The one row whose bar names bar and whose place is where (a check name, or MODE/CORNER)."""
        words = set(re.split(r"[/: ]", where))
        found = [row for row in self.rows
                 if bar in row["bar"].lower() and (row["where"] == where or words <= set(re.findall(r"\w+", row["where"])))]
        assert len(found) == 1, f"{len(found)} rows for {bar} {where}:\n{self.stdout}"
        return found[0]

    def verdict(self, bar, where):
        return self.row(bar, where)["verdict"]

    def verdicts(self):
        return [row["verdict"] for row in self.rows]

    def __repr__(self):
        return f"exit {self.code}\n{self.stdout}\n{self.stderr}"


@pytest.fixture
def tree(tmp_path):
    return Tree(tmp_path / "build", "ci")


@pytest.fixture
def full_tree(tmp_path):
    return Tree(tmp_path / "build", "full")


def assert_missed(outcome, bar, where):
    assert outcome.code == 1, outcome
    assert outcome.verdict(bar, where) == "not met", outcome
    others = [row["verdict"] for row in outcome.rows if row is not outcome.row(bar, where)]
    assert set(others) <= {"met", NO_BAR}, outcome


def assert_all_met(outcome):
    assert outcome.code == 0, outcome
    assert set(outcome.verdicts()) <= {"met", NO_BAR}, outcome


# WIRING

@pytest.mark.parametrize("arguments, design, size", [
    (["BLOCK=ci"], "fft", "ci"),
    (["SIZE=ci"], "fft", "ci"),
    ([], "fft", "full"),
    (["DESIGN=ldpc", "SIZE=ci"], "ldpc", "ci"),
], ids=["older_block", "size", "defaults", "decoder"])
def test_make_target_runs_the_script(arguments, design, size):
    result = subprocess.run(["make", "-n", "bars", *arguments], cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    assert re.search(rf"scripts/bars\.py --design {design} --size {size}$", result.stdout, re.M), result.stdout


def test_deck_configuration_only_for_the_full_block():
    assert (ROOT / "signoff" / "fft-full-decks.toml").is_file()
    assert not (ROOT / "signoff" / "fft-ci-decks.toml").exists()


# PASSING TREE

def test_passing_tree_meets_every_bar(tree):
    outcome = tree.run()
    assert_all_met(outcome)
    assert outcome.stderr == ""
    assert outcome.notes == [], outcome
    for mode, corner in SCENARIOS:
        for bar in ("hold", "slew", "wns"):
            assert outcome.verdict(bar, f"{mode}/{corner}") == "met"
    for mode in ("func", "test"):
        assert outcome.verdict("tns", f"{mode}/slow") == "met"
    assert not [row for row in outcome.rows if "tns" in row["bar"].lower() and "slow" not in row["where"]]
    for bar in ("area", "router", "antenna", "logic"):
        assert [row["verdict"] for row in outcome.rows if bar in row["bar"].lower()] == ["met"], outcome
    for check in ("clocks", "electrical", "routing", "slack"):
        assert outcome.verdict("check", check) == "met"
    drc = [row for row in outcome.rows if "drc" in row["bar"].lower()]
    assert [row["verdict"] for row in drc] == [NO_BAR], outcome
    assert [drc[0][variant] for variant in VARIANTS] == ["not run"] * 3


def test_met_count_leaves_out_the_row_with_no_bar(tree):
    outcome = tree.run()
    counted = re.search(r"(\d+) of (\d+)", outcome.last)
    assert counted, outcome
    met = outcome.verdicts().count("met")
    assert outcome.verdicts().count(NO_BAR) == 1
    assert (int(counted[1]), int(counted[2])) == (met, met), \
        f"{outcome.last!r}: the row {NO_BAR!r} must count neither way, {met} bars are met"


# HOLD

HOLD_VIOLATION = {"hold_count": 1, "hold_wns": -0.0041, "hold_tns": -0.0041}


def test_hold_violation_misses_the_bar(tree):
    tree.figures("result", "func", "fast", **HOLD_VIOLATION)
    assert_missed(tree.run(), "hold", "func/fast")


def test_unfixable_hold_is_excused(tree):
    tree.figures("result", "func", "fast", **HOLD_VIOLATION)
    tree.unfixable_hold("func:fast")
    assert_all_met(tree.run())


@pytest.mark.parametrize("scenario, reason, count", [
    ("test:fast", "unfixable_hold", 1),
    ("func:fast", "no_room", 1),
    ("func:fast", "unfixable_hold", 2),
], ids=["other_scenario", "other_reason", "one_of_two"])
def test_hold_not_excused(tree, scenario, reason, count):
    tree.figures("result", "func", "fast", **HOLD_VIOLATION | {"hold_count": count})
    tree.unfixable_hold(scenario, reason)
    assert_missed(tree.run(), "hold", "func/fast")


# SLEW AND CAPACITANCE

@pytest.mark.parametrize("figure, mode, corner", [("slew_count", "test", "typ"), ("cap_count", "func", "slow")])
def test_electrical_count_misses_the_bar(tree, figure, mode, corner):
    tree.figures("result", mode, corner, **{figure: 2})
    assert_missed(tree.run(), "slew", f"{mode}/{corner}")


# SETUP TNS AND WNS

@pytest.mark.parametrize("tns, met", [(-0.6400, False), (-0.6384, True), (-0.6300, True)],
                         ids=["79.9%", "80.0%", "80.3%"])
def test_tns_recovery(tree, tns, met):
    tree.figures("result", "func", "slow", tns=tns)
    outcome = tree.run()
    if met:
        assert_all_met(outcome)
    else:
        assert_missed(outcome, "tns", "func/slow")


@pytest.mark.parametrize("result_tns, met", [(-0.0012, False), (0.0, True)], ids=["negative", "none"])
def test_tns_where_the_start_has_none(tree, result_tns, met):
    for variant in ("start", "baseline"):
        tree.figures(variant, "test", "slow", wns=0.0412, tns=0.0, setup_count=0)
    tree.figures("result", "test", "slow", wns=min(result_tns, 0.0051), tns=result_tns, setup_count=int(not met))
    outcome = tree.run()
    assert outcome.verdict("tns", "test/slow") == ("met" if met else "not met"), outcome
    assert outcome.code == (0 if met else 1), outcome


@pytest.mark.parametrize("mode, corner, figures", [
    ("func", "slow", {"wns": -0.4301, "tns": -0.6000}),
    ("test", "fast", {"wns": -0.0100, "tns": -0.0100, "setup_count": 1}),
], ids=["slow", "fast"])
def test_wns_worse_than_the_start(tree, mode, corner, figures):
    tree.figures("result", mode, corner, **figures)
    assert_missed(tree.run(), "wns", f"{mode}/{corner}")


def test_wns_clamped_at_zero(tree):
    tree.figures("result", "func", "typ", wns=1.0)
    outcome = tree.run()
    assert_all_met(outcome)
    assert outcome.verdict("wns", "func/typ") == "met"


# AREA

@pytest.mark.parametrize("area, met", [(106063.4008, True), (106166.477088, True), (106269.5533, False)],
                         ids=["2.9%", "3.0%", "3.1%"])
def test_area_growth(tree, area, met):
    tree.signoff_figure("result", "cell_area_um2", area)
    outcome = tree.run()
    if met:
        assert_all_met(outcome)
    else:
        assert_missed(outcome, "area", "um2")


# ROUTER AND ANTENNA

def router_row(outcome):
    found = [row for row in outcome.rows if "router" in row["bar"].lower()]
    assert len(found) == 1, outcome
    return found[0]


def antenna_row(outcome):
    found = [row for row in outcome.rows if "antenna" in row["bar"].lower()]
    assert len(found) == 1, outcome
    return found[0]


@pytest.mark.parametrize("start, baseline, result, met", [
    (0, 0, 2, False),
    (0, 2, 2, True),
    (3, 2, 1, True),
], ids=["worse", "as_baseline", "better"])
def test_router_violations_against_the_baseline(tree, start, baseline, result, met):
    for variant, value in zip(VARIANTS, (start, baseline, result)):
        tree.signoff_figure(variant, "router_violations", value)
    outcome = tree.run()
    assert router_row(outcome)["verdict"] == ("met" if met else "not met"), outcome
    assert outcome.code == (0 if met else 1), outcome


@pytest.mark.parametrize("baseline, result, met", [(None, 3, False), (3, 3, True), (4, 3, True)],
                         ids=["worse", "as_baseline", "better"])
def test_antenna_nets_against_the_baseline(tree, baseline, result, met):
    for variant, count in (("baseline", baseline), ("result", result)):
        if count is not None:
            tree.item(tree.signoff_path(variant), "antenna", "nets", f"{count} nets break an antenna rule")
    outcome = tree.run()
    assert antenna_row(outcome)["verdict"] == ("met" if met else "not met"), outcome
    assert outcome.code == (0 if met else 1), outcome


# OTHER CHECKS

def test_item_failing_only_in_the_result(tree):
    tree.item(tree.signoff_path("result"), "electrical", "port_buffers",
              "2 ports meet logic with no buffer or pad between: in_valid, h_addr[3]")
    outcome = tree.run()
    assert_missed(outcome, "check", "electrical")
    assert any("port_buffers" in note for note in outcome.notes), outcome


def assert_item_missed(tree, check, name, text):
    """A failing item in the result misses the check's bar and is listed below the table."""
    tree.item(tree.signoff_path("result"), check, name, text)
    outcome = tree.run()
    assert_missed(outcome, "check", check)
    assert any(name in note for note in outcome.notes), outcome


def test_item_failing_in_the_result_and_absent_from_the_baseline(tree):
    assert_item_missed(tree, "clocks", "port_skew/test/typ_1p20V_25C/hclk",
                       "0.50059 ns (at most 0.5), u_host.transfer_table[0]$_DFFE_PP_/CLK at 0.3646, mean 0.8652; "
                       "1 of 761 port registers over")


SKEW = "port_skew/test/slow_1p08V_125C/hclk"
SKEW_TAIL = " ns (at most 0.5), u_host.transfer_table[0]$_DFFE_PP_/CLK at 0.5734, mean 1.359; 46 of 761 port registers over"
SETUP = "setup/func/slow_1p08V_125C"
SETUP_TAIL = " ns (at least 0), g_stage[1].u_bf.out_re[0]$_DFFE_PN0P_/Q to g_stage[1].g_mul.u_mul.out_im[0]$_DFFE_PN0P_/D"


@pytest.mark.parametrize("check, name, text, met", [
    ("clocks", SKEW, "0.7858" + SKEW_TAIL, False),
    ("clocks", SKEW, "0.7700" + SKEW_TAIL, True),
    ("slack", SETUP, "-0.5" + SETUP_TAIL, False),
    ("slack", SETUP, "-0.3" + SETUP_TAIL, True),
], ids=["at_most_larger", "at_most_smaller", "slack_smaller", "slack_larger"])
def test_item_failing_in_both(tree, check, name, text, met):
    tree.item(tree.signoff_path("result"), check, name, text)
    outcome = tree.run()
    if met:
        assert_all_met(outcome)
        assert outcome.notes == [], outcome
    else:
        assert_missed(outcome, "check", check)
        assert any(name in note for note in outcome.notes), outcome


def test_item_failing_in_both_with_the_same_text(tree):
    for variant in ("baseline", "result"):
        tree.item(tree.signoff_path(variant), "clocks", "tree/func", "the clock tree has no root buffer")
    assert_all_met(tree.run())


# LOGIC

@pytest.mark.parametrize("check", ["equiv", "frozen"])
def test_logic_check_failing(tree, check):
    tree.item(tree.signoff_path("result"), check, "ports", "3 changes: in_valid, in_ready, h_addr[3]")
    assert_missed(tree.run(), "logic", "equiv and frozen")


@pytest.mark.parametrize("check", ["equiv", "frozen"])
def test_logic_check_that_could_not_run_is_no_pass(tree, check):
    def change(data):
        data["checks"][check].update(status="error", items=[
            {"name": "run", "status": "error", "text": "yosys exited with 1"}])
    tree.edit(tree.signoff_path("result"), change)
    outcome = tree.run()
    assert outcome.code in (1, 2), outcome
    assert "met" not in [row["verdict"] for row in outcome.rows if "logic" in row["bar"].lower()], outcome


# DRC

DRC_MARKERS = "4 of 'M2.b: Min. Metal2 space = 0.21' at (120.50, 88.20) in fft_top"


def drc_row(outcome):
    found = [row for row in outcome.rows if "drc" in row["bar"].lower()]
    assert len(found) == 1, outcome
    return found[0]


def drc_markers(count):
    return DRC_MARKERS.replace("4", str(count), 1)


@pytest.mark.parametrize("reports", [(), ("start",), ("result",), ("baseline",), ("start", "result")],
                         ids=["none", "start_only", "result_only", "baseline_only", "no_baseline"])
def test_drc_not_run_where_a_deck_is_configured(full_tree, reports):
    full_tree.add_drc(*reports)
    outcome = full_tree.run()
    assert outcome.code == 1, outcome
    assert drc_row(outcome)["verdict"] == "not run", outcome
    assert "drc" in outcome.last.lower(), outcome
    others = [row["verdict"] for row in outcome.rows if row is not drc_row(outcome)]
    assert set(others) == {"met"}, outcome


@pytest.mark.parametrize("reports", [(), ("result",), ("start", "baseline"), ("start", "result")],
                         ids=["none", "result_only", "no_result", "no_baseline"])
def test_drc_not_run_where_no_deck_is_configured(tree, reports):
    tree.add_drc(*reports)
    outcome = tree.run()
    assert_all_met(outcome)
    assert drc_row(outcome)["verdict"] == NO_BAR


def test_drc_not_run_without_a_baseline_report(full_tree):
    full_tree.add_drc("start", "result")
    outcome = full_tree.run()
    assert outcome.code == 1, outcome
    assert [drc_row(outcome)[column] for column in (*VARIANTS, "verdict")] == ["pass", "not run", "pass", "not run"]
    assert re.search(r"missed: .*DRC", outcome.last), outcome


@pytest.mark.parametrize("baseline_markers, met", [(None, False), (3, False), (4, True), (6, True)],
                         ids=["new", "more", "same", "fewer"])
def test_drc_against_the_baseline(full_tree, baseline_markers, met):
    full_tree.add_drc("baseline", "result")
    full_tree.item(full_tree.drc_path("result"), "drc", "kit/M2.b", DRC_MARKERS)
    if baseline_markers is not None:
        full_tree.item(full_tree.drc_path("baseline"), "drc", "kit/M2.b", drc_markers(baseline_markers))
    outcome = full_tree.run()
    if met:
        assert_all_met(outcome)
        assert drc_row(outcome)["verdict"] == "met"
    else:
        assert_missed(outcome, "drc", "kit deck")
        assert any("kit/M2.b" in note for note in outcome.notes), outcome


# The start's report is shown in its column, and the verdict is the one that
# the baseline and the result alone give, whatever the start holds.
START_DRC = {
    "absent": (None, "not run"),
    "clean": ("pass", "pass"),
    "better": (2, "fail (1)"),
    "worse": (6, "fail (1)"),
    "could_not_run": ("error", "error"),
}


@pytest.mark.parametrize("result_markers, met", [(4, True), (5, False)], ids=["as_baseline", "worse"])
@pytest.mark.parametrize("start", list(START_DRC))
def test_drc_start_is_shown_not_judged(full_tree, start, result_markers, met):
    content, shown = START_DRC[start]
    full_tree.add_drc("baseline", "result")
    full_tree.item(full_tree.drc_path("baseline"), "drc", "kit/M2.b", DRC_MARKERS)
    full_tree.item(full_tree.drc_path("result"), "drc", "kit/M2.b", drc_markers(result_markers))
    if content is not None:
        full_tree.add_drc("start")
    if isinstance(content, int):
        full_tree.item(full_tree.drc_path("start"), "drc", "kit/M2.b", drc_markers(content))
    elif content == "error":
        full_tree.edit(full_tree.drc_path("start"), could_not_run("drc"))
    outcome = full_tree.run()
    assert drc_row(outcome)["start"] == shown, outcome
    if met:
        assert_all_met(outcome)
        assert outcome.notes == [], outcome
    else:
        assert_missed(outcome, "drc", "kit deck")
        assert [note for note in outcome.notes if "kit/M2.b" in note and "5 against 4" in note], outcome


# ERRORS

def delete(path):
    path.unlink()


def drop(*keys):
    def change(data):
        for key in keys[:-1]:
            data = data[key]
        del data[keys[-1]]
    return change


def judge_run(mode, corner, change):
    def edit(data):
        change(next(run for run in data["runs"] if (run["mode"], run["corner"]) == (mode, corner)))
    return edit


def incomplete(data):
    data["complete"] = False
    run = data["runs"][0]
    del run["figures"]
    run["error"] = "timed out after 3600 s"


def without_slow(data):
    for run in data["runs"]:
        run["corner"] = "ss" if run["corner"] == "slow" else run["corner"]


def without_run(data):
    data["runs"] = [run for run in data["runs"] if (run["mode"], run["corner"]) != ("test", "fast")]


def set_item(check, name, text, status="fail"):
    def change(data):
        item = next(item for item in data["checks"][check]["items"] if item["name"] == name)
        item.update(text=text, status=status)
        data["checks"][check]["status"] = "fail"
    return change


def could_not_run(check):
    def change(data):
        data["checks"][check].update(status="error", items=[
            {"name": "run", "status": "error", "text": "signoff itself failed (KeyError('corner')); see clocks.traceback"}])
    return change


def item_error(check, name):
    def change(data):
        item = next(item for item in data["checks"][check]["items"] if item["name"] == name)
        item.update(status="error", text="no value was measured (got None)")
    return change


def drop_item(check, name):
    def change(data):
        items = data["checks"][check]["items"]
        items[:] = [item for item in items if item["name"] != name]
    return change


def not_json(path):
    path.write_text(path.read_text()[:200])


# Each case: the file to change and how
ERRORS = {
    "judge_file_missing": ("judge baseline", delete),
    "signoff_file_missing": ("signoff result", delete),
    "tool_report_missing": ("tool", delete),
    "judge_unreadable": ("judge start", not_json),
    "checks_section_missing": ("signoff result", drop("checks")),
    "figures_section_missing": ("signoff start", drop("figures")),
    "violations_section_missing": ("tool", drop("violations")),
    "runs_section_missing": ("judge result", drop("runs")),
    "area_figure_missing": ("signoff baseline", drop("figures", "cell_area_um2")),
    "router_figure_missing": ("signoff result", drop("figures", "router_violations")),
    "judge_figure_missing": ("judge result", judge_run("func", "slow", drop("figures", "tns"))),
    "judge_incomplete": ("judge result", incomplete),
    "judge_scenarios_differ": ("judge result", without_run),
    "no_leading_number": ("signoff result", set_item("clocks", SKEW, "port skew over the limit at u_host.transfer_table[0]")),
    "antenna_no_leading_number": ("signoff result", set_item("antenna", "nets", "some nets break an antenna rule")),
    "units_differ": ("signoff result", set_item("clocks", SKEW, "785.8 ps (at most 500), u_host.transfer_table[0]$_DFFE_PP_/CLK")),
    "check_could_not_run": ("signoff result", could_not_run("clocks")),
    "baseline_check_could_not_run": ("signoff baseline", could_not_run("slack")),
    "antenna_could_not_run": ("signoff result", could_not_run("antenna")),
    "item_could_not_run": ("signoff result", item_error("slack", SETUP)),
    "unknown_check_status": ("signoff result", lambda data: data["checks"]["routing"].update(status="warn")),
    "unknown_item_status": ("signoff result", set_item("routing", "opens", "0 of 7618 signal nets open", "skipped")),
    "reference_item_missing": ("signoff result", drop_item("electrical", "port_buffers")),
    "check_missing": ("signoff result", drop("checks", "routing")),
    "antenna_check_missing": ("signoff baseline", drop("checks", "antenna")),
    "logic_check_missing": ("signoff result", drop("checks", "equiv")),
}


def target(tree, where):
    kind, _, variant = where.partition(" ")
    return {"judge": tree.judge_path, "signoff": tree.signoff_path, "drc": tree.drc_path}[kind](variant) \
        if variant else tree.tool_path


def assert_error(outcome, *paths):
    assert outcome.code == 2, outcome
    assert "|" not in outcome.stdout and "met" not in outcome.stdout, outcome
    lines = [line for line in outcome.stderr.splitlines() if line.strip()]
    assert len(lines) == 1, outcome
    files = "|".join(re.escape(str(path)) for path in paths)
    assert re.match(rf"bars: error: (?:{files})(?: \([^)]*\))?: \S", lines[0]), \
        f"{lines[0]!r} does not name {' or '.join(map(str, paths))} as FILE: FAULT"


@pytest.mark.parametrize("name", list(ERRORS))
def test_error_exit(tree, name):
    where, change = ERRORS[name]
    path = target(tree, where)
    if change in (delete, not_json):
        change(path)
    else:
        tree.edit(path, change)
    assert_error(tree.run(), path)


def test_error_judge_without_slow_corner(tree):
    for variant in VARIANTS:
        tree.edit(tree.judge_path(variant), without_slow)
    assert_error(tree.run(), *(tree.judge_path(variant) for variant in VARIANTS))


def test_error_item_text_missing_a_number_in_the_baseline(tree):
    tree.item(tree.signoff_path("baseline"), "clocks", SKEW, "port skew over the limit at u_host.transfer_table[0]")
    assert_error(tree.run(), tree.signoff_path("baseline"))


@pytest.mark.parametrize("variant", ["baseline", "result"])
def test_error_drc_could_not_run(full_tree, variant):
    full_tree.add_drc(*VARIANTS)
    full_tree.edit(full_tree.drc_path(variant), could_not_run("drc"))
    assert_error(full_tree.run(), full_tree.drc_path(variant))


# DECODER
# A design of one clock with modes func and bist, its names and paths all
# its own.
DECODER_SCENARIOS = [(mode, corner) for corner in ("slow", "typ", "fast") for mode in ("func", "bist")]


@pytest.fixture
def decoder_tree(tmp_path):
    return Tree(tmp_path / "build", "ci", design="ldpc", case=DECODER_CASE)


def test_decoder_meets_every_bar(decoder_tree):
    outcome = decoder_tree.run()
    assert_all_met(outcome)
    assert outcome.notes == [], outcome
    for mode, corner in DECODER_SCENARIOS:
        for bar in ("hold", "slew", "wns"):
            assert outcome.verdict(bar, f"{mode}/{corner}") == "met"
    assert sorted(row["where"] for row in outcome.rows if "tns" in row["bar"].lower()) == ["bist/slow", "func/slow"]
    assert not [row for row in outcome.rows if "test" in row["where"].split("/")]
    assert outcome.row("drc", "kit deck")["verdict"] == NO_BAR
    met = outcome.verdicts().count("met")
    assert outcome.last == f"bars ldpc-ci: {met} of {met} met", outcome


def test_decoder_hold_in_bist(decoder_tree):
    decoder_tree.figures("result", "bist", "fast", **HOLD_VIOLATION)
    assert_missed(decoder_tree.run(), "hold", "bist/fast")


def test_decoder_port_skew_worse_than_the_baseline(decoder_tree):
    assert_item_missed(decoder_tree, "clocks", "port_skew/bist/slow_1p08V_125C/clk",
                       "0.5213 ns (at most 0.5), u_bist.done_q$_DFF_PN0_/CLK at 0.0479, mean 0.5692; "
                       "1 of 14 port registers over")


def test_decoder_reads_only_its_own_reports(decoder_tree):
    decoder_tree.judge_path("baseline").unlink()
    fft = Tree(decoder_tree.root, "ci")
    assert fft.judge_path("baseline").is_file()
    assert_error(decoder_tree.run(), decoder_tree.judge_path("baseline"))
