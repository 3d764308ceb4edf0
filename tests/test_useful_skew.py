from pathlib import Path

import pytest

from layouts import Layout, plain_config
from sambalpuri_eco.config import Corner, Mode
from sambalpuri_eco.design import Design
from sambalpuri_eco.library import Library
from sambalpuri_eco.sites import SiteMap
from test_clock_repair import MAX_PF, PIN_PF, ClockTimers, TreeMode
from test_planner import assert_kept_edits_match, place_row

CASES = Path(__file__).resolve().parent / "cases"

BUFFERS = {f"sg13g2_buf_{size}" for size in (1, 2, 4, 8, 16)}
DELAYS = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"}
# Larger sizes of the cells on the data paths, so that useful skew is the only setup move left
DONT_USE = ["sg13g2_dfrbpq_2", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"]
LEAF_NET = "ck_leaf"
NEW_NET_SHARE = 0.8

# SLEW MODEL
# Output transition as in the kit's Liberty for a sharp input edge: ns at 1 fF, and ns
# per pF of load beyond that.
SLEW = {
    "sg13g2_buf_1": {"slow": (0.0233, 6.12), "fast": (0.0102, 2.53)},
    "sg13g2_buf_2": {"slow": (0.0246, 3.00), "fast": (0.0106, 1.25)},
    "sg13g2_buf_4": {"slow": (0.0304, 1.46), "fast": (0.0134, 0.61)},
    "sg13g2_buf_8": {"slow": (0.0250, 0.75), "fast": (0.0108, 0.31)},
    "sg13g2_buf_16": {"slow": (0.0250, 0.38), "fast": (0.0110, 0.16)},
    "sg13g2_dlygate4sd1_1": {"slow": (0.0275, 5.95), "fast": (0.0117, 2.47)},
    "sg13g2_dlygate4sd2_1": {"slow": (0.0312, 5.90), "fast": (0.0138, 2.44)},
    "sg13g2_dlygate4sd3_1": {"slow": (0.0499, 5.87), "fast": (0.0217, 2.44)},
    "sg13g2_dfrbpq_1": {"slow": (0.0265, 5.93), "fast": (0.0116, 2.45)},
    "sg13g2_inv_1": {"slow": (0.0179, 6.18), "fast": (0.0099, 2.45)},
    "eco_ram": {"slow": (0.0880, 9.51), "fast": (0.0400, 4.32)},
}
MACRO_PIN_PF = {("eco_ram", "CLK"): 0.010, ("eco_ram", "D"): 0.005}
SOURCE_SLEW_NS = 0.02


# TIMERS

class MacroLayout(Layout):
    def __init__(self, **arguments):
        super().__init__(**arguments)
        self.macro_pins = {}

    def dump(self):
        record = super().dump()
        record["macro_pins"] = {name: {pin: list(point) for pin, point in pins.items()}
                                for name, pins in self.macro_pins.items()}
        return record


class SlewTimers(ClockTimers):
    def __init__(self, layout, config, modes, libraries):
        self.libraries = libraries
        self.pin_places = {(name, pin): tuple(point) for name, pins in layout.macro_pins.items()
                           for pin, point in pins.items()}
        super().__init__(layout, config, modes)

    # LOADS

    def place(self, pin_name):
        owner, pin = pin_name.split("/")
        return self.pin_places.get((owner, pin)) or self.state.places[owner]

    def wire_pf(self, net, role):
        points = [self.place(pin) for pin in self.state.pins_on(net) if "/" in pin]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        half_perimeter_um = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
        return {"slow": 0.00050, "fast": 0.00034}[role] * half_perimeter_um

    def pin_pf(self, pin_name, role):
        owner, pin = pin_name.split("/")
        master = self.state.masters[owner]
        return MACRO_PIN_PF.get((master, pin)) or PIN_PF[role][(master, pin)]

    def load_pf(self, net, role):
        total = self.wire_pf(net, role)
        for pin in self.state.pins_on(net):
            if "/" in pin and not self.is_driver(pin):
                total += self.pin_pf(pin, role)
        return total

    # SLEWS

    def slew(self, net, role):
        driver = self.driver_of(net)
        if driver is None or "/" not in driver:
            return SOURCE_SLEW_NS
        intrinsic, slope = SLEW[self.state.masters[driver.split("/")[0]]][role]
        return intrinsic + slope * max(0.0, self.load_pf(net, role) - 0.001)

    def slew_limit(self, net, role):
        limits = []
        for pin_name in self.state.pins_on(net):
            if "/" not in pin_name:
                continue
            owner, pin = pin_name.split("/")
            record = self.libraries[role].cells[self.state.masters[owner]].pins.get(pin)
            if record is not None and record.max_transition:
                limits.append(record.max_transition)
        return min(limits, default=None)

    def slew_violations(self, scenario):
        role = self.roles[scenario.corner]
        found = []
        for net in sorted(self.state.nets()):
            limit = self.slew_limit(net, role)
            value = self.slew(net, role)
            if limit is not None and value > limit:
                found.append({"pin": self.driver_of(net), "net": net, "kind": "slew", "value": round(value, 6),
                              "limit": limit})
        return found

    def cap_violations(self, scenario):
        role = self.roles[scenario.corner]
        found = []
        for net in sorted(self.state.nets()):
            driver = self.driver_of(net)
            if driver is None or "/" not in driver:
                continue
            limit = MAX_PF.get(self.state.masters[driver.split("/")[0]], 0.3)
            load = self.load_pf(net, role)
            if load > limit:
                found.append({"pin": driver, "net": net, "kind": "cap", "value": round(load, 6), "limit": limit})
        return found

    # REQUESTS

    def summaries(self):
        figures = super().summaries()
        for scenario, record in figures.items():
            record["slew_count"] = len(self.slew_violations(scenario))
        return figures

    def electrical(self):
        return {scenario: self.cap_violations(scenario) + self.slew_violations(scenario)
                for scenario in self.scenarios}

    def net(self, scenario, net):
        reply = super().net(scenario, net)
        reply["slew_ns"] = round(self.slew(net, self.roles[scenario.corner]), 6)
        return reply

    # FIGURES FOR ASSERTIONS

    def driver_master(self, pin_name):
        driver = self.driver_of(self.state.net_of(pin_name))
        return self.state.masters.get(driver.split("/")[0]) if driver and "/" in driver else None


# SETTING

def corner_libraries(kit, eco_libraries=None):
    eco_libraries = eco_libraries or {}
    return {role: [kit.liberty[role], eco_libraries.get(role, CASES / f"eco_{role}.lib")]
            for role in ("slow", "fast")}


def skew_config(tmp_path, kit, liberty, **changes):
    sdc = tmp_path / "func.sdc"
    sdc.write_text("create_clock -name clk -period 1.0 [get_ports clk]\n")
    corners = [Corner("slow", "slow", "max", liberty["slow"]), Corner("fast", "fast", "min", liberty["fast"])]
    return plain_config(tmp_path, corners=corners, modes=[Mode("func", [sdc])], **changes)


def read_libraries(liberty):
    return {role: Library.from_liberty(paths) for role, paths in liberty.items()}


@pytest.fixture(scope="module")
def kit_libraries(kit):
    liberty = corner_libraries(kit)
    return liberty, read_libraries(liberty)


class Planning:
    def __init__(self, layout, config, libraries, modes):
        from sambalpuri_eco.plan import AreaBudget, plan_round, protected_objects

        self.layout = layout
        self.design = Design.from_dump(layout.dump(), libraries["slow"])
        self.timers = SlewTimers(layout, config, modes, libraries)
        self.start = self.timers.summaries()
        self.start_nets = self.timers.state.nets()
        self.start_latency = {pin: self.timers.latency(pin) for pin in self.clock_pins()}
        sites = SiteMap(self.design, config)
        self.result = plan_round(self.design, libraries["slow"], self.timers, config, sites, AreaBudget(1000.0), 1,
                                 protected_objects(config), time_budget_s=120.0)
        self.edits = list(self.result.edits)
        self.final = self.timers.summaries()

    def clock_pins(self):
        record = self.layout.nets.get(LEAF_NET, {"pins": []})
        return [f"{owner}/{pin}" for owner, pin in record["pins"] if owner != "PIN"]

    def inserted(self):
        return [edit for edit in self.edits if edit["op"] == "insert_buffer"]

    def skew_edits(self):
        return [edit for edit in self.inserted() if edit["net"] == LEAF_NET]

    def moving(self, pin):
        return [edit for edit in self.inserted() if pin in edit["loads"]]

    def new_nets(self):
        return sorted(self.timers.state.nets() - self.start_nets)

    def reasons(self, pin):
        return {entry.get("reason") for entry in self.result.unresolved if entry.get("pin") == pin}


def by_name(figures):
    return {scenario.name: record for scenario, record in figures.items()}


def assert_no_new_hold_violation(planning):
    for scenario, before in planning.start.items():
        after = planning.final[scenario]
        assert after["hold_count"] <= before["hold_count"], f"hold count grew at {scenario.name}"
        assert after["hold_wns"] >= min(before["hold_wns"], 0.0) - 1e-6, f"hold WNS worse at {scenario.name}"


def assert_no_new_electrical_violation(planning):
    for scenario, before in planning.start.items():
        after = planning.final[scenario]
        for kind in ("slew_count", "cap_count"):
            assert after[kind] <= before[kind], f"{kind} grew at {scenario.name}"


# SKEW CASE
# rA launches through ten inverters into rC, which fails setup at the slow corner by about
# 40 ps; every register hangs on one clock leaf net, so there is no skew at the start. rC
# launches into rD through launch_depth inverters.

CHAIN_DEPTH = {"register": 10, "port": 9, "ram": 16}


def skew_layout(source="register", capture="flop", launch_depth=1):
    layout = MacroLayout(sites=200, rows=16)
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")

    # CLOCK TREE
    layout.add("ck_root", "sg13g2_buf_8", 8, 60)
    layout.add("ck_buf", "sg13g2_buf_4", 8, 80)
    layout.net("clk", "clk", "ck_root/A", type="CLOCK")
    layout.net("ck_trunk", "ck_root/X", "ck_buf/A", type="CLOCK")

    # FAILING PATH
    depth = CHAIN_DEPTH["ram" if capture == "ram" else source]
    chain = [(f"i{index}", "sg13g2_inv_1") for index in range(depth)]
    capture_cell = [("rC", "sg13g2_dfrbpq_1")] if capture == "flop" else []
    flops = []
    if source == "register":
        place_row(layout, 3, [("rA", "sg13g2_dfrbpq_1")] + chain + capture_cell)
        layout.net("din", "din", "rA/D")
        layout.net("c0", "rA/Q", "i0/A")
        flops.append("rA")
    else:
        place_row(layout, 3, chain + capture_cell, first_site=32)
        layout.net("c0", "din", "i0/A")
    for index in range(1, depth):
        layout.net(f"c{index}", f"i{index - 1}/Y", f"i{index}/A")
    endpoint = "rC/D" if capture == "flop" else "mem/D"
    layout.net(f"c{depth}", f"i{depth - 1}/Y", endpoint)

    # CAPTURE AND ITS LAUNCHED PATH
    if capture == "flop":
        flops.append("rC")
        place_row(layout, 5, [("rD", "sg13g2_dfrbpq_1")] + [(f"j{index}", "sg13g2_inv_1")
                                                             for index in range(launch_depth)], first_site=40)
        flops.append("rD")
        layout.net("q0", "rC/Q", "j0/A")
        for index in range(1, launch_depth):
            layout.net(f"q{index}", f"j{index - 1}/Y", f"j{index}/A")
        layout.net(f"q{launch_depth}", f"j{launch_depth - 1}/Y", "rD/D")
        layout.port("dout", "OUTPUT")
        layout.net("dout", "rD/Q", "dout")
        clock_pins = [f"{flop}/CLK" for flop in flops]
    else:
        x, y = 2400 + 120 * 480, 3780 + 9 * 3780
        layout.macro("mem", "eco_ram", x, y, [4800, 3780, 4800, 3780])
        layout.macro_pins["mem"] = {"CLK": [x, y + 6000], "D": [x, y + 1200], "Q": [x, y + 12000]}
        clock_pins = [f"{flop}/CLK" for flop in flops] + ["mem/CLK"]

    layout.net(LEAF_NET, "ck_buf/X", *clock_pins, type="CLOCK")
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in flops))
    return layout


