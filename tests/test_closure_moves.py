import json
import time
from contextlib import contextmanager
from types import SimpleNamespace

import pytest

from conftest import CASES, THREADS, Case, run_openroad, write_config
from layouts import DBU, ROW_HEIGHT, SITE_WIDTH, Layout
from sambalpuri_eco.changes import failing_edits
from sambalpuri_eco.config import load_config
from sambalpuri_eco.design import Design
from sambalpuri_eco.dump import dump_design
from sambalpuri_eco.extract import extract, net_capacitances
from sambalpuri_eco.library import Library
from sambalpuri_eco.plan import AreaBudget, plan_round, protected_objects
from sambalpuri_eco.plan.closure import closure_order, plan_closure
from sambalpuri_eco.plan.context import RoundContext
from sambalpuri_eco.sites import SiteMap
from sambalpuri_eco.timer import TimerPool, wire_units
from test_clock_repair import DRIVE, PIN_PF, ClockTimers
from test_planner import planner_config
from timing import FakeTimers, ModeTiming

CLOSURE_MOVES = ("move", "path_sizing", "driver_clone", "repeater")
FLOP = "sg13g2_dfrbpq_1"
INV = "sg13g2_inv_1"


@pytest.fixture(scope="module")
def library(kit):
    return Library.from_liberty(kit.corner_liberty("slow"))


def plan(layout, config, library, modes, timers_class=FakeTimers, closure=True):
    design = Design.from_dump(layout.dump(), library)
    timers = timers_class(layout, config, modes)
    start = timers.summaries()
    result = plan_round(design, library, timers, config, SiteMap(design, config), AreaBudget(1000.0), 1,
                        protected_objects(config), time_budget_s=120.0, closure=closure)
    return SimpleNamespace(design=design, timers=timers, start=start, result=result, edits=list(result.edits))


def trials_of(planning, why, target=None):
    return [entry for entry in planning.result.trials
            if entry["why"] == why and (target is None or entry["target"] == target)]


def closure_trials(planning):
    return [entry for entry in planning.result.trials if entry["why"] in CLOSURE_MOVES]


def slow_slack(timers, pin):
    return timers.setup_slack(pin)["func:slow"]


def sent(timers, op, instance=None):
    return [edit for edit in timers.tried
            if edit["op"] == op and (instance is None or edit.get("instance") == instance)]


def place(layout, row, cells, first_site=2):
    """Cells along a row, each (name, master, sites of room after it)."""
    site = first_site
    for name, master, room in cells:
        layout.add(name, master, row, site)
        site += layout.masters[master]["width"] // SITE_WIDTH + room


def centre(layout, name):
    x0, y0, x1, y1 = layout.instances[name]["bbox"]
    return (x0 + x1) / 2, (y0 + y1) / 2


# MOVE ON OPENROAD TIMERS
# The far_capture case: src launches through drv over 112 um of wire into cap, whose clock
# comes from ckbuf beside it. Moving cap towards drv shortens the data net d and stretches
# the clock leaf ck_leaf. The what-if sites lie on cap's own row, right of drv.

FAR_TOP = "far_capture"
START_SITE = [129600, 3780, "R0"]
WHAT_IF_X = (40320, 80160, 110400)
MOVED_NETS = ("d", "ck_leaf", "rst_n")
CLAMP = (0.5, 2.0)


@pytest.fixture(scope="module")
def far_case(kit, tmp_path_factory):
    directory = tmp_path_factory.mktemp("far-capture")
    odb = directory / f"{FAR_TOP}.odb"
    run_openroad(CASES / "build.tcl", directory, {
        "CASE_LEFS": " ".join(str(path) for path in kit.lefs),
        "CASE_VERILOG": str(CASES / f"{FAR_TOP}.v"),
        "CASE_TOP": FAR_TOP,
        "CASE_DEF": str(CASES / f"{FAR_TOP}.def"),
        "CASE_ROUTE": "1",
        "CASE_FILL": "1",
        "CASE_ODB": str(odb),
        "CASE_THREADS": str(THREADS),
    }, log_name="build.log")
    violations = (directory / f"{FAR_TOP}.odb.drc").read_text().count("violation type")
    assert violations == 0, f"{FAR_TOP} has {violations} routing violations at the start"
    return Case(FAR_TOP, FAR_TOP, directory, odb, CASES / f"{FAR_TOP}.v", CASES)


def far_config(case, kit, directory, **limits):
    sections = {"limits": limits} if limits else None
    return load_config(write_config(directory / "eco.toml", case, kit, directory / "out", sections=sections))


@pytest.fixture(scope="module")
def far_setting(far_case, kit, tmp_path_factory):
    directory = tmp_path_factory.mktemp("far-setting")
    config = far_config(far_case, kit, directory)
    spefs = extract(config, far_case.odb, directory / "spef")
    run_openroad(CASES / "pin_centres.tcl", directory, {
        "CASE_ODB": str(far_case.odb), "CASE_OUT": str(directory / "pins.txt"), "CASE_NETS": " ".join(MOVED_NETS),
    }, log_name="pins.log")
    centres = {}
    for line in (directory / "pins.txt").read_text().splitlines():
        net, pin, x, y = line.split()
        centres.setdefault(net, {})[pin] = (int(x), int(y))
    assert set(centres) == set(MOVED_NETS)
    dump_design(config, far_case.odb, directory / "design.json")
    return SimpleNamespace(config=config, spefs=spefs, centres=centres, directory=directory,
                           dump=json.loads((directory / "design.json").read_text()),
                           wire_ff={corner: net_capacitances(path) for corner, path in spefs.items()},
                           libraries={corner.name: Library.from_liberty(corner.liberty)
                                      for corner in config.corners})


