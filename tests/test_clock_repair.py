from dataclasses import dataclass

import pytest

from layouts import DBU, MASTERS, ROW_HEIGHT, SITE_WIDTH, Layout
from sambalpuri_eco.design import Design
from sambalpuri_eco.library import Library
from sambalpuri_eco.sites import SiteMap
from test_planner import assert_kept_edits_match, planner_config
from timing import FakeTimers, ModeTiming, pin_kind

LEAF = "ck_leaf_a"
LEAF_PIN = "ck_leaf_a/X"
LEAF_NET = "ck_net_a"
LEAF_FAMILY = {"sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"}

# ELECTRICAL MODEL
# Input pin capacitance and output max_capacitance in pF, as in the kit's Liberty at
# 1.08 V/125 C and 1.32 V/-40 C.
PIN_PF = {
    "slow": {
        ("sg13g2_buf_1", "A"): 0.00212, ("sg13g2_buf_2", "A"): 0.00245, ("sg13g2_buf_4", "A"): 0.00346,
        ("sg13g2_buf_8", "A"): 0.00800, ("sg13g2_buf_16", "A"): 0.01592, ("sg13g2_inv_1", "A"): 0.00270,
        ("sg13g2_dlygate4sd1_1", "A"): 0.00140, ("sg13g2_dlygate4sd2_1", "A"): 0.00140,
        ("sg13g2_dlygate4sd3_1", "A"): 0.00140,
        ("sg13g2_dfrbpq_1", "CLK"): 0.00259, ("sg13g2_dfrbpq_1", "D"): 0.00135,
        ("sg13g2_dfrbpq_1", "RESET_B"): 0.00474, ("sg13g2_dfrbpq_2", "CLK"): 0.00259,
        ("sg13g2_dfrbpq_2", "D"): 0.00135, ("sg13g2_dfrbpq_2", "RESET_B"): 0.00479,
    },
    "fast": {
        ("sg13g2_buf_1", "A"): 0.00245, ("sg13g2_buf_2", "A"): 0.00282, ("sg13g2_buf_4", "A"): 0.00399,
        ("sg13g2_buf_8", "A"): 0.00925, ("sg13g2_buf_16", "A"): 0.01841, ("sg13g2_inv_1", "A"): 0.00306,
        ("sg13g2_dlygate4sd1_1", "A"): 0.00160, ("sg13g2_dlygate4sd2_1", "A"): 0.00160,
        ("sg13g2_dlygate4sd3_1", "A"): 0.00160,
        ("sg13g2_dfrbpq_1", "CLK"): 0.00299, ("sg13g2_dfrbpq_1", "D"): 0.00151,
        ("sg13g2_dfrbpq_1", "RESET_B"): 0.00546, ("sg13g2_dfrbpq_2", "CLK"): 0.00300,
        ("sg13g2_dfrbpq_2", "D"): 0.00151, ("sg13g2_dfrbpq_2", "RESET_B"): 0.00550,
    },
}
MAX_PF = {
    "sg13g2_buf_1": 0.3, "sg13g2_buf_2": 0.6, "sg13g2_buf_4": 1.2, "sg13g2_buf_8": 2.4, "sg13g2_buf_16": 4.8,
    "sg13g2_inv_1": 0.3, "sg13g2_dfrbpq_1": 0.3, "sg13g2_dfrbpq_2": 0.6, "sg13g2_dlygate4sd1_1": 0.3,
    "sg13g2_dlygate4sd2_1": 0.3, "sg13g2_dlygate4sd3_1": 0.3,
}
# drive of an output: intrinsic ns plus ns per pF of load
DRIVE = {
    "sg13g2_buf_1": {"slow": (0.100, 4.00), "fast": (0.045, 1.80)},
    "sg13g2_buf_2": {"slow": (0.100, 2.00), "fast": (0.045, 0.90)},
    "sg13g2_buf_4": {"slow": (0.110, 1.00), "fast": (0.050, 0.45)},
    "sg13g2_buf_8": {"slow": (0.120, 0.50), "fast": (0.055, 0.22)},
    "sg13g2_buf_16": {"slow": (0.140, 0.25), "fast": (0.060, 0.11)},
    "sg13g2_dlygate4sd1_1": {"slow": (0.230, 4.00), "fast": (0.095, 1.80)},
    "sg13g2_dlygate4sd2_1": {"slow": (0.310, 4.00), "fast": (0.135, 1.80)},
    "sg13g2_dlygate4sd3_1": {"slow": (0.590, 4.00), "fast": (0.260, 1.80)},
    "sg13g2_inv_1": {"slow": (0.050, 4.00), "fast": (0.020, 1.80)},
    "sg13g2_dfrbpq_1": {"slow": (0.300, 4.00), "fast": (0.130, 1.80)},
    "sg13g2_dfrbpq_2": {"slow": (0.300, 2.00), "fast": (0.130, 0.90)},
}
# Wire load per um of a net's half-perimeter, extracted or estimated alike: rc max at the
# slow corner, rc min at the fast corner.
WIRE_PF_PER_UM = {"slow": 0.00050, "fast": 0.00034}