# The SRAM's hold requirement at the slow corner takes a longer path and period.
def skew_modes(source, capture):
    if capture == "ram":
        return {"func": TreeMode(period=1.565, input_delay=0.5)}
    return {"func": TreeMode(period=0.975, input_delay=0.635 if source == "port" else 0.5)}


def skew_planning(tmp_path, kit, kit_libraries, source="register", capture="flop", launch_depth=1,
                  dont_touch=None):
    liberty, libraries = kit_libraries
    layout = skew_layout(source, capture, launch_depth)
    changes = {"dont_use": list(DONT_USE)}
    if dont_touch == "database":
        layout.instances["rC"]["dont_touch"] = True
    elif dont_touch == "configuration":
        changes["dont_touch_cells"] = ["rC"]
    config = skew_config(tmp_path, kit, liberty, **changes)
    return Planning(layout, config, libraries, skew_modes(source, capture))


def skew_timers(tmp_path, kit, kit_libraries, source="register", capture="flop", launch_depth=1):
    liberty, libraries = kit_libraries
    config = skew_config(tmp_path, kit, liberty, dont_use=list(DONT_USE))
    return SlewTimers(skew_layout(source, capture, launch_depth), config,
                      skew_modes(source, capture), libraries)


def clock_branch(timers, load, master="sg13g2_buf_1"):
    x, y = timers.place(load)
    return {"op": "insert_buffer", "net": LEAF_NET, "loads": [load], "master": master, "instance": "skew_probe",
            "new_net": "skew_probe_net", "site": [int(x), int(y - 1890), "R0"]}


