import math
from collections import Counter

import pytest

from conftest import CASES, THREADS, Case, run_cli, run_openroad, write_config
from layouts import DBU, ROW_HEIGHT, SITE_WIDTH, Layout
from sambalpuri_eco.design import Design
from sambalpuri_eco.library import Library
from sambalpuri_eco.sites import SiteMap
from test_apply import dump_of
from test_apply_antenna import route_figures
from test_diode_replay import write_changes
from test_planner import planner_config
from timing import FakeTimers, ModeTiming

TOP = "tie_fanout"
TIE = "tie_hi"
TIE_MASTER = "sg13g2_tiehi"
TIE_PIN = "L_HI"
TIE_NET = "const_hi"  # also the name of the output port on it
FLOP = "sg13g2_dfrbpq_1"
FLOP_COUNT = 40
LOAD_PIN = "RESET_B"
TIE_ROW = 22

# Figures of the tie-net rule in the specification
FANOUT_SHARE = 0.75
NEW_NET_SHARE = 0.8
WIRE_PF_PER_UM = 0.0002
WIRE_OHM_PER_UM = 2.0
PORT_PF = 0.01

MODES = {"func": ModeTiming(period=10.0)}


# CASE

class TieLayout(Layout):
    """A layout whose ports have a place on the die edge, for the DEF and the fake wire model."""

    def __init__(self, **arguments):
        super().__init__(**arguments)
        self.port_places = {}

    def edge_port(self, name, direction, row, right=False):
        self.port(name, direction)
        x = self.die[2] if right else 0
        self.port_places[name] = (x, self.rows[row]["origin"][1] + ROW_HEIGHT // 2)


def flop_rows():
    return [row for row in range(2, 2 + FLOP_COUNT + 1) if row != TIE_ROW]


def tie_layout(flops=FLOP_COUNT, port=True, load_pin=LOAD_PIN):
    """One tie cell on the left edge drives a pin of each of the flops spread over about 600 um.

    Each flop has a row of its own and a site that no other member shares, so a
    cut along either side sorts its members without a tie.
    """
    layout = TieLayout(top=TOP, sites=1300, rows=FLOP_COUNT + 5)
    layout.edge_port("clk", "INPUT", 1)
    names = []
    for index, row in enumerate(flop_rows()[:flops]):
        name = f"f{index}"
        layout.add(name, FLOP, row, 10 + (index * 577) % 1200)
        layout.net(f"q{index}", f"{name}/Q", f"{name}/D")
        names.append(name)
    layout.add(TIE, TIE_MASTER, TIE_ROW, 2)
    port_pin = "RESET_B" if load_pin == "CLK" else "CLK"
    layout.net("clk", "clk", *(f"{name}/{port_pin}" for name in names))
    ports = []
    if port:
        layout.edge_port(TIE_NET, "OUTPUT", TIE_ROW)
        ports.append(TIE_NET)
    layout.net(TIE_NET, f"{TIE}/{TIE_PIN}", *(f"{name}/{load_pin}" for name in names), *ports)
    return layout


def one_far_load_layout():
    layout = tie_layout(flops=0, port=False)
    layout.add("f_far", FLOP, 40, 1200)
    layout.nets["clk"]["pins"].append(["f_far", "CLK"])
    layout.net("q_far", "f_far/Q", "f_far/D")
    layout.net(TIE_NET, f"{TIE}/{TIE_PIN}", f"f_far/{LOAD_PIN}")
    return layout


def port_only_layout():
    layout = tie_layout(flops=1, port=False)
    layout.edge_port(TIE_NET, "OUTPUT", 40, right=True)
    layout.net(TIE_NET, f"{TIE}/{TIE_PIN}", TIE_NET)
    return layout


def tie_loads(layout, net=TIE_NET):
    driver = f"{TIE}/{TIE_PIN}"
    return [pin if owner == "PIN" else f"{owner}/{pin}" for owner, pin in layout.nets[net]["pins"]
            if f"{owner}/{pin}" != driver]


# SPECIFICATION ESTIMATES

def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def half_perimeter_um(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / DBU


def wire_slew_ns(length_um, pins_pf):
    # 2.2 r L (c L / 2 + C), in ohm and pF, so ps
    return 2.2 * WIRE_OHM_PER_UM * length_um * (WIRE_PF_PER_UM * length_um / 2 + pins_pf) / 1000.0


def liberty_pin(library, master, pin):
    return library.cells[master].pins[pin]


class TieBounds:
    """The bounds of a tie cluster, from each corner's Liberty."""

    def __init__(self, libraries, masters):
        self.libraries = libraries
        self.masters = masters
        fanouts = [liberty_pin(library, TIE_MASTER, TIE_PIN).max_fanout for library in libraries.values()]
        self.fanout_room = math.floor(FANOUT_SHARE * min(fanouts))

    def pin_pf(self, corner, load):
        if "/" not in load:
            return PORT_PF
        instance, pin = load.split("/")
        return liberty_pin(self.libraries[corner], self.masters[instance], pin).capacitance

    def figures(self, loads, points):
        length = half_perimeter_um(points)
        found = {}
        for corner, library in self.libraries.items():
            pins_pf = sum(self.pin_pf(corner, load) for load in loads)
            output = liberty_pin(library, TIE_MASTER, TIE_PIN)
            transitions = [output.max_transition] + [
                liberty_pin(library, self.masters[load.split("/")[0]], load.split("/")[1]).max_transition
                for load in loads if "/" in load]
            found[corner] = {
                "cap_pf": pins_pf + WIRE_PF_PER_UM * length,
                "cap_room_pf": NEW_NET_SHARE * output.max_capacitance,
                "slew_ns": wire_slew_ns(length, pins_pf),
                "slew_room_ns": NEW_NET_SHARE * min(value for value in transitions if value),
            }
        return found

    def faults(self, loads, points):
        found = []
        if len(loads) > self.fanout_room:
            found.append(f"{len(loads)} loads over {self.fanout_room}")
        for corner, values in self.figures(loads, points).items():
            if values["cap_pf"] > values["cap_room_pf"] + 1e-9:
                found.append(f"{corner}: {values['cap_pf']:.4f} pF over {values['cap_room_pf']:.4f}")
            if values["slew_ns"] > values["slew_room_ns"] + 1e-9:
                found.append(f"{corner}: {values['slew_ns']:.4f} ns over {values['slew_room_ns']:.4f}")
        return found

    def fits(self, loads, points):
        return not self.faults(loads, points)


def spec_clusters(members, tie_point, bounds, wanted):
    """The cut rule of the specification, written out on its own.

    members maps each load to its place (None for a port). The tie cell and
    the ports are one member, named None here.
    """
    ports = tuple(sorted(load for load, point in members.items() if point is None))
    places = {None: tie_point, **{load: point for load, point in members.items() if point is not None}}
    loads_of = {None: list(ports), **{load: [load] for load in places if load is not None}}
    lone = not ports

    def fits(group):
        loads = [load for member in group for load in loads_of[member]]
        return bounds.fits(loads, [places[member] for member in group])

    def cuttable(group):
        if len(group) <= 1:
            return False
        return not (len(group) == 2 and lone and None in group)

    groups = [list(places)]
    while True:
        open_groups = [group for group in groups if cuttable(group)]
        over = [group for group in open_groups if not fits(group)]
        if over:
            group = max(over, key=len)
        elif len(groups) < wanted and open_groups:
            group = max(open_groups, key=len)
        else:
            break
        groups.remove(group)
        xs = [places[member][0] for member in group]
        ys = [places[member][1] for member in group]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(group, key=lambda member: places[member][axis])
        half = len(ordered) // 2
        if lone and half == 1 and ordered[0] is None:
            half = 2
        groups.extend([ordered[:half], ordered[half:]])
    return groups


def over_ratio(report, nets):
    """The largest ratio of a reported value to its limit on the nets, rounded up."""
    ratios = [float(item["value"]) / float(item["limit"]) for items in report.values() for item in items
              if item["net"] in nets and float(item["limit"]) > 0]
    return math.ceil(max(ratios)) if ratios else 0


# FAKE TIMERS WITH A TIE-NET SLEW

class TieTimers(FakeTimers):
    """FakeTimers that report the slew at a tie net's loads, by the wire estimate, against an SDC limit."""

    def __init__(self, layout, config, modes, libraries, limit_ns):
        super().__init__(layout, config, modes)
        self.libraries = libraries
        self.limit_ns = limit_ns
        self.places = {name: centre(record["bbox"]) for name, record in layout.instances.items()}
        self.port_places = dict(getattr(layout, "port_places", {}))

    def apply(self, edit):
        super().apply(edit)
        if edit["op"] == "clone":
            x, y = edit["site"][:2]
            self.places[edit["new_instance"]] = (x + 2 * SITE_WIDTH, y + ROW_HEIGHT / 2)

    def tie_nets(self):
        return sorted({net for (owner, pin), net in self.state.connections.items()
                       if self.state.masters.get(owner) in ("sg13g2_tiehi", "sg13g2_tielo")})

    def place(self, pin):
        if "/" in pin:
            return self.places.get(pin.split("/")[0])
        return self.port_places.get(pin)

    def slew_violations(self, scenario):
        library = self.libraries[scenario.corner]
        found = []
        for net in self.tie_nets():
            pins = self.state.pins_on(net)
            loads = [pin for pin in pins if not self.is_driver(pin)]
            points = [point for point in map(self.place, pins) if point is not None]
            pins_pf = sum(PORT_PF if "/" not in load else
                          liberty_pin(library, self.state.masters[load.split("/")[0]], load.split("/")[1]).capacitance
                          for load in loads)
            value = wire_slew_ns(half_perimeter_um(points), pins_pf)
            if value > self.limit_ns:
                found += [{"pin": load, "net": net, "kind": "slew", "value": round(value, 6),
                           "limit": self.limit_ns} for load in sorted(loads)]
        return found

    def summaries(self):
        figures = super().summaries()
        for scenario, record in figures.items():
            record["slew_count"] = len(self.slew_violations(scenario))
        return figures

    def electrical(self):
        return {scenario: self.slew_violations(scenario) for scenario in self.scenarios}


class CountingTimers:
    """Passes every request on to the timers and counts edits, summaries, undos and net queries."""

    def __init__(self, timers):
        self.inner = timers
        self.calls = Counter()
        self.edits = []

    def __getattr__(self, name):
        return getattr(self.inner, name)

    def try_edit(self, edit, summarize=True):
        self.calls["edit"] += 1
        self.calls["summary"] += bool(summarize)
        self.edits.append(edit)
        return self.inner.try_edit(edit, summarize=summarize)

    def undo(self, summarize=True):
        self.calls["undo"] += 1
        return self.inner.undo(summarize=summarize)

    def net(self, scenario, net):
        self.calls["net"] += 1
        return self.inner.net(scenario, net)

    def keep(self):
        self.calls["keep"] += 1
        return self.inner.keep()


# PLANNING

@pytest.fixture(scope="module")
def libraries(kit):
    return {role: Library.from_liberty(kit.corner_liberty(role)) for role in ("slow", "fast")}


def plan(design, libraries, timers, config, budget_um2, time_budget_s=120.0):
    from sambalpuri_eco.plan import AreaBudget, plan_round, protected_objects

    budget = AreaBudget(budget_um2)
    result = plan_round(design, libraries["slow"], timers, config, SiteMap(design, config), budget, 1,
                        protected_objects(config), time_budget_s=time_budget_s, libraries=libraries)
    return result, budget


class TiePlanning:
    def __init__(self, layout, config, libraries, limit_ns, budget_um2=1000.0):
        self.layout = layout
        self.loads = tie_loads(layout)
        self.design = Design.from_dump(layout.dump(), libraries["slow"])
        self.fake = TieTimers(layout, config, MODES, libraries, limit_ns)
        self.start_report = self.fake.electrical()
        self.timers = CountingTimers(self.fake)
        self.result, self.budget = plan(self.design, libraries, self.timers, config, budget_um2)
        self.edits = list(self.result.edits)
        self.clones = [edit for edit in self.edits if edit["op"] == "clone"]

    def reasons(self):
        return {entry["reason"] for entry in self.result.unresolved if entry.get("pin") in self.loads}

    def tie_point(self):
        return centre(self.design.instances[TIE].bbox)

    def check_split(self, libraries):
        return assert_split_by_the_rule(self.loads, self.clones, self.design, libraries, self.start_report,
                                        self.tie_point())

    def cut_rule(self, libraries):
        """The clusters planned and those of the specification's cut rule, as sets of loads."""
        masters = {name: record.master for name, record in self.design.instances.items()}
        members = {load: (centre(self.design.instances[load.split("/")[0]].bbox) if "/" in load else None)
                   for load in self.loads}
        wanted = over_ratio(self.start_report, {TIE_NET})
        expected = spec_clusters(members, self.tie_point(), TieBounds(libraries, masters), wanted)
        ports = [load for load, point in members.items() if point is None]
        moved, left = clusters_of(self.loads, self.clones)
        found = {frozenset(group) for group in moved.values()} | {frozenset(left + [None])}
        return found, {frozenset(load for member in group for load in ([member] if member else ports + [None]))
                       for group in expected}


def clusters_of(loads, clones):
    """Each clone's loads by its new net, and what stays on the tie net."""
    moved = {edit["new_net"]: list(edit["loads"]) for edit in clones}
    left = [load for load in loads if not any(load in group for group in moved.values())]
    return moved, left


def assert_split_by_the_rule(loads, clones, design, libraries, report, tie_point):
    masters = {name: record.master for name, record in design.instances.items()}
    bounds = TieBounds(libraries, masters)
    moved, left = clusters_of(loads, clones)

    # loads and copies
    assert clones, "the tie net got no copy of its tie cell"
    for edit in clones:
        assert edit["instance"] == TIE and edit["pre"]["master"] == TIE_MASTER, edit
        assert edit["new_instance"] not in masters and edit["new_net"] not in design.nets, edit
    everywhere = [load for group in moved.values() for load in group] + left
    assert sorted(everywhere) == sorted(loads), "a load was lost or moved twice"
    assert left, "the original tie cell keeps no load"
    if TIE_NET in loads:
        assert TIE_NET in left, "the output port left the tie net"

    # bounds of every cluster
    place = {load: centre(design.instances[load.split("/")[0]].bbox) for load in loads if "/" in load}
    for net, group in moved.items():
        faults = bounds.faults(group, [place[load] for load in group])
        assert not faults, f"cluster {net} {group} is over its bounds: {faults}"
    kept_points = [tie_point] + [place[load] for load in left if "/" in load]
    faults = bounds.faults(left, kept_points)
    assert not faults, f"the cluster that keeps {TIE} is over its bounds: {faults}"

    # number of clusters
    wanted = over_ratio(report, {TIE_NET})
    assert wanted >= 1, "the start shows no violation on the tie net"
    assert len(moved) + 1 >= wanted, f"{len(moved) + 1} clusters for a ratio of {wanted}"
    return moved, left


def assert_untimed(timers, clones):
    assert timers.calls["undo"] == 0, "a copy was tried and taken back"
    assert timers.calls["net"] == 0, "the split was checked through the timers' net figures"
    assert timers.calls["edit"] == len(clones), f"{timers.calls['edit']} edits sent for {len(clones)} copies"
    assert timers.calls["summary"] == 1, "the timers summarized more than the last copy"
    assert [edit["new_instance"] for edit in timers.edits] == [edit["new_instance"] for edit in clones]


def assert_no_copy(planning, reason):
    assert planning.edits == [], f"edits planned: {planning.edits}"
    assert planning.budget.spent_um2 == 0.0
    assert planning.reasons() == {reason}, f"the tie net was left as {planning.reasons()}"


# MAIN CASE, FAKE TIMERS

# The whole tie net reaches about 0.88 ns at the slow corner by the wire estimate.
MAIN_LIMIT_NS = 0.2


@pytest.fixture(scope="module")
def main_planning(kit, libraries, tmp_path_factory):
    config = planner_config(tmp_path_factory.mktemp("tie-main"), kit)
    return TiePlanning(tie_layout(), config, libraries, MAIN_LIMIT_NS)


def test_premise_of_the_tie_net(main_planning, libraries):
    design, report = main_planning.design, main_planning.start_report
    points = [centre(record.bbox) for name, record in design.instances.items() if name.startswith("f")]
    assert len(points) == FLOP_COUNT
    assert 560 < (max(x for x, _ in points) - min(x for x, _ in points)) / DBU < 640
    slow = [item for scenario, items in report.items() if scenario.corner == "slow" for item in items]
    assert {item["net"] for item in slow} == {TIE_NET}
    assert {item["pin"] for item in slow} == set(main_planning.loads)
    assert all(item["value"] > 3 * item["limit"] for item in slow)
    liberty = liberty_pin(libraries["slow"], TIE_MASTER, TIE_PIN)
    assert liberty.function.strip() == "1" and liberty.max_fanout == 8 and liberty.max_capacitance == 0.3


def test_tie_net_is_split_among_copies_of_its_tie_cell(main_planning, libraries):
    planning = main_planning
    state = planning.fake.state

    moved, left = planning.check_split(libraries)
    assert [edit["op"] for edit in planning.edits] == ["clone"] * len(planning.clones)
    assert len(moved) + 1 >= math.ceil((FLOP_COUNT + 1) / 6)

    # every load on a net driven by a copy of the tie master
    copies = {TIE} | {edit["new_instance"] for edit in planning.clones}
    for load in planning.loads:
        net = state.net_of(load)
        drivers = [pin for pin in state.pins_on(net) if planning.fake.is_driver(pin)]
        assert len(drivers) == 1, f"{load} on {net} driven by {drivers}"
        owner = drivers[0].split("/")[0]
        assert owner in copies and state.masters[owner] == TIE_MASTER, f"{load} driven by {drivers[0]}"
    assert state.net_of(TIE_NET) == TIE_NET

    # without a trial, on the budget
    assert_untimed(planning.timers, planning.clones)
    assert [edit["new_instance"] for edit in planning.fake.kept] == [edit["new_instance"] for edit in planning.clones]
    assert not [entry for entry in planning.result.trials if not entry.get("kept")], planning.result.trials
    area = libraries["slow"].cells[TIE_MASTER].area
    assert planning.budget.spent_um2 == pytest.approx(len(planning.clones) * area)

    # the split clears the net
    assert planning.result.unresolved == []
    assert all(record["slew_count"] == 0 for record in planning.fake.summaries().values())


def test_each_copy_sits_near_its_cluster(main_planning):
    planning = main_planning
    rows = {row["origin"][1] for row in planning.layout.rows}
    assert planning.clones, "the tie net got no copy of its tie cell"
    for edit in planning.clones:
        x, y, _ = edit["site"]
        assert y in rows and (x - planning.layout.x0) % SITE_WIDTH == 0, edit["site"]
        points = [centre(planning.design.instances[load.split("/")[0]].bbox) for load in edit["loads"]]
        target = (sum(px for px, _ in points) / len(points), sum(py for _, py in points) / len(points))
        site_centre = (x + 2 * SITE_WIDTH, y + ROW_HEIGHT / 2)
        distance = math.dist(site_centre, target) / DBU
        assert distance < 20.0, f"{edit['new_instance']} sits {distance:.1f} um from its cluster"


def test_clusters_follow_the_cut_rule(main_planning, libraries):
    found, expected = main_planning.cut_rule(libraries)

    assert found == expected


def test_clusters_reach_the_ratio_of_value_to_limit(kit, libraries, tmp_path):
    # A limit of 0.07 ns puts the net at about 14 times its limit, where the
    # fanout bound alone asks for 7 clusters.
    config = planner_config(tmp_path, kit)
    planning = TiePlanning(tie_layout(), config, libraries, 0.07)

    wanted = over_ratio(planning.start_report, {TIE_NET})
    assert wanted > math.ceil((FLOP_COUNT + 1) / 6) + 2
    planning.check_split(libraries)
    assert_untimed(planning.timers, planning.clones)


def test_wide_tie_net_is_cut_by_its_capacitance(kit, libraries, tmp_path):
    # Twelve loads along 2.2 mm: two clusters meet the fanout bound, but a
    # wire of over 1.1 mm passes 80% of the tie output's capacitance limit.
    layout = TieLayout(top=TOP, sites=4700, rows=6)
    layout.edge_port("clk", "INPUT", 1)
    layout.add(TIE, TIE_MASTER, 2, 2)
    for index in range(12):
        layout.add(f"w{index}", FLOP, 1 + index % 4, 30 + index * 385)
        layout.net(f"q{index}", f"w{index}/Q", f"w{index}/D")
    layout.net("clk", "clk", *(f"w{index}/CLK" for index in range(12)))
    layout.net(TIE_NET, f"{TIE}/{TIE_PIN}", *(f"w{index}/{LOAD_PIN}" for index in range(12)))
    config = planner_config(tmp_path, kit)

    planning = TiePlanning(layout, config, libraries, 1.5)

    assert over_ratio(planning.start_report, {TIE_NET}) == 2
    moved, _ = planning.check_split(libraries)
    assert len(moved) + 1 >= 3, f"{len(moved) + 1} clusters on a 2.2 mm tie net"


class WorseAfterCopies(TieTimers):
    """Shows a hold violation and a lower WNS once a tie cell has a copy, as a judged trial would see them."""

    def summaries(self):
        figures = super().summaries()
        if any(name.startswith("eco_") for name in self.state.masters):
            for record in figures.values():
                record["hold_count"] += 1
                record["wns"] -= 0.05
        return figures


def test_split_is_kept_whatever_the_timers_summarize(kit, libraries, tmp_path):
    config = planner_config(tmp_path, kit)
    layout = tie_layout()
    design = Design.from_dump(layout.dump(), libraries["slow"])
    fake = WorseAfterCopies(layout, config, MODES, libraries, MAIN_LIMIT_NS)
    timers = CountingTimers(fake)

    result, budget = plan(design, libraries, timers, config, 1000.0)

    clones = [edit for edit in result.edits if edit["op"] == "clone"]
    assert len(clones) >= math.ceil((FLOP_COUNT + 1) / 6) - 1
    assert_untimed(timers, clones)
    assert [edit["new_instance"] for edit in fake.kept] == [edit["new_instance"] for edit in clones]
    assert all(record["hold_count"] == 1 for record in fake.summaries().values())


def test_clusters_without_a_port_follow_the_cut_rule(kit, libraries, tmp_path):
    config = planner_config(tmp_path, kit)

    planning = TiePlanning(tie_layout(port=False), config, libraries, MAIN_LIMIT_NS)

    planning.check_split(libraries)
    found, expected = planning.cut_rule(libraries)
    assert found == expected


def test_tie_net_on_clock_pins_is_split(kit, libraries, tmp_path):
    config = planner_config(tmp_path, kit)
    layout = tie_layout(load_pin="CLK")

    planning = TiePlanning(layout, config, libraries, MAIN_LIMIT_NS)

    assert planning.design.is_clock_net(TIE_NET), "the case does not make a tie net on clock pins"
    planning.check_split(libraries)
    assert_untimed(planning.timers, planning.clones)


def test_loads_on_dont_touch_cells_move(kit, libraries, tmp_path):
    config = planner_config(tmp_path, kit, dont_touch_cells=["f1*"])
    layout = tie_layout()
    for index in range(0, FLOP_COUNT, 2):
        layout.instances[f"f{index}"]["dont_touch"] = True

    planning = TiePlanning(layout, config, libraries, MAIN_LIMIT_NS)

    moved, _ = planning.check_split(libraries)
    touched = {f"f{index}" for index in range(0, FLOP_COUNT, 2)} | {f"f1{digit}" for digit in range(10)}
    assert {load.split("/")[0] for group in moved.values() for load in group} & touched
    for edit in planning.edits:
        assert edit["op"] == "clone" and edit["instance"] == TIE, edit


# LEFT ALONE

DONT_TOUCH_VARIANTS = {
    "cell_in_database": ({}, lambda layout: layout.instances[TIE].update(dont_touch=True)),
    "net_in_database": ({}, lambda layout: layout.nets[TIE_NET].update(dont_touch=True)),
    "cell_in_config": ({"dont_touch_cells": [TIE]}, None),
    "net_in_config": ({"dont_touch_nets": ["const_*"]}, None),
    "cell_in_sdc": ({"sdc_text": {"func": f"set_false_path -through [get_pins {TIE}/{TIE_PIN}]\n"}}, None),
    "net_in_sdc": ({"sdc_text": {"func": f"set_case_analysis 1 [get_nets {TIE_NET}]\n"}}, None),
}


@pytest.mark.parametrize("variant", sorted(DONT_TOUCH_VARIANTS))
def test_dont_touch_tie_is_not_split(kit, libraries, tmp_path, variant):
    changes, edit_layout = DONT_TOUCH_VARIANTS[variant]
    changes = dict(changes)
    config = planner_config(tmp_path, kit, changes.pop("sdc_text", None), **changes)
    layout = tie_layout()
    if edit_layout:
        edit_layout(layout)

    planning = TiePlanning(layout, config, libraries, MAIN_LIMIT_NS)

    assert planning.start_report and any(planning.start_report.values())
    assert_no_copy(planning, "dont_touch")


@pytest.mark.parametrize("layout_of", [one_far_load_layout, port_only_layout], ids=["one_load", "ports_only"])
def test_tie_that_cannot_be_cut_is_no_candidate(kit, libraries, tmp_path, layout_of):
    config = planner_config(tmp_path, kit)

    planning = TiePlanning(layout_of(), config, libraries, 0.05)

    assert any(planning.start_report.values()), "the tie net is within its limit"
    assert_no_copy(planning, "no_candidate")


def test_tie_split_over_the_area_budget_gets_no_copy(kit, libraries, tmp_path):
    # 40 um2 leaves 30 um2 outside the reserve: four copies of 7.26 um2, where seven are needed
    config = planner_config(tmp_path, kit)

    planning = TiePlanning(tie_layout(), config, libraries, MAIN_LIMIT_NS, budget_um2=40.0)

    assert_no_copy(planning, "area_budget")
    assert planning.timers.calls["undo"] == planning.timers.calls["edit"]
    assert planning.fake.kept == []


# MAIN CASE, OPENROAD

# The kit's own slew limit is 2.5 ns, so the mode's SDC sets a tighter one.
# The routed tie net reaches about 0.42 ns at its far loads.
ROUTED_LIMIT_NS = 0.1


def write_def(layout, path):
    orient = {"R0": "N", "MX": "FS"}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {layout.top} ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "DIEAREA ( {} {} ) ( {} {} ) ;".format(*layout.die), ""]
    for row in layout.rows:
        lines.append(f"ROW {row['name']} CoreSite {row['origin'][0]} {row['origin'][1]} {orient[row['orient']]} "
                     f"DO {row['sites']} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines += ["", f"COMPONENTS {len(layout.instances)} ;"]
    for name, record in layout.instances.items():
        lines.append(f"- {name} {record['master']} + PLACED ( {record['origin'][0]} {record['origin'][1]} ) "
                     f"{orient[record['orient']]} ;")
    lines += ["END COMPONENTS", "", f"PINS {len(layout.ports)} ;"]
    for name, direction in layout.ports.items():
        x, y = layout.port_places[name]
        shape = "( 0 -100 ) ( 400 100 )" if x == 0 else "( -400 -100 ) ( 0 100 )"
        lines += [f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  f"  + LAYER Metal3 {shape} + PLACED ( {x} {y} ) N ;"]
    lines += ["END PINS", "", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def write_verilog(layout, path):
    connections = {}
    for net, record in layout.nets.items():
        for owner, pin in record["pins"]:
            if owner != "PIN":
                connections.setdefault(owner, []).append(f".{pin}({net})")
    lines = [f"module {layout.top} ({', '.join(layout.ports)});"]
    lines += [f"  {direction.lower()} {name};" for name, direction in layout.ports.items()]
    lines += [f"  wire {net};" for net in layout.nets if net not in layout.ports and layout.nets[net]["pins"]]
    lines += [f"  {record['master']} {name} ({', '.join(connections.get(name, []))});"
              for name, record in layout.instances.items()]
    lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


@pytest.fixture(scope="module")
def routed(kit, tmp_path_factory):
    from sambalpuri_eco.config import load_config

    directory = tmp_path_factory.mktemp("tie-routed")
    layout = tie_layout()
    write_def(layout, directory / f"{TOP}.def")
    write_verilog(layout, directory / f"{TOP}.v")
    odb = directory / f"{TOP}.odb"
    run_openroad(CASES / "build.tcl", directory, {
        "CASE_LEFS": " ".join(str(path) for path in kit.lefs),
        "CASE_VERILOG": str(directory / f"{TOP}.v"),
        "CASE_TOP": TOP,
        "CASE_DEF": str(directory / f"{TOP}.def"),
        "CASE_ROUTE": "1",
        "CASE_FILL": "1",
        "CASE_ODB": str(odb),
        "CASE_THREADS": str(THREADS),
    }, log_name="build.log")
    violations = (directory / f"{TOP}.odb.drc").read_text().count("violation type")
    assert violations == 0, f"{TOP} has {violations} routing violations at the start"
    case = Case(TOP, TOP, directory, odb, directory / f"{TOP}.v", directory)

    # The clock net is as long as the tie net and is left alone.
    sdc = directory / f"{TOP}_func.sdc"
    sdc.write_text(f"create_clock -name clk -period 5.0 [get_ports clk]\n"
                   f"set_max_transition {ROUTED_LIMIT_NS} [current_design]\n")
    config_path = write_config(directory / "eco.toml", case, kit, directory / "out",
                               modes=[{"name": "func", "sdc": [sdc]}], sections={"dont_touch": {"nets": ["clk"]}})
    return layout, case, config_path, load_config(config_path)


def tie_violations(report, nets):
    return {scenario.name: [item for item in items if item["net"] in nets] for scenario, items in report.items()}


@pytest.fixture(scope="module")
def routed_planning(routed, libraries, tmp_path_factory):
    from sambalpuri_eco.extract import extract
    from sambalpuri_eco.timer import TimerPool

    layout, case, config_path, config = routed
    directory = tmp_path_factory.mktemp("tie-routed-plan")
    design = Design.from_dump(dump_of(config_path, case.odb, directory / "design.json"))
    pool = TimerPool(config, case.odb, extract(config, case.odb, directory / "spef"), directory / "work")
    try:
        report = pool.electrical()
        timers = CountingTimers(pool)
        result, budget = plan(design, libraries, timers, config, 1000.0, time_budget_s=600.0)
        after = {}
        for edit in [None] + [edit for edit in result.edits if edit["op"] == "clone"]:
            net = TIE_NET if edit is None else edit["new_net"]
            after[net] = pool.net(pool.scenarios[0], net)
    finally:
        pool.close()
    return design, report, timers, result, budget, after


@pytest.mark.openroad
def test_routed_tie_net_is_split_without_a_trial(routed, routed_planning, libraries):
    layout, case, _, _ = routed
    design, report, timers, result, budget, after = routed_planning
    loads = tie_loads(layout)
    clones = [edit for edit in result.edits if edit["op"] == "clone"]

    slow = tie_violations(report, {TIE_NET})["func:slow"]
    assert slow, f"the routed tie net is within {ROUTED_LIMIT_NS} ns at the slow corner"
    assert all(item["kind"] == "slew" for item in slow)
    assert_split_by_the_rule(loads, clones, design, libraries, report, centre(design.instances[TIE].bbox))
    assert not [edit for edit in result.edits if edit["op"] != "clone"
                and TIE_NET in (edit.get("net"), edit.get("instance"))], result.edits
    assert_untimed(timers, clones)
    area = libraries["slow"].cells[TIE_MASTER].area
    assert budget.spent_um2 == pytest.approx(len(clones) * area)

    # the timers hold the split
    moved, left = clusters_of(loads, clones)
    assert after[TIE_NET]["driver"] == f"{TIE}/{TIE_PIN}"
    assert set(after[TIE_NET]["fanout"]) == set(left)
    for edit in clones:
        assert after[edit["new_net"]]["driver"] == f"{edit['new_instance']}/{TIE_PIN}"
        assert set(after[edit["new_net"]]["fanout"]) == set(edit["loads"])


@pytest.mark.openroad
def test_applied_tie_copies_are_placed_routed_and_within_the_slew_limit(routed, routed_planning, kit, tmp_path):
    from sambalpuri_eco.extract import extract
    from sambalpuri_eco.timer import TimerPool

    layout, case, config_path, config = routed
    _, report, _, result, _, _ = routed_planning
    clones = [edit for edit in result.edits if edit["op"] == "clone"]
    assert clones, "the plan holds no copy of the tie cell"
    out = tmp_path / "out"
    changes = write_changes(config_path, tmp_path / "changes.jsonl", result.edits)

    applied = run_cli("apply", config_path, "--changes", changes, "--out", out)

    assert applied.returncode == 0, applied.stderr
    assert route_figures(out)["router"] == 0
    after = dump_of(config_path, out / "design.odb", tmp_path / "after.json")
    rows = {row["origin"][1] for row in after["rows"]}
    for edit in clones:
        record = after["instances"][edit["new_instance"]]
        assert record["master"] == TIE_MASTER
        assert record["status"] in ("PLACED", "FIRM", "LOCKED", "FIXED"), record
        assert record["origin"][1] in rows
        shift = math.dist(record["origin"], edit["site"][:2]) / DBU
        assert shift < 10.0, f"{edit['new_instance']} moved {shift:.1f} um from its site"
        net = after["nets"][edit["new_net"]]
        assert net["routed"], f"{edit['new_net']} is not routed"
        assert {tuple(pin) for pin in net["pins"]} == {(edit["new_instance"], TIE_PIN)} | {
            tuple(load.split("/")) for load in edit["loads"]}
    assert after["nets"][TIE_NET]["routed"]
    assert ["PIN", TIE_NET] in after["nets"][TIE_NET]["pins"]

    # slew at the loads after extraction
    spefs = extract(config, out / "design.odb", tmp_path / "spef")
    pool = TimerPool(config, out / "design.odb", spefs, tmp_path / "work")
    try:
        final = pool.electrical()
    finally:
        pool.close()
    tie_nets = {TIE_NET} | {edit["new_net"] for edit in clones}
    assert any(tie_violations(report, {TIE_NET}).values())
    assert tie_violations(final, tie_nets) == {scenario.name: [] for scenario in final}