@dataclass
class TreeMode(ModeTiming):
    tree: object = None

    def clock_latency(self, pin, role):
        extra = super().clock_latency(pin, role)
        return extra + (self.tree.clock_latency(pin, role) if self.tree else 0.0)


class ClockTimers(FakeTimers):
    def __init__(self, layout, config, modes, clock_port="clk"):
        self.clock_port = clock_port
        super().__init__(layout, config, modes)
        self.state.places = {}
        for name, record in layout.instances.items():
            x0, y0, x1, y1 = record["bbox"]
            self.state.places[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        for mode in modes.values():
            mode.tree = self
        self.kept_figures = []

    # Clock nets follow the tree through its buffers as edits change it.
    @property
    def clock_nets(self):
        return set(self.clock_tree())

    @clock_nets.setter
    def clock_nets(self, value):
        pass

    def clock_tree(self):
        state = self.state
        found = []
        waiting = [state.port_nets.get(self.clock_port)]
        while waiting:
            net = waiting.pop()
            if net is None or net in found:
                continue
            found.append(net)
            for pin in state.pins_on(net):
                if "/" not in pin:
                    continue
                owner, terminal = pin.split("/")
                if pin_kind(state.masters[owner]) == "buffer" and state.direction(owner, terminal) == "INPUT":
                    waiting.append(state.connections.get((owner, "X")))
        return found

    # EDITS

    def apply(self, edit):
        super().apply(edit)
        places = self.state.places
        op = edit["op"]
        if op == "insert_buffer":
            places[edit["instance"]] = self.site_centre(edit["site"], edit["master"])
        elif op == "clone":
            places[edit["new_instance"]] = self.site_centre(edit["site"], self.state.masters[edit["new_instance"]])
        elif op == "move":
            places[edit["instance"]] = self.site_centre(edit["site"], self.state.masters[edit["instance"]])
        elif op == "remove_buffer":
            places.pop(edit["instance"], None)

    def keep(self):
        super().keep()
        self.kept_figures.append(self.summaries())

    @staticmethod
    def site_centre(site, master):
        x, y = site[0], site[1]
        return x + MASTERS[master][0] * SITE_WIDTH / 2, y + ROW_HEIGHT / 2

    # LOADS

    def driver_of(self, net):
        return next((pin for pin in self.state.pins_on(net) if self.is_driver(pin)), None)

    def wire_pf(self, net, role):
        points = [self.state.places[pin.split("/")[0]] for pin in self.state.pins_on(net) if "/" in pin]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        half_perimeter_um = (max(xs) - min(xs) + max(ys) - min(ys)) / DBU
        return WIRE_PF_PER_UM[role] * half_perimeter_um

    def load_pf(self, net, role):
        total = self.wire_pf(net, role)
        for pin in self.state.pins_on(net):
            if "/" in pin and not self.is_driver(pin):
                owner, terminal = pin.split("/")
                total += PIN_PF[role][(self.state.masters[owner], terminal)]
        return total

    def tree_buffers(self, pin):
        """The buffers from a clock pin up to the source, each with the net it drives."""
        state = self.state
        net = state.net_of(pin)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver_of(net)
            if driver is None or "/" not in driver:
                break
            owner = driver.split("/")[0]
            if pin_kind(state.masters[owner]) != "buffer":
                break
            yield owner, net
            net = state.connections.get((owner, "A"))

    def clock_latency(self, pin, role):
        latency = 0.0
        for owner, net in self.tree_buffers(pin):
            intrinsic, slope = DRIVE[self.state.masters[owner]][role]
            latency += intrinsic + slope * self.load_pf(net, role)
        return latency

    def cap_violations(self, scenario):
        role = self.roles[scenario.corner]
        found = []
        for net in sorted(self.state.nets()):
            driver = self.driver_of(net)
            if driver is None or "/" not in driver:
                continue
            limit = MAX_PF[self.state.masters[driver.split("/")[0]]]
            load = self.load_pf(net, role)
            if load > limit:
                found.append({"pin": driver, "net": net, "kind": "cap", "value": round(load, 6), "limit": limit})
        return found

    # REQUESTS

    def summaries(self):
        figures = super().summaries()
        for scenario, record in figures.items():
            record["cap_count"] = len(self.cap_violations(scenario))
        return figures

    def electrical(self):
        return {scenario: self.cap_violations(scenario) for scenario in self.scenarios}

    def net(self, scenario, net):
        role = self.roles[scenario.corner]
        driver = self.driver_of(net)
        load = self.load_pf(net, role)
        slew = 0.02
        if driver and "/" in driver:
            slew += 2.0 * DRIVE[self.state.masters[driver.split("/")[0]]][role][1] * load
        loads = [pin for pin in self.state.pins_on(net) if not self.is_driver(pin)]
        return {"load_pf": round(load, 6), "slew_ns": round(slew, 6), "driver": driver, "fanout": loads}

    # FIGURES FOR ASSERTIONS

    def latency(self, pin):
        return {scenario.name: self.clock_latency(pin, self.roles[scenario.corner]) for scenario in self.scenarios}

    def violations(self):
        return {scenario.name: self.cap_violations(scenario) for scenario in self.scenarios}


# CASE

SPREAD_ROWS = (1, 20, 38, 56)
SPREAD_SITES = (10, 320, 640, 930)


def clock_layout():
    layout = Layout(sites=1000, rows=60)
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")
    for port in ("dout0", "dout1"):
        layout.port(port, "OUTPUT")

    layout.add("ck_root", "sg13g2_buf_8", 29, 480)
    layout.add(LEAF, "sg13g2_buf_1", 30, 470)
    layout.add("ck_leaf_b", "sg13g2_buf_4", 32, 470)
    layout.net("clk", "clk", "ck_root/A", type="CLOCK")
    layout.net("ck_trunk", "ck_root/X", f"{LEAF}/A", "ck_leaf_b/A", type="CLOCK")

    # Toggling flops spread over the whole block on leaf A, one of them beside the leaves
    spread = []
    for row in SPREAD_ROWS:
        for site in SPREAD_SITES:
            name = f"fa_{row}_{site}"
            layout.add(name, "sg13g2_dfrbpq_1", row, site)
            layout.add(f"ga_{row}_{site}", "sg13g2_inv_1", row, site + 30)
            layout.net(f"qa_{row}_{site}", f"{name}/Q", f"ga_{row}_{site}/A")
            layout.net(f"da_{row}_{site}", f"ga_{row}_{site}/Y", f"{name}/D")
            spread.append(name)
    layout.add("rX", "sg13g2_dfrbpq_1", 27, 440)
    layout.add("gX", "sg13g2_inv_1", 27, 470)
    layout.net(LEAF_NET, f"{LEAF}/X", *(f"{flop}/CLK" for flop in spread), "rX/CLK", type="CLOCK")

    layout.add("fB_0", "sg13g2_dfrbpq_1", 33, 440)
    layout.add("fB_1", "sg13g2_dfrbpq_1", 33, 480)
    layout.net("ck_net_b", "ck_leaf_b/X", "fB_0/CLK", "fB_1/CLK", type="CLOCK")

    layout.net("x", "rX/Q", "gX/A", "fB_0/D")
    layout.net("dx", "gX/Y", "rX/D")
    layout.net("din", "din", "fB_1/D")
    layout.net("dout0", "fB_0/Q", "dout0")
    layout.net("dout1", "fB_1/Q", "dout1")
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in spread + ["rX", "fB_0", "fB_1"]))
    return layout