def assert_fails_by_about_40_ps(timers, pin):
    setup = timers.setup_slack(pin)
    assert -0.06 < setup["func:slow"] < -0.02, f"setup at {pin}: {setup}"
    assert setup["func:fast"] > 0.15, f"setup at {pin}: {setup}"


# SKEW PREMISES

def test_premise_of_the_failing_capture(kit, kit_libraries, tmp_path):
    timers = skew_timers(tmp_path, kit, kit_libraries)

    assert_fails_by_about_40_ps(timers, "rC/D")
    assert timers.setup_slack("rD/D")["func:slow"] > 0.3
    assert min(timers.hold_slack("rC/D").values()) > 0.3
    for record in by_name(timers.summaries()).values():
        assert record["hold_count"] == 0 and record["setup_count"] <= 1
        assert record["slew_count"] == 0 and record["cap_count"] == 0
    latency = {pin: timers.latency(pin)["func:slow"] for pin in ("rA/CLK", "rC/CLK", "rD/CLK")}
    assert max(latency.values()) - min(latency.values()) < 1e-9, latency

    before = timers.latency("rC/CLK")
    timers.try_edit(clock_branch(timers, "rC/CLK"))
    after = timers.latency("rC/CLK")
    assert after["func:slow"] - before["func:slow"] > 0.08
    assert min(timers.setup_slack("rC/D").values()) > 0.0
    assert timers.setup_slack("rD/D")["func:slow"] > 0.2
    assert all(record["hold_count"] == 0 for record in timers.summaries().values())