@pytest.fixture(scope="module")
def far_timers(far_case, far_setting):
    pool = TimerPool(far_setting.config, far_case.odb, far_setting.spefs, far_setting.directory / "work")
    yield pool
    pool.close()


def span_um(setting, net, shift=0):
    """Half-perimeter of the net's pin centres with cap moved right by shift (dbu)."""
    points = [(x + (shift if pin.startswith("cap/") else 0), y) for pin, (x, y) in setting.centres[net].items()]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / DBU


def calibration(setting, scenario, net):
    """Ratio of the extracted wire to the estimate at the extracted pins, and the per-um
    capacitance and resistance of the estimate after it is held between 0.5 and 2."""
    corner = setting.config.corner(scenario.corner)
    cap_pf, resistance = wire_units(setting.config)
    cap_pf *= setting.config.cap_scale[corner.rc]
    ratio = setting.wire_ff[corner.name][net] / 1000.0 / (cap_pf * span_um(setting, net))
    scale = min(max(ratio, CLAMP[0]), CLAMP[1])
    return ratio, scale * cap_pf, scale * resistance


def liberty_pin_pf(setting, scenario, net):
    design = setting.dump["instances"]
    library = setting.libraries[scenario.corner]
    total = 0.0
    for pin in setting.centres[net]:
        if "/" in pin:
            owner, name = pin.split("/")
            total += library.cells[design[owner]["master"]].pins[name].capacitance or 0.0
    return total


def move_to(x):
    return {"op": "move", "instance": "cap", "site": [x, START_SITE[1], START_SITE[2]]}


@contextmanager
def moved(timers, x, summarize=True):
    timers.try_edit(move_to(x), summarize=summarize)
    try:
        yield
    finally:
        timers.undo(summarize=summarize)


def figures(timers):
    return {
        "summaries": timers.summaries(),
        "loads": {(scenario, net): timers.net(scenario, net) for scenario in timers.scenarios for net in MOVED_NETS},
        "paths": {scenario: timers.path(scenario, "cap/D", "setup") for scenario in timers.scenarios},
        "slews": timers.slews(["cap/CLK", "src/CLK"]),
        "endpoints": timers.endpoints("setup", 10.0),
    }


def arrival(points, pin):
    return next(point["arrival"] for point in points if point["pin"] == pin)


@pytest.mark.openroad
def test_far_capture_premise(far_timers, far_setting):
    # cap/D alone fails, at the slow corner
    failing = {scenario.corner: [pin for pin, slack in found]
               for scenario, found in far_timers.endpoints("setup", 0.0).items()}
    assert failing == {"slow": ["cap/D"], "fast": []}
    # the clock leaf's wire is mostly pin access, so its calibration is held at 0.5
    for scenario in far_timers.scenarios:
        assert calibration(far_setting, scenario, "ck_leaf")[0] < CLAMP[0]
        assert CLAMP[0] < calibration(far_setting, scenario, "d")[0] < CLAMP[1]
        assert CLAMP[0] < calibration(far_setting, scenario, "rst_n")[0] < CLAMP[1]


@pytest.mark.openroad
def test_moved_cell_nets_take_the_calibrated_wire_of_their_new_pins(far_timers, far_setting):
    loads = {}
    for x in WHAT_IF_X:
        with moved(far_timers, x):
            for scenario in far_timers.scenarios:
                for net in MOVED_NETS:
                    loads[(x, scenario, net)] = far_timers.net(scenario, net)["load_pf"]

    first, middle, last = WHAT_IF_X
    for scenario in far_timers.scenarios:
        for net in MOVED_NETS:
            spans = {x: span_um(far_setting, net, x - START_SITE[0]) for x in WHAT_IF_X}
            _, cap_pf, _ = calibration(far_setting, scenario, net)
            label = f"{net} at {scenario.name}"
            slope = (loads[(last, scenario, net)] - loads[(first, scenario, net)]) / (spans[last] - spans[first])
            assert slope == pytest.approx(cap_pf, rel=1e-4), label
            pins_pf = loads[(first, scenario, net)] - cap_pf * spans[first]
            assert loads[(middle, scenario, net)] == pytest.approx(pins_pf + cap_pf * spans[middle], abs=1e-7), label
            # The timer's pin capacitance is the largest of Liberty's ranges, above the nominal value.
            nominal = liberty_pin_pf(far_setting, scenario, net)
            assert nominal <= pins_pf <= 1.5 * nominal, label

    # the data net's load falls with the distance to drv
    for scenario in far_timers.scenarios:
        extracted = far_timers.net(scenario, "d")["load_pf"]
        assert loads[(first, scenario, "d")] < loads[(middle, scenario, "d")] < loads[(last, scenario, "d")] < extracted