def relaxed_modes():
    return {"func": TreeMode(period=4.0, input_delay=0.5)}


# fB_0 is clocked late at the fast corner, so the path from rX leaves it 0.09 ns of hold
# slack; any larger driver on leaf A takes more than that out of rX's fast latency.
def skewed_modes():
    return {"func": TreeMode(period=4.0, input_delay=0.5, latency={"fB_0/CLK": {"slow": 0.8, "fast": 0.52}})}


@pytest.fixture(scope="module")
def library(kit):
    return Library.from_liberty(kit.corner_liberty("slow"))


class Planning:
    def __init__(self, layout, config, library, modes):
        from sambalpuri_eco.plan import AreaBudget, plan_round, protected_objects

        self.design = Design.from_dump(layout.dump(), library)
        self.start_nets = {f"{owner}/{pin}": net for net, record in layout.nets.items()
                           for owner, pin in record["pins"] if owner != "PIN"}
        self.timers = ClockTimers(layout, config, modes)
        self.start = self.timers.summaries()
        self.start_violations = self.timers.violations()
        sites = SiteMap(self.design, config)
        self.result = plan_round(self.design, library, self.timers, config, sites, AreaBudget(1000.0), 1,
                                 protected_objects(config), time_budget_s=120.0)
        self.edits = list(self.result.edits)
        self.final = self.timers.summaries()
        self.final_violations = self.timers.violations()

    def leaf_entries(self):
        return [entry for entry in self.result.unresolved
                if entry.get("pin") in (LEAF_PIN, LEAF_NET) or entry.get("net") == LEAF_NET]

    def leaf_reasons(self):
        return {entry.get("reason") for entry in self.leaf_entries()}

    def resizes_of_leaf(self):
        return [edit for edit in self.edits if edit["op"] == "resize" and edit["instance"] == LEAF]

    def splits_of_leaf(self):
        return [edit for edit in self.edits if edit["op"] == "insert_buffer" and edit["net"] == LEAF_NET]

    def touching_leaf(self):
        touched = []
        for edit in self.edits:
            names = {edit.get(key) for key in ("instance", "new_instance", "net")}
            loads = {self.start_nets.get(load) for load in edit.get("loads", [])}
            if LEAF in names or LEAF_NET in names | loads:
                touched.append(edit)
        return touched


