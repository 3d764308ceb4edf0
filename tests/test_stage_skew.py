import json
from pathlib import Path

import pytest

from layouts import DBU, ROW_HEIGHT
from sambalpuri_eco.design import Design
from sambalpuri_eco.plan.cells import CellView
from sambalpuri_eco.plan.delays import DelayModel
from sambalpuri_eco.sites import SiteMap
from test_clock_repair import TreeMode
from test_planner import assert_kept_edits_match
from test_useful_skew import (BUFFERS, DELAYS, DONT_USE, MacroLayout, SlewTimers, kit_libraries,  # noqa: F401
                              skew_config)

CASE = Path(__file__).resolve().parent / "cases" / "stage_skew.json"
WHY = "skew across stages"
TARGET = "setup:func:slow:rA/D"
PERIOD_NS = 0.975
SETUP_GUARD_NS = 0.005
SKEW_LIMIT_NS = 0.350
# planner's wire estimate for a new net
WIRE_PF_PER_UM = 0.0002


# TIMERS

class StageTimers(SlewTimers):
    """The slew timers with the nand2 of the case, whose pin loads and output slews the case file gives."""

    def __init__(self, layout, config, modes, libraries, case):
        self.case_pin_pf = case["pin_pf"]
        self.case_slew = case["slew"]
        super().__init__(layout, config, modes, libraries)

    def pin_pf(self, pin_name, role):
        owner, pin = pin_name.split("/")
        value = self.case_pin_pf[role].get(f"{self.state.masters[owner]}/{pin}")
        return value if value is not None else super().pin_pf(pin_name, role)

    def slew(self, net, role):
        driver = self.driver_of(net)
        master = self.state.masters[driver.split("/")[0]] if driver and "/" in driver else None
        if master not in self.case_slew:
            return super().slew(net, role)
        intrinsic, slope = self.case_slew[master][role]
        return intrinsic + slope * max(0.0, self.load_pf(net, role) - 0.001)

    def net(self, scenario, net):
        role = self.roles[scenario.corner]
        loads = [pin for pin in self.state.pins_on(net) if not self.is_driver(pin)]
        return {"load_pf": round(self.load_pf(net, role), 6), "slew_ns": round(self.slew(net, role), 6),
                "driver": self.driver_of(net), "fanout": loads}


# CASE
# rS launches through ten inverters into rA, which fails setup at the slow corner by 40 ps.
# rA launches through seven inverters and the nand n1 into rB with 34 ps to spare, so any
# skew cell on rA alone breaks that path. rS and rA hang on clock leaf ck_leaf_a, rB and
# rC on ck_leaf_b. rC reaches rB through n1 alone, and its clock arrives 193 ps early at
# the fast corner, so rB already misses hold from rC by 20 ps. A skew cell on rB takes
# another 50 ps or so, and the chain that covers both needs a delay cell.
#
# Variants: rC's clock late at the slow corner, which leaves its path to rB too little
# setup room for that delay cell; rB far along its row on rA's leaf; both leaves driven by
# a buf_16, whose sharp edges a skew cell cannot match.

FAR_SITE = (7, 760)
SHARP_LIMIT_NS = 0.040


def read_case():
    return json.loads(CASE.read_text())


def stage_layout(case, far=False, sharp=False):
    layout = MacroLayout(sites=case["sites"], rows=case["rows"])
    for port, direction in case["ports"].items():
        layout.port(port, direction)
    for name, master, row, site in case["cells"]:
        if far and name == "rB":
            row, site = FAR_SITE
        if sharp and name in ("ck_buf_a", "ck_buf_b"):
            master = "sg13g2_buf_16"
        layout.add(name, master, row, site)
    for name, record in case["nets"].items():
        pins = list(record["pins"])
        if far and name == "ck_leaf_a":
            pins.append("rB/CLK")
        elif far and name == "ck_leaf_b":
            pins.remove("rB/CLK")
        layout.net(name, *pins, type=record.get("type", "SIGNAL"))
    return layout


def stage_modes(late_ns=0.0):
    """rC's clock against the tree: late_ns later at the slow corner, 193 ps early at the fast one."""
    return {"func": TreeMode(period=PERIOD_NS, input_delay=0.5,
                             latency={"rC/CLK": {"slow": late_ns, "fast": -0.193}})}