def test_premise_of_the_tight_launched_path(kit, kit_libraries, tmp_path):
    timers = skew_timers(tmp_path, kit, kit_libraries, launch_depth=9)

    assert_fails_by_about_40_ps(timers, "rC/D")
    assert 0.0 < timers.setup_slack("rD/D")["func:slow"] < 0.03

    timers.try_edit(clock_branch(timers, "rC/CLK"))
    assert timers.setup_slack("rD/D")["func:slow"] < 0.0


def test_premise_of_the_port_fed_capture(kit, kit_libraries, tmp_path):
    timers = skew_timers(tmp_path, kit, kit_libraries, source="port")

    assert_fails_by_about_40_ps(timers, "rC/D")
    assert timers.setup_slack("rD/D")["func:slow"] > 0.3
    assert min(timers.hold_slack("rC/D").values()) > 0.3

    timers.try_edit(clock_branch(timers, "rC/CLK"))
    assert timers.setup_slack("rC/D")["func:slow"] > 0.0


def test_premise_of_the_ram_capture(kit, kit_libraries, tmp_path):
    timers = skew_timers(tmp_path, kit, kit_libraries, capture="ram")

    assert_fails_by_about_40_ps(timers, "mem/D")
    assert min(timers.hold_slack("mem/D").values()) > 0.25
    assert all(record["hold_count"] == 0 for record in timers.summaries().values())

    timers.try_edit(clock_branch(timers, "mem/CLK"))
    assert min(timers.setup_slack("mem/D").values()) > 0.0
    assert all(record["hold_count"] == 0 for record in timers.summaries().values())


# USEFUL SKEW