def leaf_cap(violations):
    return [item for item in violations if item["net"] == LEAF_NET]


def assert_no_new_timing_violation(planning):
    for scenario, before in planning.start.items():
        after = planning.final[scenario]
        assert after["hold_count"] <= before["hold_count"], f"hold count grew at {scenario.name}"
        assert after["setup_count"] <= before["setup_count"], f"setup count grew at {scenario.name}"
        assert after["hold_wns"] >= min(before["hold_wns"], 0.0) - 1e-6, f"hold WNS worse at {scenario.name}"


# PREMISE

def test_premise_of_the_overloaded_clock_leaf(kit, tmp_path):
    timers = ClockTimers(clock_layout(), planner_config(tmp_path, kit), relaxed_modes())

    violations = timers.violations()
    assert [item["pin"] for item in violations["func:slow"]] == [LEAF_PIN]
    assert violations["func:slow"][0]["value"] > MAX_PF["sg13g2_buf_1"]
    assert violations["func:fast"] == []
    summaries = {scenario.name: record for scenario, record in timers.summaries().items()}
    for name, record in summaries.items():
        assert record["setup_count"] == 0 and record["hold_count"] == 0, name
    assert summaries["func:slow"]["cap_count"] == 1 and summaries["func:fast"]["cap_count"] == 0

    before = timers.latency("rX/CLK")
    timers.try_edit({"op": "resize", "instance": LEAF, "master": "sg13g2_buf_2"})
    after = timers.latency("rX/CLK")
    assert all(item == [] for item in timers.violations().values())
    assert before["func:slow"] - after["func:slow"] > 0.5
    assert before["func:fast"] - after["func:fast"] > 0.2


