import json
import time
from contextlib import contextmanager
from types import SimpleNamespace

import pytest

from conftest import CASES, THREADS, Case, run_openroad, write_config
from layouts import DBU
from sambalpuri_eco.changes import failing_edits
from sambalpuri_eco.config import load_config
from sambalpuri_eco.design import Design
from sambalpuri_eco.dump import dump_design
from sambalpuri_eco.extract import extract, net_capacitances
from sambalpuri_eco.library import Library
from sambalpuri_eco.plan import AreaBudget, protected_objects
from sambalpuri_eco.plan.closure import plan_closure
from sambalpuri_eco.plan.context import RoundContext
from sambalpuri_eco.sites import SiteMap
from sambalpuri_eco.timer import TimerPool, wire_units

FLOP = "sg13g2_dfrbpq_1"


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