def stage_timers(tmp_path, kit, kit_libraries, far=False, sharp=False, late_ns=0.0):
    liberty, libraries = kit_libraries
    config = skew_config(tmp_path, kit, liberty, dont_use=list(DONT_USE))
    case = read_case()
    return StageTimers(stage_layout(case, far, sharp), config, stage_modes(late_ns), libraries, case)


class Planning:
    def __init__(self, tmp_path, kit, kit_libraries, closure=True, far=False, sharp=False, late_ns=0.0,
                 budget_um2=1000.0, **changes):
        from sambalpuri_eco.plan import AreaBudget, plan_round, protected_objects

        liberty, libraries = kit_libraries
        case = read_case()
        layout = stage_layout(case, far, sharp)
        self.libraries = libraries
        self.config = skew_config(tmp_path, kit, liberty, dont_use=list(DONT_USE), **changes)
        self.design = Design.from_dump(layout.dump(), libraries["slow"])
        self.timers = StageTimers(layout, self.config, stage_modes(late_ns), libraries, case)
        self.start = self.timers.summaries()
        self.budget = AreaBudget(budget_um2)
        self.result = plan_round(self.design, libraries["slow"], self.timers, self.config,
                                 SiteMap(self.design, self.config), self.budget, 1, protected_objects(self.config),
                                 time_budget_s=120.0, closure=closure)
        self.edits = list(self.result.edits)
        self.final = self.timers.summaries()

    def stage_edits(self):
        return [edit for edit in self.edits if edit["reason"] == WHY]

    def stage_trials(self):
        return [entry for entry in self.result.trials if entry["why"] == WHY]

    def skew_trials(self):
        return [entry for entry in self.result.trials if entry["why"] == "useful skew"]

    def sent(self):
        return [edit for edit in self.timers.tried if edit["reason"] == WHY]

    def area(self, master):
        return self.libraries["slow"].cells[master].area

    def reasons(self, pin):
        return {entry.get("reason") for entry in self.result.unresolved if entry.get("pin") == pin}


def slow_tns(figures):
    return sum(record["tns"] for scenario, record in figures.items() if scenario.corner == "slow")


def probe(timers, net, load, name, master="sg13g2_buf_1"):
    """A cell on the clock pin, a row below its register."""
    x, y = timers.place(load)
    return {"op": "insert_buffer", "net": net, "loads": [load], "master": master, "instance": name,
            "new_net": f"{name}_net", "site": [int(x), int(y - 1.5 * ROW_HEIGHT), "R0"]}


def path_start(timers, pin, check):
    scenario = next(item for item in timers.scenarios
                    if item.corner == ("slow" if check == "setup" else "fast"))
    return timers.path(scenario, pin, check)[0]["pin"]


def slow_estimate(kit, kit_libraries, tmp_path, master, pins, layout):
    """The planner's slow-corner delay of master driving the clock pins: their Liberty loads and
    the wire over their half-perimeter."""
    liberty, libraries = kit_libraries
    config = skew_config(tmp_path, kit, liberty)
    model = DelayModel(config, CellView(libraries["slow"], None), [master])
    centres = []
    for pin in pins:
        x0, y0, x1, y1 = layout.instances[pin.split("/")[0]]["bbox"]
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    xs = [x for x, _ in centres]
    ys = [y for _, y in centres]
    wire_um = (max(xs) - min(xs) + max(ys) - min(ys)) / DBU
    load_pf = sum(libraries["slow"].cells["sg13g2_dfrbpq_1"].pins["CLK"].capacitance for _ in pins)
    return model.cell_delay("slow", master, load_pf + WIRE_PF_PER_UM * wire_um)