def test_premise_of_the_skewed_capture(kit, tmp_path):
    timers = ClockTimers(clock_layout(), planner_config(tmp_path, kit), skewed_modes())

    assert 0.05 < timers.hold_slack("fB_0/D")["func:fast"] < 0.15
    assert timers.hold_slack("fB_0/D")["func:slow"] > 0.15
    for scenario, record in timers.summaries().items():
        assert record["setup_count"] == 0 and record["hold_count"] == 0, scenario.name

    for master in sorted(LEAF_FAMILY):
        timers.try_edit({"op": "resize", "instance": LEAF, "master": master})
        assert timers.hold_slack("fB_0/D")["func:fast"] < 0, f"{master} keeps fast hold at fB_0/D"
        timers.undo()


# REPAIR

def test_overloaded_clock_leaf_is_repaired(kit, library, tmp_path):
    planning = Planning(clock_layout(), planner_config(tmp_path, kit), library, relaxed_modes())

    assert leaf_cap(planning.start_violations["func:slow"]), "no cap violation at the start"
    assert_kept_edits_match(planning)
    repairs = planning.resizes_of_leaf() + planning.splits_of_leaf()
    assert repairs, f"no edit repairs {LEAF_NET}: {planning.edits}"
    for edit in planning.resizes_of_leaf():
        assert edit["master"] in LEAF_FAMILY, f"resize out of the buffer family: {edit}"
        assert edit["pre"].get("master") == "sg13g2_buf_1"
    for edit in repairs:
        assert edit["target"] == f"cap:func:slow:{LEAF_PIN}", f"repair aims elsewhere: {edit['target']}"

    for scenario, violations in planning.final_violations.items():
        assert violations == [], f"cap violations left at {scenario}: {violations}"
    assert planning.leaf_entries() == [], f"repaired violation also left: {planning.leaf_entries()}"
    assert all(entry.get("reason") for entry in planning.result.unresolved)
    assert_no_new_timing_violation(planning)


def test_clock_resize_that_breaks_fast_hold_is_not_kept(kit, library, tmp_path):
    planning = Planning(clock_layout(), planner_config(tmp_path, kit), library, skewed_modes())

    assert planning.timers.tried, "the planner tried no candidate"
    assert_kept_edits_match(planning)
    for figures in planning.timers.kept_figures:
        for scenario, record in figures.items():
            assert record["hold_count"] <= planning.start[scenario]["hold_count"], (
                f"an edit was kept with a new hold violation at {scenario.name}")
    assert_no_new_timing_violation(planning)

    left = leaf_cap(planning.final_violations["func:slow"])
    if left:
        assert planning.leaf_entries(), f"{LEAF_NET} left over its limit with no reason"
        assert all(entry.get("reason") for entry in planning.leaf_entries())
    else:
        assert planning.splits_of_leaf() or planning.resizes_of_leaf()


# DONT-TOUCH

def dont_touch_in_database(layout, tmp_path, kit):
    layout.instances[LEAF]["dont_touch"] = True
    layout.nets[LEAF_NET]["dont_touch"] = True
    return planner_config(tmp_path, kit)


def dont_touch_in_configuration(layout, tmp_path, kit):
    return planner_config(tmp_path, kit, dont_touch_cells=["ck_leaf_*"], dont_touch_nets=[LEAF_NET])


@pytest.mark.parametrize("marking", [dont_touch_in_database, dont_touch_in_configuration],
                         ids=["database", "configuration"])
def test_dont_touch_clock_leaf_is_reported(kit, library, tmp_path, marking):
    layout = clock_layout()
    config = marking(layout, tmp_path, kit)

    planning = Planning(layout, config, library, relaxed_modes())

    assert_kept_edits_match(planning)
    assert planning.touching_leaf() == [], f"edits touch the dont-touch leaf: {planning.touching_leaf()}"
    assert leaf_cap(planning.final_violations["func:slow"]), "the violation vanished without an edit"
    assert planning.leaf_reasons() == {"dont_touch"}, f"left as {planning.leaf_entries()}"
    assert_no_new_timing_violation(planning)