@pytest.mark.openroad
def test_moved_register_path_delay_falls_with_its_new_wire(far_timers, far_setting):
    start = {scenario: far_timers.path(scenario, "cap/D", "setup") for scenario in far_timers.scenarios}
    paths = {}
    for x in WHAT_IF_X:
        with moved(far_timers, x):
            for scenario in far_timers.scenarios:
                paths[(x, scenario)] = far_timers.path(scenario, "cap/D", "setup")

    for scenario in far_timers.scenarios:
        arrivals = [arrival(paths[(x, scenario)], "cap/D") for x in WHAT_IF_X] + [arrival(start[scenario], "cap/D")]
        assert arrivals == sorted(arrivals) and len(set(arrivals)) == len(arrivals), arrivals
        cells = [arrival(paths[(x, scenario)], "drv/X") - arrival(paths[(x, scenario)], "drv/A") for x in WHAT_IF_X]
        assert cells == sorted(cells) and len(set(cells)) == len(cells), cells

        # a straight wire's Elmore delay at the calibrated scale
        _, cap_pf, resistance = calibration(far_setting, scenario, "d")
        for x in WHAT_IF_X:
            length = span_um(far_setting, "d", x - START_SITE[0])
            elmore_ns = resistance * length * cap_pf * length / 2 * 1e-3
            wire_ns = arrival(paths[(x, scenario)], "cap/D") - arrival(paths[(x, scenario)], "drv/X")
            assert wire_ns == pytest.approx(elmore_ns, rel=0.01, abs=2e-6), (scenario.name, x)


@pytest.mark.openroad
def test_undone_move_gives_back_the_extracted_figures(far_timers):
    before = figures(far_timers)

    for x in WHAT_IF_X:
        moved_summaries = far_timers.try_edit(move_to(x))
        undone = far_timers.undo()
        assert moved_summaries != before["summaries"]
        assert undone == before["summaries"]
        assert figures(far_timers) == before

    far_timers.try_edit(move_to(WHAT_IF_X[0]), summarize=False)
    far_timers.try_edit(move_to(WHAT_IF_X[1]), summarize=False)
    far_timers.undo(summarize=False)
    far_timers.undo(summarize=False)
    assert figures(far_timers) == before


@pytest.mark.openroad
def test_net_that_gives_up_a_load_is_estimated_from_its_pins(far_timers, far_setting):
    # a repeater in front of cap/D: d now ends at the buffer's input, on cap's row
    before = figures(far_timers)
    loads = {}
    for index, x in enumerate(WHAT_IF_X[:2]):
        name = f"eco_probe_{index}"
        far_timers.try_edit({"op": "insert_buffer", "net": "d", "loads": ["cap/D"], "master": "sg13g2_buf_1",
                             "instance": name, "new_net": f"{name}_net", "site": [x, START_SITE[1], START_SITE[2]],
                             "estimate": "pins"})
        try:
            for scenario in far_timers.scenarios:
                loads[(x, scenario)] = far_timers.net(scenario, "d")["load_pf"]
        finally:
            far_timers.undo()

    first, second = WHAT_IF_X[:2]
    for scenario in far_timers.scenarios:
        _, cap_pf, _ = calibration(far_setting, scenario, "d")
        slope = (loads[(second, scenario)] - loads[(first, scenario)]) / ((second - first) / DBU)
        assert slope == pytest.approx(cap_pf, rel=1e-4), scenario.name
    assert figures(far_timers) == before


def plan_far_closure(case, setting, kit, directory, **limits):
    config = far_config(case, kit, directory, **limits)
    library = setting.libraries["slow"]
    design = Design.from_dump(setting.dump, library)
    timers = TimerPool(config, case.odb, setting.spefs, directory / "work")
    try:
        context = RoundContext(design, library, timers, config, SiteMap(design, config), AreaBudget(1000.0), 1,
                               protected_objects(config), time.monotonic() + 600.0, closure=True)
        start = SimpleNamespace(summaries=context.state, slews=timers.slews(["cap/CLK"]),
                                loads={scenario: timers.net(scenario, "d")["load_pf"] for scenario in timers.scenarios})
        reasons = {}
        plan_closure(context, time.monotonic() + 300.0, {"left": 100.0}, reasons)
    except BaseException:
        timers.close()
        raise
    return SimpleNamespace(context=context, timers=timers, start=start, reasons=reasons, design=design,
                           library=library)


@pytest.mark.openroad
def test_closure_moves_the_far_capture_register_towards_its_driver(far_case, far_setting, kit, tmp_path):
    planning = plan_far_closure(far_case, far_setting, kit, tmp_path)
    try:
        context, timers = planning.context, planning.timers
        moves = [edit for edit in context.edits if edit["op"] == "move"]
        assert len(moves) == 1, context.edits
        move = moves[0]
        assert move["instance"] == "cap" and move["reason"] == "move"
        assert move["pre"] == {"site": START_SITE}
        assert context.edits == moves

        # at least 5 um nearer drv
        drv = far_setting.dump["instances"]["drv"]["bbox"]
        target = ((drv[0] + drv[2]) / 2, (drv[1] + drv[3]) / 2)
        width = far_setting.dump["masters"][FLOP]["width"]
        height = far_setting.dump["site"]["height"]
        before = (START_SITE[0] + width / 2, START_SITE[1] + height / 2)
        after = (move["site"][0] + width / 2, move["site"][1] + height / 2)
        nearer = (abs(before[0] - target[0]) + abs(before[1] - target[1])
                  - abs(after[0] - target[0]) - abs(after[1] - target[1])) / DBU
        assert nearer >= 5.0

        # the predicted gain is the new wire's
        slow = [scenario for scenario in timers.scenarios if scenario.corner == "slow"]
        gain_ps = sum(context.state[scenario]["tns"] - planning.start.summaries[scenario]["tns"]
                      for scenario in slow) * 1000
        assert move["gain_ps"] == pytest.approx(gain_ps, abs=0.1)
        assert move["gain_ps"] > 10.0
        for scenario in timers.scenarios:
            assert timers.net(scenario, "d")["load_pf"] < planning.start.loads[scenario] / 2
        assert timers.endpoints("setup", 0.0) == {scenario: [] for scenario in timers.scenarios}

        kept = [entry for entry in context.trials if entry["why"] == "move" and entry["kept"]]
        assert len(kept) == 1 and kept[0]["target"] == "setup:func:slow:cap/D"
        # the clock leaf is longer, within the limit
        for scenario, slews in timers.slews(["cap/CLK"]).items():
            assert planning.start.slews[scenario]["cap/CLK"] < slews["cap/CLK"] <= 0.150
        assert failing_edits(planning.design, context.edits, library=planning.library) == []
    finally:
        planning.timers.close()