def assert_stage_refused(planning, reason):
    assert_kept_edits_match(planning)
    assert planning.stage_edits() == [], f"stage skew kept: {planning.stage_edits()}"
    kept = [edit for edit in planning.timers.kept if edit["reason"] == WHY]
    assert kept == [], f"stage skew edits left in the timers: {kept}"
    trials = planning.stage_trials()
    assert len(trials) == 1, f"stage skew trials: {trials}; all trials {planning.result.trials}"
    assert not trials[0]["kept"]
    assert trials[0]["reason"] == reason, f"stage skew refused as {trials[0]['reason']}: {trials[0]}"
    assert trials[0]["target"] == TARGET
    state = planning.timers.state
    assert state.net_of("rA/CLK") == "ck_leaf_a", "rA's clock pin left its leaf"
    assert state.net_of("rB/CLK") in ("ck_leaf_a", "ck_leaf_b"), "rB's clock pin left its leaf"
    assert planning.timers.setup_slack("rA/D")["func:slow"] < 0.0, "rA/D was fixed by another move"
    return trials[0]


# PREMISES

def test_premise_of_the_two_stage_case(kit, kit_libraries, tmp_path):
    timers = stage_timers(tmp_path, kit, kit_libraries)

    assert -0.045 < timers.setup_slack("rA/D")["func:slow"] < -0.035
    assert timers.setup_slack("rA/D")["func:fast"] > 0.3
    assert 0.0 < timers.setup_slack("rB/D")["func:slow"] < 0.05
    assert path_start(timers, "rB/D", "setup") == "rA/CLK"
    assert path_start(timers, "rB/D", "hold") == "rC/CLK"
    assert timers.hold_slack("rB/D")["func:fast"] == pytest.approx(-0.02, abs=0.002)
    assert timers.hold_slack("rB/D")["func:slow"] > 0.3
    assert timers.slacks(["n1/B"])[timers.scenarios[0]]["n1/B"][0] > 0.4
    for record in timers.summaries().values():
        assert record["slew_count"] == 0 and record["cap_count"] == 0

    # a cell on rA alone breaks rA's path to rB
    timers.try_edit(probe(timers, "ck_leaf_a", "rA/CLK", "probe_a"))
    assert timers.setup_slack("rA/D")["func:slow"] > 0.0
    assert timers.setup_slack("rB/D")["func:slow"] < -0.05

    # with rB delayed too, that path is back and rB loses hold from rC
    timers.try_edit(probe(timers, "ck_leaf_b", "rB/CLK", "probe_b"))
    assert timers.setup_slack("rB/D")["func:slow"] > SETUP_GUARD_NS
    assert -0.08 < timers.hold_slack("rB/D")["func:fast"] < -0.065
    assert timers.slacks(["n1/B"])[timers.scenarios[0]]["n1/B"][0] > 0.5


def test_premise_of_the_late_second_launcher(kit, kit_libraries, tmp_path):
    timers = stage_timers(tmp_path, kit, kit_libraries, late_ns=0.38)

    slow = timers.scenarios[0]
    assert 0.05 < timers.slacks(["n1/B"])[slow]["n1/B"][0] < 0.1
    assert timers.hold_slack("rB/D")["func:fast"] == pytest.approx(-0.02, abs=0.002)

    # Even with rB delayed, C's path has less room than a delay cell's slow delay, which
    # the kit puts above 220 ps at this load.
    timers.try_edit(probe(timers, "ck_leaf_a", "rA/CLK", "probe_a"))
    timers.try_edit(probe(timers, "ck_leaf_b", "rB/CLK", "probe_b"))
    assert 0.13 < timers.slacks(["n1/B"])[slow]["n1/B"][0] < 0.2
    assert timers.setup_slack("rB/D")["func:slow"] < 0.05


def test_premise_of_the_far_register(kit, kit_libraries, tmp_path):
    layout = stage_layout(read_case(), far=True)
    alone = slow_estimate(kit, kit_libraries, tmp_path, "sg13g2_buf_1", ["rA/CLK"], layout)
    both = slow_estimate(kit, kit_libraries, tmp_path, "sg13g2_buf_1", ["rA/CLK", "rB/CLK"], layout)
    assert alone < SKEW_LIMIT_NS < both, (alone, both)

    timers = stage_timers(tmp_path, kit, kit_libraries, far=True)
    assert -0.045 < timers.setup_slack("rA/D")["func:slow"] < -0.035
    assert 0.0 < timers.setup_slack("rB/D")["func:slow"] < 0.05
    timers.try_edit(probe(timers, "ck_leaf_a", "rA/CLK", "probe_a"))
    assert timers.setup_slack("rB/D")["func:slow"] < 0.0