def test_failing_capture_gets_a_late_clock_branch(kit, kit_libraries, tmp_path):
    planning = skew_planning(tmp_path, kit, kit_libraries)

    assert_kept_edits_match(planning)
    moves = planning.moving("rC/CLK")
    assert len(moves) == 1, f"rC/CLK moved by {moves}; all edits {planning.edits}"
    edit = moves[0]
    assert edit["net"] == LEAF_NET
    assert edit["loads"] == ["rC/CLK"]
    assert edit["reason"] == "useful skew"
    assert edit["target"] == "setup:func:slow:rC/D"
    assert edit["master"] in BUFFERS | DELAYS
    assert planning.skew_edits() == [edit], f"other clock pins moved: {planning.skew_edits()}"

    for scenario, value in planning.timers.latency("rC/CLK").items():
        assert value > planning.start_latency["rC/CLK"][scenario], f"rC clock not later at {scenario}"
    for scenario, value in planning.timers.setup_slack("rC/D").items():
        assert value >= 0.0, f"setup at rC/D still fails at {scenario}: {value}"
    for scenario, value in planning.timers.setup_slack("rD/D").items():
        assert value >= planning.timers.config.setup_guard_ps / 1000.0, f"rD/D lost its guard band at {scenario}"
    for scenario, record in planning.final.items():
        assert record["setup_count"] == 0, f"setup still fails at {scenario.name}"
    assert_no_new_hold_violation(planning)
    assert_no_new_electrical_violation(planning)


def test_launched_path_without_room_blocks_the_skew(kit, kit_libraries, tmp_path):
    planning = skew_planning(tmp_path, kit, kit_libraries, launch_depth=9)

    assert_kept_edits_match(planning)
    assert planning.moving("rC/CLK") == [], f"rC/CLK moved: {planning.moving('rC/CLK')}"
    assert planning.skew_edits() == [], f"clock leaf split: {planning.skew_edits()}"
    assert planning.timers.setup_slack("rD/D")["func:slow"] > 0.0, "the path launched by rC fails"
    assert planning.timers.setup_slack("rC/D")["func:slow"] < 0.0
    assert planning.reasons("rC/D"), "the setup violation at rC/D is left without a reason"
    assert_no_new_hold_violation(planning)


def test_port_fed_capture_gets_no_skew(kit, kit_libraries, tmp_path):
    planning = skew_planning(tmp_path, kit, kit_libraries, source="port")

    assert_kept_edits_match(planning)
    assert planning.moving("rC/CLK") == [], f"rC/CLK moved: {planning.moving('rC/CLK')}"
    assert planning.skew_edits() == [], f"clock leaf split: {planning.skew_edits()}"
    assert planning.reasons("rC/D"), "the setup violation at rC/D is left without a reason"
    assert_no_new_hold_violation(planning)


@pytest.mark.parametrize("dont_touch", ["database", "configuration"])
def test_dont_touch_capture_gets_no_skew(kit, kit_libraries, tmp_path, dont_touch):
    planning = skew_planning(tmp_path, kit, kit_libraries, dont_touch=dont_touch)

    assert_kept_edits_match(planning)
    assert planning.moving("rC/CLK") == [], f"dont-touch rC/CLK moved: {planning.moving('rC/CLK')}"
    assert planning.skew_edits() == [], f"clock leaf split: {planning.skew_edits()}"
    for edit in planning.edits:
        assert "rC" not in {edit.get("instance"), edit.get("new_instance")}, f"dont-touch rC edited: {edit}"
    assert planning.reasons("rC/D"), "the setup violation at rC/D is left without a reason"


def test_ram_capture_gets_no_skew(kit, kit_libraries, tmp_path):
    planning = skew_planning(tmp_path, kit, kit_libraries, capture="ram")

    assert_kept_edits_match(planning)
    assert planning.moving("mem/CLK") == [], f"SRAM clock pin moved: {planning.moving('mem/CLK')}"
    assert planning.skew_edits() == [], f"clock leaf split: {planning.skew_edits()}"
    for scenario, value in planning.timers.latency("mem/CLK").items():
        assert value <= planning.start_latency["mem/CLK"][scenario] + 1e-9, f"SRAM clock later at {scenario}"
    assert planning.reasons("mem/D"), "the setup violation at mem/D is left without a reason"
    assert_no_new_hold_violation(planning)


# SRAM HOLD CHAIN
# rL sits right under the SRAM's D pin, which the Liberty allows only 80 ps of transition.
# rL meets that limit; a delay cell or the smallest buffer beside the pin misses 80% of it.

RAM_SLEW_LIMIT_NS = 0.080


def tight_ram_liberty(kit, directory):
    eco = {}
    for role in ("slow", "fast"):
        text = (CASES / f"eco_{role}.lib").read_text()
        start = text.index("cell (eco_ram)")
        pin = text.index("pin (D) {", start) + len("pin (D) {")
        changed = text[:pin] + f"\n      max_transition : {RAM_SLEW_LIMIT_NS};" + text[pin:]
        path = directory / f"eco_{role}_tight.lib"
        path.write_text(changed)
        eco[role] = path
    return corner_libraries(kit, eco)