@pytest.mark.openroad
def test_move_that_takes_the_clock_leaf_over_the_slew_limit_is_refused(far_case, far_setting, far_timers, kit,
                                                                        tmp_path):
    start_ps = far_timers.slews(["cap/CLK"])
    slow = next(scenario for scenario in far_timers.scenarios if scenario.corner == "slow")
    limit_ps = round(start_ps[slow]["cap/CLK"] * 1000 + 5.0, 1)
    planning = plan_far_closure(far_case, far_setting, kit, tmp_path, clock_slew_ps=limit_ps)
    try:
        context, timers = planning.context, planning.timers
        assert [edit for edit in context.edits if edit["op"] == "move"] == []
        moves = [entry for entry in context.trials if entry["why"] == "move" and entry.get("cells") == ["move"]]
        assert len(moves) == 1, context.trials
        refusal = moves[0]
        assert refusal["reason"] == "clock_slew" and not refusal["kept"]
        assert refusal["clock_slew"]["pin"] == "cap/CLK"
        assert refusal["clock_slew"]["scenario"] == slow.name
        assert refusal["clock_slew"]["limit_ns"] == pytest.approx(limit_ps / 1000)
        assert refusal["clock_slew"]["slew_ns"] > limit_ps / 1000
        assert refusal["clock_slew"]["before_ns"] == pytest.approx(start_ps[slow]["cap/CLK"], abs=1e-4)
        # the move would have gained, so only the rule refused it
        assert refusal["change"]["func:slow"]["tns"] > 0
        assert "clock_slew" in planning.reasons["cap/D"]
        assert context.netlist.moved == {}
        for scenario, slews in timers.slews(["cap/CLK"]).items():
            assert slews["cap/CLK"] == pytest.approx(planning.start.slews[scenario]["cap/CLK"], abs=5e-4)
    finally:
        planning.timers.close()


# PATH SIZING
# rA launches through i0, i1 and i2 into rC, which fails by 5 ps at the slow corner. One
# step up doubles an inverter's drive and its input load alike, so an upsized inverter slows
# its driver about as much as it gains: one step up of i0 alone gains nothing, of i1 loses
# 15 ps and of i2, which drives the heavier rC/D, loses 6 ps. With all three one step up
# the cost falls on rA, which has twice an inverter's drive, and the path gains 9 ps.

SIZING_DONT_USE = ["sg13g2_dfrbpq_2", "sg13g2_inv_8", "sg13g2_inv_16"]
SIZING_PERIOD_NS = 0.578
# (intrinsic ns, ns per unit of input load) at the slow corner
SIZING_DRIVE = {
    "sg13g2_inv_1": (0.020, 0.030), "sg13g2_inv_2": (0.020, 0.015), "sg13g2_inv_4": (0.020, 0.0075),
    FLOP: (0.300, 0.015),
}
SIZING_LOAD = {"sg13g2_inv_1": 1.0, "sg13g2_inv_2": 2.0, "sg13g2_inv_4": 4.0}
CAPTURE_LOAD = 1.6
FAST_SHARE = 0.45


class SizedTimers(FakeTimers):
    """Fake timers whose inverters and registers are as slow as the input load they drive.
    Other cells, such as a hold buffer, keep the fake delays."""

    def graph(self, scenario):
        edges, sources, endpoints, nets, drivers = super().graph(scenario)
        share = FAST_SHARE if self.roles[scenario.corner] == "fast" else 1.0
        for start, ends in edges.items():
            owner = start.split("/")[0] if "/" in start else None
            if owner is None or self.state.masters[owner] not in SIZING_DRIVE:
                continue
            for position, (end, _) in enumerate(ends):
                if end.split("/")[0] == owner:
                    ends[position] = (end, share * self.stage_delay(owner, self.state.net_of(end)))
        return edges, sources, endpoints, nets, drivers

    def stage_delay(self, owner, net):
        intrinsic, drive = SIZING_DRIVE[self.state.masters[owner]]
        load = 0.0
        for pin in self.state.pins_on(net) if net else []:
            if "/" in pin and not self.is_driver(pin):
                load += CAPTURE_LOAD if pin == "rC/D" else SIZING_LOAD.get(self.state.masters[pin.split("/")[0]], 1.0)
        return intrinsic + drive * load


def sizing_layout(rooms=(3, 3), capture="above", dont_touch=()):
    """rooms: free sites right of i0 and i1; rC sits right above i2, or 40 sites right of it."""
    layout = Layout(sites=160, rows=8)
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")
    layout.add("rA", FLOP, 3, 2)
    site = 32
    for index, room in enumerate(rooms + (40,)):
        layout.add(f"i{index}", INV, 3, site)
        site += 3 + room
    if capture == "above":
        layout.add("rC", FLOP, 4, site - 40 - 3 - 12)
    else:
        layout.add("rC", FLOP, 3, site)
    for name in dont_touch:
        layout.instances[name]["dont_touch"] = True
    layout.net("clk", "clk", "rA/CLK", "rC/CLK", type="CLOCK")
    layout.net("rst_n", "rst_n", "rA/RESET_B", "rC/RESET_B")
    layout.net("din", "din", "rA/D")
    layout.net("qa", "rA/Q", "i0/A")
    layout.net("n0", "i0/Y", "i1/A")
    layout.net("n1", "i1/Y", "i2/A")
    layout.net("n2", "i2/Y", "rC/D")
    return layout