def test_premise_of_the_sharp_leaf(kit, kit_libraries, tmp_path):
    timers = stage_timers(tmp_path, kit, kit_libraries, sharp=True)

    slow = timers.scenarios[0]
    pins = ["rS/CLK", "rA/CLK", "rB/CLK", "rC/CLK"]
    assert all(value < SHARP_LIMIT_NS for value in timers.slews(pins, [slow])[slow].values())
    assert -0.045 < timers.setup_slack("rA/D")["func:slow"] < -0.035
    assert 0.0 < timers.setup_slack("rB/D")["func:slow"] < 0.1
    assert timers.hold_slack("rB/D")["func:fast"] < 0.0
    timers.try_edit(probe(timers, "ck_leaf_a", "rA/CLK", "probe_a"))
    timers.try_edit(probe(timers, "ck_leaf_b", "rB/CLK", "probe_b"))
    after = timers.slews(pins, [slow])[slow]
    assert after["rA/CLK"] > 0.045 and after["rB/CLK"] > 0.045, after
    assert after["rS/CLK"] < SHARP_LIMIT_NS and after["rC/CLK"] < SHARP_LIMIT_NS, after


# KEPT WITH ITS CHAIN

def test_stage_candidate_is_kept_with_its_hold_chain(kit, kit_libraries, tmp_path):
    planning = Planning(tmp_path, kit, kit_libraries)

    assert_kept_edits_match(planning)
    skew = planning.skew_trials()
    assert skew and not skew[0]["kept"] and skew[0]["reason"] == "setup_trade", f"useful skew trials: {skew}"
    master = skew[0]["cells"][0]

    # one cell per leaf, of the refused cell's master, and the chain on C's path
    edits = planning.stage_edits()
    cells = [edit for edit in edits if edit["net"] in ("ck_leaf_a", "ck_leaf_b")]
    chain = [edit for edit in edits if edit not in cells]
    assert sorted((edit["net"], edit["loads"]) for edit in cells) == [
        ("ck_leaf_a", ["rA/CLK"]), ("ck_leaf_b", ["rB/CLK"])], f"skew cells: {cells}"
    assert all(edit["master"] == master for edit in cells), f"skew cells not of {master}: {cells}"
    layout = stage_layout(read_case())
    for edit in cells:
        delay = slow_estimate(kit, kit_libraries, tmp_path, edit["master"], edit["loads"], layout)
        assert delay <= SKEW_LIMIT_NS, f"{edit['master']} on {edit['loads']} adds {delay:.3f} ns"
    assert chain, f"no hold chain among the stage edits {edits}"
    assert all(edit["op"] == "insert_buffer" and edit["master"] in BUFFERS | DELAYS for edit in chain)
    assert chain[0]["net"] == "c0" and chain[-1]["loads"] == ["n1/B"], f"chain not on C's path: {chain}"
    assert all(edit["target"] == TARGET for edit in edits)

    # timed as one candidate
    trials = planning.stage_trials()
    assert len(trials) == 1 and trials[0]["kept"], f"stage skew trials: {trials}"
    assert trials[0]["cells"] == [edit["master"] for edit in edits]
    assert [edit for edit in planning.timers.kept if edit["reason"] == WHY] == edits

    # charged together
    assert planning.edits == edits, f"other edits kept: {planning.edits}"
    assert planning.budget.spent_um2 == pytest.approx(sum(planning.area(edit["master"]) for edit in edits))

    # setup closed, hold repaired
    assert slow_tns(planning.final) > slow_tns(planning.start) + 0.03
    for scenario, value in planning.timers.setup_slack("rA/D").items():
        assert value >= 0.0, f"setup at rA/D still fails at {scenario}: {value}"
    for scenario, value in planning.timers.setup_slack("rB/D").items():
        assert value >= SETUP_GUARD_NS, f"rA's path to rB lost its guard band at {scenario}: {value}"
    for scenario, value in planning.timers.hold_slack("rB/D").items():
        assert value >= 0.0, f"hold at rB/D fails at {scenario}: {value}"
    for scenario, before in planning.start.items():
        after = planning.final[scenario]
        assert after["hold_count"] <= before["hold_count"], f"hold count grew at {scenario.name}"
        assert after["hold_tns"] >= before["hold_tns"] - 1e-9, f"hold TNS worse at {scenario.name}"
        assert after["slew_count"] <= before["slew_count"] and after["cap_count"] <= before["cap_count"]
    assert planning.reasons("rA/D") == set()