def ram_hold_layout():
    layout = MacroLayout(sites=160, rows=16)
    x, y = 2400 + 60 * 480, 3780 + 6 * 3780
    layout.macro("mem", "eco_ram", x, y, [4800, 3780, 4800, 3780])
    layout.macro_pins["mem"] = {"CLK": [x + 3000, y], "D": [x + 14400, y], "Q": [x + 26000, y]}
    layout.add("rL", "sg13g2_dfrbpq_1", 4, 76)
    layout.add("rO", "sg13g2_dfrbpq_1", 2, 100)
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")
    layout.port("dout", "OUTPUT")
    layout.net("clk", "clk", "rL/CLK", "rO/CLK", "mem/CLK", type="CLOCK")
    layout.net("rst_n", "rst_n", "rL/RESET_B", "rO/RESET_B")
    layout.net("din", "din", "rL/D")
    layout.net("d0", "rL/Q", "mem/D")
    layout.net("q0", "mem/Q", "rO/D")
    layout.net("dout", "rO/Q", "dout")
    return layout


def ram_hold_modes():
    return {"func": TreeMode(period=5.0)}


@pytest.fixture(scope="module")
def tight_libraries(kit, tmp_path_factory):
    liberty = tight_ram_liberty(kit, tmp_path_factory.mktemp("liberty"))
    return liberty, read_libraries(liberty)


def test_premise_of_the_tight_ram_pin(kit, tight_libraries, tmp_path):
    liberty, libraries = tight_libraries
    assert libraries["slow"].cells["eco_ram"].pins["D"].max_transition == pytest.approx(RAM_SLEW_LIMIT_NS)
    assert libraries["fast"].cells["eco_ram"].pins["D"].max_transition == pytest.approx(RAM_SLEW_LIMIT_NS)
    timers = SlewTimers(ram_hold_layout(), skew_config(tmp_path, kit, liberty), ram_hold_modes(), libraries)

    hold = timers.hold_slack("mem/D")
    assert hold["func:slow"] < -0.6 and hold["func:fast"] < 0
    assert all(item == [] for item in timers.electrical().values())
    assert timers.slew("d0", "slow") > NEW_NET_SHARE * RAM_SLEW_LIMIT_NS

    # A cell beside rL, driving the pin, as the nearest free site puts it
    site = [2400 + 103 * 480, 3780 + 4 * 3780, "R0"]
    misses = {}
    for master in sorted(BUFFERS | DELAYS):
        timers.try_edit({"op": "insert_buffer", "net": "d0", "loads": ["mem/D"], "master": master,
                         "instance": "probe", "new_net": "probe_net", "site": site})
        misses[master] = timers.slew("probe_net", "slow") > NEW_NET_SHARE * RAM_SLEW_LIMIT_NS
        timers.undo()
    assert all(misses[master] for master in DELAYS), misses
    assert misses["sg13g2_buf_1"] and not misses["sg13g2_buf_2"], misses


def test_ram_hold_chain_ends_in_a_buffer_within_the_slew_limit(kit, tight_libraries, tmp_path):
    liberty, libraries = tight_libraries
    config = skew_config(tmp_path, kit, liberty)

    planning = Planning(ram_hold_layout(), config, libraries, ram_hold_modes())

    assert_kept_edits_match(planning)
    tried = [edit["master"] for edit in planning.timers.tried if edit["op"] == "insert_buffer"]
    assert planning.inserted(), f"no hold delay kept, mem/D left as {planning.reasons('mem/D')}, tried {tried}"
    timers = planning.timers
    for scenario, value in timers.hold_slack("mem/D").items():
        assert value >= 0.0, f"hold at mem/D still fails at {scenario}: {value}"

    driver = timers.driver_of(timers.state.net_of("mem/D"))
    assert driver.split("/")[0] in {edit["instance"] for edit in planning.inserted()}, (
        f"mem/D is still driven by {driver}")
    assert timers.driver_master("mem/D") in BUFFERS, f"the chain ends in {timers.driver_master('mem/D')}"

    for net in planning.new_nets():
        for role in ("slow", "fast"):
            limit = timers.slew_limit(net, role)
            value = timers.slew(net, role)
            assert value <= NEW_NET_SHARE * limit + 1e-9, (
                f"new net {net} has {value:.4f} ns of slew at the {role} corner, over 80% of {limit} ns")
    assert_no_new_electrical_violation(planning)