def sizing_modes():
    return {"func": ModeTiming(period=SIZING_PERIOD_NS)}


def plan_sizing(kit, library, tmp_path, closure=True, **layout_options):
    config = planner_config(tmp_path, kit, dont_use=list(SIZING_DONT_USE), area_growth_pct=200.0)
    return plan(sizing_layout(**layout_options), config, library, sizing_modes(), SizedTimers, closure)


def test_premise_no_single_upsize_gains(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, dont_use=list(SIZING_DONT_USE))
    timers = SizedTimers(sizing_layout(), config, sizing_modes())
    start = slow_slack(timers, "rC/D")
    assert start == pytest.approx(-0.005)

    gains = {}
    for name in ("i0", "i1", "i2"):
        for master in ("sg13g2_inv_2", "sg13g2_inv_4"):
            timers.try_edit({"op": "resize", "instance": name, "master": master})
            gains[(name, master)] = slow_slack(timers, "rC/D") - start
            timers.undo()
    assert max(gains.values()) == pytest.approx(0.0, abs=1e-9), gains

    for name in ("i0", "i1", "i2"):
        timers.try_edit({"op": "resize", "instance": name, "master": "sg13g2_inv_2"})
    assert slow_slack(timers, "rC/D") - start == pytest.approx(0.009)


def test_path_sizing_keeps_one_candidate_of_several_resizes(kit, library, tmp_path):
    planning = plan_sizing(kit, library, tmp_path)

    sized = [edit for edit in planning.edits if edit["reason"] == "path_sizing"]
    assert sorted((edit["op"], edit["instance"], edit["master"]) for edit in sized) == [
        ("resize", name, "sg13g2_inv_2") for name in ("i0", "i1", "i2")]
    assert all(edit["pre"]["master"] == INV for edit in sized)
    # the edits share the candidate's gain in slow TNS, all of rC's 5 ps
    assert sum(edit["gain_ps"] for edit in sized) == pytest.approx(5.0, abs=0.2)

    trials = trials_of(planning, "path_sizing")
    assert len(trials) == 1 and trials[0]["kept"], trials
    assert trials[0]["target"] == "setup:func:slow:rC/D"

    # every single upsize of one and two steps was tried first and refused
    upsizes = {(edit["instance"], edit["master"]) for edit in sent(planning.timers, "resize")
               if edit["reason"] == "upsize"}
    assert upsizes == {(name, master) for name in ("i0", "i1", "i2") for master in ("sg13g2_inv_2", "sg13g2_inv_4")}
    assert not any(entry["kept"] for entry in trials_of(planning, "upsize"))
    assert [edit for edit in planning.edits if edit["reason"] != "path_sizing"] == []
    assert slow_slack(planning.timers, "rC/D") == pytest.approx(0.004)
    assert failing_edits(planning.design, planning.edits, library=library) == []


def test_path_sizing_needs_two_resizable_cells(kit, library, tmp_path):
    planning = plan_sizing(kit, library, tmp_path, dont_touch=("i0", "i1"))

    assert trials_of(planning, "path_sizing") == []
    assert planning.edits == []
    assert slow_slack(planning.timers, "rC/D") == pytest.approx(-0.005)


def test_path_sizing_without_room_for_two_cells_is_refused(kit, library, tmp_path):
    planning = plan_sizing(kit, library, tmp_path, rooms=(0, 0))

    trials = trials_of(planning, "path_sizing")
    assert trials and all(entry["reason"] == "no_room" and not entry["kept"] for entry in trials), trials
    assert not [edit for edit in planning.timers.tried if edit["reason"] == "path_sizing"]
    assert planning.edits == []


def test_no_path_sizing_without_closure(kit, library, tmp_path):
    planning = plan_sizing(kit, library, tmp_path, closure=False)

    assert closure_trials(planning) == []
    assert planning.edits == []
    assert slow_slack(planning.timers, "rC/D") == pytest.approx(-0.005)
    assert any(entry["pin"] == "rC/D" for entry in planning.result.unresolved)


# MOVE SITE RULE
# The capture register's target is its data driver i2. With rC right above i2, the nearest
# open site (a row below) is no nearer; with rC 40 sites right of i2 it is 22 um nearer. The
# fake timers do not time a move, so a move that is tried gains nothing.

def test_move_less_than_5_um_nearer_is_refused_before_a_trial(kit, library, tmp_path):
    planning = plan_sizing(kit, library, tmp_path, capture="above")

    assert sent(planning.timers, "move", "rC") == []
    refused = [entry for entry in trials_of(planning, "move") if "change" not in entry]
    assert refused and all(entry["reason"] == "no_candidate" for entry in refused), refused