# REFUSED

def test_stage_candidate_without_setup_room_for_the_chain_is_refused(kit, kit_libraries, tmp_path):
    planning = Planning(tmp_path, kit, kit_libraries, late_ns=0.38)

    assert_stage_refused(planning, "unfixable_hold")
    for edit in planning.edits:
        assert edit["net"] not in ("ck_leaf_a", "ck_leaf_b"), f"clock edit kept: {edit}"
    assert planning.timers.hold_slack("rB/D")["func:fast"] >= -0.02 - 1e-9
    assert planning.timers.setup_slack("rB/D")["func:slow"] > 0.0
    assert slow_tns(planning.final) >= slow_tns(planning.start) - 1e-9


def test_no_stage_candidate_outside_closure(kit, kit_libraries, tmp_path):
    planning = Planning(tmp_path, kit, kit_libraries, closure=False)

    assert_kept_edits_match(planning)
    skew = planning.skew_trials()
    assert skew and skew[0]["reason"] == "setup_trade", f"useful skew trials: {skew}"
    assert planning.stage_trials() == [], f"stage skew tried: {planning.stage_trials()}"
    assert planning.sent() == [] and planning.stage_edits() == []
    for edit in planning.edits:
        assert edit["net"] not in ("ck_leaf_a", "ck_leaf_b"), f"clock edit kept: {edit}"
    assert planning.timers.setup_slack("rA/D")["func:slow"] < 0.0
    assert planning.reasons("rA/D"), "the setup violation at rA/D is left without a reason"


def test_cells_and_chain_over_the_area_left_are_refused(kit, kit_libraries, tmp_path):
    # Setup may spend 40% of the 75% of the budget that a round other than the last may use:
    # 22.5 um2 here, enough for the two skew cells but not for them and the delay cell.
    budget = 75.0
    allowance = budget * 0.75 * 0.4
    planning = Planning(tmp_path, kit, kit_libraries, budget_um2=budget)

    trial = assert_stage_refused(planning, "area_budget")
    cells = trial["cells"]
    assert len(cells) >= 3, f"the refused candidate holds no chain: {trial}"
    assert sum(planning.area(master) for master in cells[:2]) < allowance
    assert sum(planning.area(master) for master in cells) > allowance
    assert planning.budget.spent_um2 == pytest.approx(sum(planning.area(edit["master"]) for edit in planning.edits))


def test_port_skew_rule_refuses_the_stage_candidate(kit, kit_libraries, tmp_path):
    # rB drives dout, so it is the only port register once din is left out. At 60 ps less the
    # 20 ps guard it may sit 40 ps from the mean, and its own skew cell takes it further.
    planning = Planning(tmp_path, kit, kit_libraries, port_skew_ns=0.06, port_skew_exclude=["din"])

    trial = assert_stage_refused(planning, "port_skew")
    assert "change" in trial, f"the refused candidate was not timed: {trial}"


def test_clock_slew_rule_refuses_the_stage_candidate(kit, kit_libraries, tmp_path):
    planning = Planning(tmp_path, kit, kit_libraries, sharp=True, clock_slew_ps=SHARP_LIMIT_NS * 1000)

    trial = assert_stage_refused(planning, "clock_slew")
    assert trial["clock_slew"]["pin"] in ("rA/CLK", "rB/CLK"), f"worst pin: {trial['clock_slew']}"
    assert trial["clock_slew"]["slew_ns"] > SHARP_LIMIT_NS


def test_skew_cell_over_350_ps_is_not_tried(kit, kit_libraries, tmp_path):
    planning = Planning(tmp_path, kit, kit_libraries, far=True)

    trial = assert_stage_refused(planning, "no_candidate")
    assert trial.get("net") == "ck_leaf_a", f"refusal names no clock leaf: {trial}"
    assert planning.sent() == [], f"stage skew edits timed: {planning.sent()}"
    assert planning.timers.state.net_of("rB/CLK") == "ck_leaf_a"