def test_move_5_um_nearer_or_more_is_tried(kit, library, tmp_path):
    planning = plan_sizing(kit, library, tmp_path, capture="far")

    moves = sent(planning.timers, "move", "rC")
    assert len(moves) == 1
    layout = sizing_layout(capture="far")
    target, now = centre(layout, "i2"), centre(layout, "rC")
    x, y, _ = moves[0]["site"]
    after = (x + layout.masters[FLOP]["width"] / 2, y + ROW_HEIGHT / 2)
    assert (abs(now[0] - target[0]) + abs(now[1] - target[1])
            - abs(after[0] - target[0]) - abs(after[1] - target[1])) / DBU >= 5.0
    assert moves[0]["pre"] == {"site": [*layout.instances["rC"]["origin"], layout.instances["rC"]["orient"]]}

    tried = [entry for entry in trials_of(planning, "move") if entry.get("cells") == ["move"]]
    assert len(tried) == 1 and tried[0]["reason"] == "no_candidate" and "change" in tried[0]
    # the sizing after it is still kept
    assert [entry["kept"] for entry in trials_of(planning, "path_sizing")] == [True]


# DRIVER CLONE
# The net fan of rC's path drives i0 on the path, six registers s0..s5 and the output port o.
# The side registers are 145 ps from failing, too little for an isolation buffer, so only a
# copy of fan's driver takes them off the path. The fake timers count a cell's delay by its
# loads.

CLONE_DONT_USE = ["sg13g2_dfrbpq_2", "sg13g2_nand2_2", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8",
                  "sg13g2_inv_16"]
SIDE = [f"s{index}" for index in range(6)]
# rC fails by 35 ps with each driver
CLONE_PERIOD_NS = {"gate": 0.76, "dont_touch": 0.76, "register": 0.665, "macro": 1.205}


def clone_layout(driver):
    layout = Layout(sites=200, rows=10)
    for port in ("clk", "rst_n", "din", "en"):
        layout.port(port, "INPUT")
    layout.port("o", "OUTPUT")
    place(layout, 2, [("rA", FLOP, 3), ("g", "sg13g2_nand2_1", 3), ("i0", INV, 3), ("i1", INV, 3), ("i2", INV, 3),
                      ("rC", FLOP, 3)])
    if driver in ("register", "macro"):
        del layout.instances["g"]
    if driver == "dont_touch":
        layout.instances["g"]["dont_touch"] = True
    place(layout, 5, [(name, FLOP, 4) for name in SIDE[:3]], first_site=20)
    place(layout, 6, [(name, FLOP, 4) for name in SIDE[3:]], first_site=20)
    flops = ["rA", "rC"] + SIDE
    clocked = [f"{name}/CLK" for name in flops]
    source = "g/Y"
    if driver == "register":
        source = "rA/Q"
    elif driver == "macro":
        # M's inputs are left open, so that no net rule can refuse its copy.
        layout.macro("M", "eco_ram", 70000, 22680, (0, 0, 0, 0))
        layout.cut_rows(layout.instances["M"]["bbox"])
        source = "M/Q"
    layout.net("clk", "clk", *clocked, type="CLOCK")
    layout.net("rst_n", "rst_n", *(f"{name}/RESET_B" for name in flops))
    layout.net("din", "din", "rA/D")
    if source == "g/Y":
        layout.net("qa", "rA/Q", "g/A")
        layout.net("en", "en", "g/B")
    layout.net("fan", source, "i0/A", *(f"{name}/D" for name in SIDE), "o")
    layout.net("n0", "i0/Y", "i1/A")
    layout.net("n1", "i1/Y", "i2/A")
    layout.net("n2", "i2/Y", "rC/D")
    return layout


def plan_clone(kit, library, tmp_path, driver):
    config = planner_config(tmp_path, kit, dont_use=list(CLONE_DONT_USE), area_growth_pct=200.0)
    modes = {"func": ModeTiming(period=CLONE_PERIOD_NS[driver], input_delay=0.3)}
    return plan(clone_layout(driver), config, library, modes)


def test_clone_premise_rc_fails_and_the_side_registers_have_little_room(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, dont_use=list(CLONE_DONT_USE))
    for driver, period in CLONE_PERIOD_NS.items():
        timers = FakeTimers(clone_layout(driver), config, {"func": ModeTiming(period=period, input_delay=0.3)})
        assert slow_slack(timers, "rC/D") == pytest.approx(-0.035), driver
        for name in SIDE:
            assert slow_slack(timers, f"{name}/D") == pytest.approx(0.145), driver
        assert slow_slack(timers, "o") > 0


def test_driver_clone_takes_every_load_but_the_path_and_the_port(kit, library, tmp_path):
    planning = plan_clone(kit, library, tmp_path, "gate")

    clones = [edit for edit in planning.edits if edit["op"] == "clone"]
    assert len(clones) == 1, planning.edits
    clone = clones[0]
    assert clone["reason"] == "driver_clone"
    assert clone["instance"] == "g"
    assert clone["pre"]["master"] == "sg13g2_nand2_1"
    assert sorted(clone["loads"]) == [f"{name}/D" for name in SIDE]
    # the timers estimate the nets again from their pins; the change list holds no such field
    assert "estimate" not in clone
    assert [edit.get("estimate") for edit in sent(planning.timers, "clone")] == ["pins"]
    assert [entry["kept"] for entry in trials_of(planning, "driver_clone")] == [True]

    state = planning.timers.state
    copy, new_net = clone["new_instance"], clone["new_net"]
    assert state.masters[copy] == "sg13g2_nand2_1"
    assert sorted(state.pins_on("fan")) == ["g/Y", "i0/A", "o"]
    assert sorted(state.pins_on(new_net)) == sorted([f"{copy}/Y"] + clone["loads"])
    assert state.net_of(f"{copy}/A") == "qa" and state.net_of(f"{copy}/B") == "en"

    # placed near the side registers' centroid
    layout = clone_layout("gate")
    points = [centre(layout, name) for name in SIDE]
    middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    x, y, _ = clone["site"]
    assert abs(x - middle[0]) < 10 * SITE_WIDTH and abs(y + ROW_HEIGHT / 2 - middle[1]) <= 2 * ROW_HEIGHT

    assert slow_slack(planning.timers, "rC/D") >= 0
    assert failing_edits(planning.design, planning.edits, library=library) == []


@pytest.mark.parametrize("driver, reason", [("register", "no_candidate"), ("macro", "dont_touch"),
                                            ("dont_touch", "dont_touch")])
def test_driver_that_may_not_be_cloned(kit, library, tmp_path, driver, reason):
    planning = plan_clone(kit, library, tmp_path, driver)

    assert sent(planning.timers, "clone") == []
    assert [edit for edit in planning.edits if edit["op"] == "clone"] == []
    trials = trials_of(planning, "driver_clone", "setup:func:slow:rC/D")
    assert [(entry["reason"], entry["kept"]) for entry in trials] == [(reason, False)]
    assert "change" not in trials[0]
    assert slow_slack(planning.timers, "rC/D") < 0


# REPEATER
# i0 drives rC/D 2396 um away along a row, and a side register s0 beside it. The timers
# put a net's wire at 0.2 fF and 2 ohm per um of half-perimeter with an Elmore delay to each
# load, so a buffer halfway cuts rC's path by about 0.9 ns. rC and i0 are fixed in place,
# which leaves no move.

REPEATER_DONT_USE = ["sg13g2_dfrbpq_2", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"]
WIRE_PF_PER_UM = {"slow": 0.0002, "fast": 0.00017}
WIRE_OHM_PER_UM = 2.0
REPEATER_PERIOD_NS = 3.5
# the planner's wire estimate and the buffer's headroom
PLANNER_PF_PER_UM = 0.0002
HEADROOM = 1.3


class WireTimers(ClockTimers):
    def graph(self, scenario):
        edges, sources, endpoints, nets, drivers = super().graph(scenario)
        role = self.roles[scenario.corner]
        for start, ends in edges.items():
            owner = start.split("/")[0] if "/" in start else None
            for position, (end, _) in enumerate(ends):
                if owner is None:
                    continue
                if end.split("/")[0] == owner:
                    intrinsic, slope = DRIVE[self.state.masters[owner]][role]
                    delay = intrinsic + slope * self.load_pf(self.state.net_of(end), role)
                else:
                    delay = self.elmore(start, end, role)
                ends[position] = (end, delay)
        return edges, sources, endpoints, nets, drivers

    def elmore(self, driver, load, role):
        (x0, y0), (x1, y1) = self.state.places[driver.split("/")[0]], self.state.places[load.split("/")[0]]
        length = (abs(x1 - x0) + abs(y1 - y0)) / DBU
        owner, pin = load.split("/")
        pin_pf = PIN_PF[role][(self.state.masters[owner], pin)]
        return WIRE_OHM_PER_UM * length * (WIRE_PF_PER_UM[role] * length / 2 + pin_pf) * 1e-3

    def wire_pf(self, net, role):
        points = [self.state.places[pin.split("/")[0]] for pin in self.state.pins_on(net) if "/" in pin]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return WIRE_PF_PER_UM[role] * (max(xs) - min(xs) + max(ys) - min(ys)) / DBU

    # Over-long nets are left to the setup moves here.
    def cap_violations(self, scenario):
        return []


def repeater_layout():
    layout = Layout(sites=5100, rows=4)
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")
    layout.add("rA", FLOP, 1, 2)
    layout.add("i0", INV, 1, 32, status="FIXED")
    layout.add("s0", FLOP, 2, 32)
    layout.add("rC", FLOP, 1, 5010, status="FIXED")
    flops = ("rA", "s0", "rC")
    layout.net("clk", "clk", *(f"{name}/CLK" for name in flops), type="CLOCK")
    layout.net("rst_n", "rst_n", *(f"{name}/RESET_B" for name in flops))
    layout.net("din", "din", "rA/D")
    layout.net("qa", "rA/Q", "i0/A")
    layout.net("far", "i0/Y", "rC/D", "s0/D")
    return layout


def plan_repeater(kit, library, tmp_path, closure=True):
    config = planner_config(tmp_path, kit, dont_use=list(REPEATER_DONT_USE), area_growth_pct=200.0)
    return plan(repeater_layout(), config, library, {"func": ModeTiming(period=REPEATER_PERIOD_NS)}, WireTimers,
                closure)


def smallest_covering_buffer(library, load_pf):
    masters = sorted(("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"),
                     key=lambda master: library.cells[master].area)
    for master in masters:
        if library.cells[master].pins["X"].max_capacitance >= HEADROOM * load_pf:
            return master
    return masters[-1]


def test_repeater_premise(kit, library, tmp_path):
    layout = repeater_layout()
    (x0, y0), (x1, y1) = centre(layout, "i0"), centre(layout, "rC")
    distance_um = (abs(x1 - x0) + abs(y1 - y0)) / DBU
    assert distance_um > 150
    config = planner_config(tmp_path, kit, dont_use=list(REPEATER_DONT_USE))
    timers = WireTimers(layout, config, {"func": ModeTiming(period=REPEATER_PERIOD_NS)})
    assert -0.1 < slow_slack(timers, "rC/D") < 0
    # buf_1 covers the load pin and half the wire but not with the headroom, and buf_2 would
    # not cover the whole wire
    pin_pf = library.cells[FLOP].pins["D"].capacitance
    half_pf = pin_pf + PLANNER_PF_PER_UM * distance_um / 2
    whole_pf = pin_pf + PLANNER_PF_PER_UM * distance_um
    limits = {master: library.cells[master].pins["X"].max_capacitance for master in ("sg13g2_buf_1", "sg13g2_buf_2")}
    assert half_pf < limits["sg13g2_buf_1"] < HEADROOM * half_pf <= limits["sg13g2_buf_2"] < HEADROOM * whole_pf


def test_repeater_goes_in_front_of_the_far_load_alone_halfway(kit, library, tmp_path):
    planning = plan_repeater(kit, library, tmp_path)

    buffers = [edit for edit in planning.edits if edit["op"] == "insert_buffer"]
    assert len(buffers) == 1, planning.edits
    repeater = buffers[0]
    assert repeater["reason"] == "repeater"
    assert repeater["net"] == "far" and repeater["loads"] == ["rC/D"]
    assert "estimate" not in repeater
    assert [edit.get("estimate") for edit in planning.timers.tried if edit["reason"] == "repeater"] == ["pins"]
    assert [entry["kept"] for entry in trials_of(planning, "repeater")] == [True]

    layout = repeater_layout()
    (x0, y0), (x1, y1) = centre(layout, "i0"), centre(layout, "rC")
    distance_um = (abs(x1 - x0) + abs(y1 - y0)) / DBU
    load_pf = library.cells[FLOP].pins["D"].capacitance + PLANNER_PF_PER_UM * distance_um / 2
    assert repeater["master"] == smallest_covering_buffer(library, load_pf) == "sg13g2_buf_2"

    x, y, _ = repeater["site"]
    width = layout.master(repeater["master"])["width"]
    assert abs(x + width / 2 - (x0 + x1) / 2) <= width
    assert abs(y + ROW_HEIGHT / 2 - (y0 + y1) / 2) <= ROW_HEIGHT

    state = planning.timers.state
    assert sorted(state.pins_on("far")) == sorted(["i0/Y", "s0/D", f"{repeater['instance']}/A"])
    assert sorted(state.pins_on(repeater["new_net"])) == sorted([f"{repeater['instance']}/X", "rC/D"])
    assert slow_slack(planning.timers, "rC/D") > 0
    assert failing_edits(planning.design, planning.edits, library=library) == []


def test_fixed_cells_are_not_moved(kit, library, tmp_path):
    planning = plan_repeater(kit, library, tmp_path)

    # rC and i0, the cells of the path after the launch
    assert sent(planning.timers, "move") == []
    assert [(entry["reason"], "change" in entry) for entry in trials_of(planning, "move")] == [
        ("dont_touch", False), ("dont_touch", False)]


def test_no_repeater_without_closure(kit, library, tmp_path):
    planning = plan_repeater(kit, library, tmp_path, closure=False)

    assert closure_trials(planning) == []
    assert [edit for edit in planning.edits if edit["op"] == "insert_buffer"] == []


# CLOSURE ORDER
# Three endpoints fail at the slow corner: rM/D by 10 ps on a path from the macro M, rB/D by
# 55 ps and rB2/D by 35 ps on paths from registers.

def order_layout():
    layout = Layout(sites=200, rows=12)
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")
    layout.macro("M", "eco_ram", 70000, 26460, (0, 0, 0, 0))
    layout.cut_rows(layout.instances["M"]["bbox"])
    chains = {"rA": ("a", 19, "rB"), "rA2": ("b", 19, "rB2"), "M": ("m", 9, "rM")}
    flops = []
    for row, (launch, (label, depth, capture)) in enumerate(chains.items()):
        cells = [(f"{label}{index}", INV, 1) for index in range(depth)] + [(capture, FLOP, 1)]
        if launch != "M":
            cells.insert(0, (launch, FLOP, 1))
            flops.append(launch)
        place(layout, 1 + 2 * row, cells)
        flops.append(capture)
        layout.net(f"{label}_q", f"{launch}/Q", f"{label}0/A")
        for index in range(1, depth):
            layout.net(f"{label}_{index}", f"{label}{index - 1}/Y", f"{label}{index}/A")
        layout.net(f"{label}_d", f"{label}{depth - 1}/Y", f"{capture}/D")
    layout.net("clk", "clk", "M/CLK", *(f"{name}/CLK" for name in flops), type="CLOCK")
    layout.net("rst_n", "rst_n", *(f"{name}/RESET_B" for name in flops))
    layout.net("din", "din", "rA/D", "rA2/D", "M/D")
    return layout


def test_closure_order_takes_macro_launched_paths_first_then_the_worst(kit, library, tmp_path):
    config = planner_config(tmp_path, kit)
    layout = order_layout()
    modes = {"func": ModeTiming(period=1.5, latency={"rB2/CLK": {"slow": 0.02}, "rM/CLK": {"slow": 0.02}})}
    timers = FakeTimers(layout, config, modes)
    assert {pin: round(slow_slack(timers, pin), 6) for pin in ("rM/D", "rB/D", "rB2/D")} == {
        "rM/D": -0.01, "rB/D": -0.055, "rB2/D": -0.035}

    design = Design.from_dump(layout.dump(), library)
    context = RoundContext(design, library, timers, config, SiteMap(design, config), AreaBudget(100.0), 1,
                           protected_objects(config), time.monotonic() + 60.0, closure=True)
    order = closure_order(context)

    assert [pin for pin, _, _ in order] == ["rM/D", "rB/D", "rB2/D"]
    assert all(scenario.corner == "slow" for _, scenario, _ in order)
    assert [path[0]["pin"] for _, _, path in order] == ["M/CLK", "rA/CLK", "rA2/CLK"]
