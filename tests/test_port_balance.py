import time

import pytest

from layouts import plain_config
from sambalpuri_eco.config import Corner, Mode, Scenario
from sambalpuri_eco.design import Design
from sambalpuri_eco.plan import AreaBudget, plan_round, protected_objects
from sambalpuri_eco.plan.context import RoundContext
from sambalpuri_eco.plan.ports import clock_chain, delay_window, early_group
from sambalpuri_eco.sites import SiteMap
from test_clock_repair import TreeMode
from test_planner import assert_kept_edits_match, place_row
from test_port_skew import assert_skew_kept, assert_skew_refused
from test_useful_skew import (BUFFERS, DELAYS, DONT_USE, LEAF_NET, Planning, SlewTimers, assert_no_new_hold_violation,
                              kit_libraries, skew_layout)

# BALANCE CASE
# The useful-skew case (rA launches into rC, which fails setup by about 40 ps, and rC
# launches into rD) with four toggling flip-flops added to its leaf, so that the core
# branch clocks seven flip-flops behind ck_buf. A host branch of three flip-flops h0 to h2
# hangs behind its own buffer ck_host, and both buffers are fed straight from the clock
# port, whose net adds no delay in the timers. The host registers are fed from the input
# port hin under a false path and drive nothing. The port registers are rA (from din),
# rD (to dout) and the three host registers.
#
# The two buffers give the branches about the same tree latency, so the mode's latency
# table sets the skew: the host registers are clocked 1.35, 1.30 and 1.25 ns early at the
# slow corner and 0.98, 0.94 and 0.90 ns early at the fast one. With ten flip-flops on the
# clock the mean sits 0.39 ns (slow) and 0.282 ns (fast) before the core, so the host
# registers are 0.96, 0.91 and 0.86 ns (slow) and 0.698, 0.658 and 0.618 ns (fast) before
# the mean, every one over the 0.48 ns bound (0.5 ns less 20 ps), and the core's port
# registers are 0.39 and 0.282 ns after it. A chain of delay d on the host branch moves the
# mean by 3d/10, so a host register's gap falls by 0.7d. The window is therefore
# (0.96 - 0.48) / 0.7 = 0.686 ns to (0.86 + 0.48) / 0.7 = 1.914 ns at the slow corner and
# 0.311 to 1.569 ns at the fast one, and a chain inside it takes the core's port registers
# no further out.

BOUND_NS = 0.5 - 0.020
HOST = ("h0", "h1", "h2")
CORE = ("rA", "rC", "rD", "rE", "rF", "rG", "rH")
CORE_PORTS = ("rA", "rD")
HOST_EARLY = {"h0": {"slow": 1.35, "fast": 0.98}, "h1": {"slow": 1.30, "fast": 0.94},
              "h2": {"slow": 1.25, "fast": 0.90}}
HOST_NEAR = {"h0": {"slow": 0.50, "fast": 0.40}, "h1": {"slow": 0.45, "fast": 0.36},
             "h2": {"slow": 0.40, "fast": 0.32}}
HOST_LEAF = "ck_host_leaf"
HOST_BUFFER = "ck_host"
HOST_MIDDLE = "ck_hmid"
CLOCK_BUFFERS = ("ck_buf", HOST_BUFFER, HOST_MIDDLE)
TREE_SPREAD_NS = 0.05
PERIOD_NS = 0.975
# h0's path to hout keeps about 0.13 ns of setup at the slow corner, less than any chain in the window
HOST_OUTPUT_DELAY = 0.3
CHAIN_SURPRISE_NS = 1.5


def balance_layout(depth=1, stranger=False, host_output=False, dont_touch=()):
    layout = skew_layout()
    del layout.instances["ck_root"]
    del layout.nets["ck_trunk"]

    # CLOCK TREE
    layout.add(HOST_BUFFER, "sg13g2_buf_4", 10, 80)
    if depth == 1:
        layout.net("clk", "clk", "ck_buf/A", f"{HOST_BUFFER}/A", type="CLOCK")
    else:
        layout.add(HOST_MIDDLE, "sg13g2_buf_4", 10, 100)
        layout.net("clk", "clk", "ck_buf/A", f"{HOST_MIDDLE}/A", type="CLOCK")
        layout.net("ck_host_mid", f"{HOST_MIDDLE}/X", f"{HOST_BUFFER}/A", type="CLOCK")

    # CORE
    toggles = []
    for name in ("rE", "rF", "rG", "rH"):
        toggles += [(name, "sg13g2_dfrbpq_1"), (f"g{name}", "sg13g2_inv_1")]
    place_row(layout, 7, toggles, first_site=40)
    for name in ("rE", "rF", "rG", "rH"):
        layout.net(f"q{name}", f"{name}/Q", f"g{name}/A")
        layout.net(f"d{name}", f"g{name}/Y", f"{name}/D")
    layout.net(LEAF_NET, "ck_buf/X", *(f"{flop}/CLK" for flop in CORE), type="CLOCK")

    # HOST
    host = list(HOST) + (["hx"] if stranger else [])
    place_row(layout, 12, [(name, "sg13g2_dfrbpq_1") for name in host], first_site=70)
    layout.port("hin", "INPUT")
    layout.net("hin", "hin", *(f"{name}/D" for name in HOST))
    if stranger:
        layout.port("hin2", "INPUT")
        layout.net("hin2", "hin2", "hx/D")
    layout.net(HOST_LEAF, f"{HOST_BUFFER}/X", *(f"{name}/CLK" for name in host), type="CLOCK")
    if host_output:
        place_row(layout, 13, [("p0", "sg13g2_dlygate4sd3_1"), ("p1", "sg13g2_dlygate4sd3_1"),
                               ("p2", "sg13g2_dlygate4sd1_1")], first_site=70)
        layout.port("hout", "OUTPUT")
        layout.net("hq", "h0/Q", "p0/A")
        layout.net("hp0", "p0/X", "p1/A")
        layout.net("hp1", "p1/X", "p2/A")
        layout.net("hout", "p2/X", "hout")
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in list(CORE) + host))

    # DONT-TOUCH MARKS IN THE DATABASE
    for name in dont_touch:
        (layout.instances if name in layout.instances else layout.nets)[name]["dont_touch"] = True
    return layout


def balance_modes(early=HOST_EARLY, names=("func",), output_delay=0.0, stranger=False):
    latency = {f"{name}/CLK": {role: -value for role, value in table.items()} for name, table in early.items()}
    ends = {f"{name}/D" for name in HOST} | ({"hx/D"} if stranger else set())
    return {name: TreeMode(period=PERIOD_NS, input_delay=0.5, output_delay=output_delay, latency=latency,
                           false_endpoints=ends) for name in names}


def balance_config(tmp_path, kit, liberty, names=("func",), **changes):
    modes = []
    for name in names:
        sdc = tmp_path / f"{name}.sdc"
        sdc.write_text("create_clock -name clk -period 1.0 [get_ports clk]\n")
        modes.append(Mode(name, [sdc]))
    corners = [Corner("slow", "slow", "max", liberty["slow"]), Corner("fast", "fast", "min", liberty["fast"])]
    return plain_config(tmp_path, corners=corners, modes=modes, dont_use=list(DONT_USE), **changes)


# TIMERS

class BalanceTimers(SlewTimers):
    """The tree timers, with some clock pins on a clock of their own in some modes."""

    def __init__(self, layout, config, modes, libraries, own_clocks=None):
        self.own_clocks = own_clocks or {}
        super().__init__(layout, config, modes, libraries)

    def clock_arrivals(self, pins=()):
        found = super().clock_arrivals(pins)
        for scenario, (arrivals, waveforms) in found.items():
            own = self.own_clocks.get(scenario.mode, {})
            for pin, clocks in arrivals.items():
                if pin in own:
                    arrivals[pin] = {own[pin]: clocks["clk"]}
            for clock in set(own.values()):
                waveforms[clock] = waveforms["clk"]
        return found


class SlowChainTimers(BalanceTimers):
    """Timers that see every delay cell in a clock tree 1.5 ns slower than its Liberty."""

    def clock_latency(self, pin, role):
        cells = sum(1 for owner, _ in self.tree_buffers(pin) if self.state.masters[owner] in DELAYS)
        return super().clock_latency(pin, role) + CHAIN_SURPRISE_NS * cells


class BalancePlanning(Planning):
    def __init__(self, tmp_path, kit, kit_libraries, early=HOST_EARLY, names=("func",), own_clocks=None,
                 output_delay=0.0, layout_options=None, timers=BalanceTimers, **changes):
        liberty, libraries = kit_libraries
        self.libraries = libraries
        self.timers_class = timers
        self.layout_options = dict(layout_options or {})
        stranger = self.layout_options.get("stranger", False)
        self.make_modes = lambda: balance_modes(early, names, output_delay, stranger)
        self.own_clocks = own_clocks
        self.config = balance_config(tmp_path, kit, liberty, names, **changes)
        self.layout = balance_layout(**self.layout_options)
        self.design = Design.from_dump(self.layout.dump(), libraries["slow"])
        self.timers = self.fresh_timers()
        self.start = self.timers.summaries()
        self.start_nets = self.timers.state.nets()
        self.start_arrivals = arrivals(self.timers)
        sites = SiteMap(self.design, self.config)
        self.result = plan_round(self.design, libraries["slow"], self.timers, self.config, sites, AreaBudget(1000.0),
                                 1, protected_objects(self.config), time_budget_s=120.0)
        self.edits = list(self.result.edits)
        self.final = self.timers.summaries()
        self.final_arrivals = arrivals(self.timers)

    # A mode follows the tree of the timers made last, so every timer gets modes of its own.
    def fresh_timers(self):
        return self.timers_class(balance_layout(**self.layout_options), self.config, self.make_modes(),
                                 self.libraries, self.own_clocks)

    def start_net_of(self, pin):
        owner, terminal = pin.split("/")
        return next(net for net, record in self.layout.nets.items() if [owner, terminal] in record["pins"])

    def balance_edits(self):
        return [edit for edit in self.edits if edit["reason"] == "port_balance"]

    def balance_trials(self):
        return [entry for entry in self.result.trials if entry.get("why") == "port_balance"]

    def balanced_arrivals(self):
        """Clock arrivals with the balance chain alone, as the timers see it."""
        replay = self.fresh_timers()
        for edit in self.balance_edits():
            replay.try_edit(edit)
        return arrivals(replay)


# FIGURES FOR ASSERTIONS

def arrivals(timers):
    """Every flip-flop's clock arrival per scenario: the tree and the latency table."""
    pins = [f"{name}/CLK" for name, master in timers.state.masters.items() if master.startswith("sg13g2_dfrbpq")]
    return {scenario.name: {pin: timers.modes[scenario.mode].clock_latency(pin, timers.roles[scenario.corner])
                            for pin in pins}
            for scenario in timers.scenarios}


def offsets(figures, clocks):
    """Each register's clock arrival less its clock's mean, per scenario (negative is early)."""
    found = {}
    for scenario, pins in figures.items():
        for members in clocks[scenario.split(":")[0]]:
            mean = sum(pins[f"{name}/CLK"] for name in members) / len(members)
            for name in members:
                found.setdefault(scenario, {})[name] = pins[f"{name}/CLK"] - mean
    return found


def one_clock(names=("func",), stranger=False):
    members = list(CORE) + list(HOST) + (["hx"] if stranger else [])
    return {name: [members] for name in names}


def edit_names(edit):
    """Instances and nets that an edit names, its load pins' instances included."""
    found = {edit.get(key) for key in ("instance", "new_instance", "net", "new_net")}
    found |= {load.split("/")[0] for load in edit.get("loads", [])}
    return found - {None}


def assert_rule_kept(start, now, registers, bound=BOUND_NS):
    for scenario, figures in start.items():
        for name in registers:
            allowed = max(bound, abs(figures[name]))
            assert abs(now[scenario][name]) <= allowed + 1e-9, (
                f"{name} is {now[scenario][name]:+.4f} ns from the mean at {scenario}, past {allowed:.4f} ns "
                f"(it was {figures[name]:+.4f} ns)")


def assert_no_balance(planning):
    assert planning.balance_edits() == [], f"balance kept: {planning.balance_edits()}"
    for edit in planning.edits:
        assert HOST_BUFFER not in edit_names(edit), f"an edit names {HOST_BUFFER}: {edit}"
    assert planning.timers.state.net_of(f"{HOST_BUFFER}/A") == planning.start_net_of(f"{HOST_BUFFER}/A")


@pytest.fixture(scope="module")
def balanced(kit, kit_libraries, tmp_path_factory):
    return BalancePlanning(tmp_path_factory.mktemp("balanced"), kit, kit_libraries)


# PREMISE

def test_premise_of_the_early_host_branch(kit, kit_libraries, tmp_path):
    liberty, libraries = kit_libraries
    config = balance_config(tmp_path, kit, liberty)
    timers = BalanceTimers(balance_layout(), config, balance_modes(), libraries)

    # the branches' trees nearly agree, so the table sets the skew
    for scenario, value in timers.latency("h0/CLK").items():
        assert abs(value - timers.latency("rA/CLK")[scenario]) < TREE_SPREAD_NS, scenario
    start = offsets(arrivals(timers), one_clock())
    for scenario, figures in start.items():
        for name in HOST:
            assert -figures[name] > BOUND_NS, f"{name} is only {figures[name]:+.4f} ns from the mean at {scenario}"
        for name in CORE_PORTS:
            assert 0.0 < figures[name] < BOUND_NS, f"{name} is {figures[name]:+.4f} ns from the mean at {scenario}"

    # hand figures of the case, within the trees' spread
    slow, fast = start["func:slow"], start["func:fast"]
    for name, gap in (("h0", 0.96), ("h1", 0.91), ("h2", 0.86)):
        assert -slow[name] == pytest.approx(gap, abs=TREE_SPREAD_NS)
    for name, gap in (("h0", 0.698), ("h1", 0.658), ("h2", 0.618)):
        assert -fast[name] == pytest.approx(gap, abs=TREE_SPREAD_NS)

    setup = timers.setup_slack("rC/D")
    assert -0.06 < setup["func:slow"] < -0.02, setup
    for record in timers.summaries().values():
        assert record["hold_count"] == 0 and record["setup_count"] <= 1
        assert record["slew_count"] == 0 and record["cap_count"] == 0


def test_premise_of_the_host_output_path(kit, kit_libraries, tmp_path):
    liberty, libraries = kit_libraries
    config = balance_config(tmp_path, kit, liberty)
    timers = BalanceTimers(balance_layout(host_output=True), config, balance_modes(output_delay=HOST_OUTPUT_DELAY),
                           libraries)

    # less setup than the least chain in the window, and no hold lost
    assert 0.05 < timers.setup_slack("hout")["func:slow"] < 0.686 - 0.1
    assert min(timers.hold_slack("hout").values()) > 0.05
    assert timers.setup_slack("dout")["func:slow"] > 0.1
    for record in timers.summaries().values():
        assert record["hold_count"] == 0 and record["setup_count"] <= 1


# THE BALANCE

def test_early_host_branch_gets_a_chain_in_front_of_its_buffer(balanced):
    assert_kept_edits_match(balanced)
    chain = balanced.balance_edits()
    assert chain, f"no balance kept; trials {balanced.balance_trials()}"

    net = "clk"
    for position, edit in enumerate(chain):
        assert edit["op"] == "insert_buffer"
        assert edit["net"] == net, f"chain cell {position} is not on the net feeding {HOST_BUFFER}: {edit}"
        assert edit["loads"] == [f"{HOST_BUFFER}/A"], edit
        assert edit["target"].startswith("port_skew:"), edit["target"]
        net = edit["new_net"]
    masters = [edit["master"] for edit in chain]
    assert all(master in DELAYS for master in masters[:-1]), masters
    assert masters[-1] in DELAYS | BUFFERS, masters
    assert any(master in DELAYS for master in masters), masters

    # the chain drives the host buffer, and the core branch keeps the port
    timers = balanced.timers
    assert timers.state.net_of(f"{HOST_BUFFER}/A") == chain[-1]["new_net"]
    assert timers.state.net_of("ck_buf/A") == "clk"
    for edit in balanced.edits:
        assert not set(CLOCK_BUFFERS) & {edit.get("instance"), edit.get("new_instance")}, edit
        if edit not in chain:
            assert not {"ck_buf/A", f"{HOST_BUFFER}/A"} & set(edit.get("loads", [])), edit


def test_chain_brings_every_host_register_within_the_bound(balanced):
    start = offsets(balanced.start_arrivals, one_clock())
    after = balanced.balanced_arrivals()
    now = offsets(after, one_clock())

    # one delay on the whole host branch, none on the core
    for scenario, pins in after.items():
        delays = {name: pins[f"{name}/CLK"] - balanced.start_arrivals[scenario][f"{name}/CLK"] for name in HOST}
        assert min(delays.values()) > 0.0, (scenario, delays)
        assert max(delays.values()) - min(delays.values()) < 1e-9, (scenario, delays)
        for name in CORE:
            assert pins[f"{name}/CLK"] == pytest.approx(balanced.start_arrivals[scenario][f"{name}/CLK"])

    for scenario, figures in start.items():
        for name in HOST:
            assert -figures[name] > BOUND_NS
            assert abs(now[scenario][name]) <= BOUND_NS + 1e-9, (
                f"{name} is {now[scenario][name]:+.4f} ns from the new mean at {scenario}")
        for name in CORE_PORTS:
            assert abs(now[scenario][name]) <= BOUND_NS + 1e-9, (
                f"{name} is {now[scenario][name]:+.4f} ns from the new mean at {scenario}")
    assert_rule_kept(start, now, HOST + CORE_PORTS)


def test_useful_skew_is_kept_after_the_balance(balanced):
    move = assert_skew_kept(balanced)
    assert balanced.edits.index(balanced.balance_edits()[-1]) < balanced.edits.index(move), (
        "the balance came after the skew move")

    # the rule still holds once the skew has moved the mean
    start = offsets(balanced.start_arrivals, one_clock())
    assert_rule_kept(start, offsets(balanced.final_arrivals, one_clock()), HOST + CORE_PORTS)


def test_early_group_is_the_host_branch(kit, kit_libraries, tmp_path):
    liberty, libraries = kit_libraries
    config = balance_config(tmp_path, kit, liberty)
    layout = balance_layout()
    design = Design.from_dump(layout.dump(), libraries["slow"])
    timers = BalanceTimers(layout, config, balance_modes(), libraries)
    context = RoundContext(design, libraries["slow"], timers, config, SiteMap(design, config), AreaBudget(100.0), 1,
                           protected_objects(config), time.monotonic() + 60.0)

    assert clock_chain(context, "h0/CLK") == [(HOST_LEAF, f"{HOST_BUFFER}/X"), ("clk", "clk")]
    group = early_group(context, context.port_skew())

    assert group["net"] == HOST_LEAF
    assert group["driver"] == HOST_BUFFER
    assert group["input"] == f"{HOST_BUFFER}/A"
    assert sorted(group["pins"]) == [f"{name}/CLK" for name in HOST]
    assert group["early"] == [f"{name}/CLK" for name in HOST]


def test_chain_goes_in_front_of_the_highest_buffer_of_the_branch(kit, kit_libraries, tmp_path):
    planning = BalancePlanning(tmp_path, kit, kit_libraries, layout_options={"depth": 2})

    assert_kept_edits_match(planning)
    start = offsets(planning.start_arrivals, one_clock())
    assert all(-start[scenario][name] > BOUND_NS for scenario in start for name in HOST)
    chain = planning.balance_edits()
    assert chain, f"no balance kept; trials {planning.balance_trials()}"
    assert chain[0]["net"] == "clk" and chain[0]["loads"] == [f"{HOST_MIDDLE}/A"], chain[0]
    assert all(edit["loads"] == [f"{HOST_MIDDLE}/A"] for edit in chain)
    assert planning.timers.state.net_of(f"{HOST_BUFFER}/A") == "ck_host_mid"
    assert_rule_kept(start, offsets(planning.balanced_arrivals(), one_clock()), HOST + CORE_PORTS)


# A SECOND MODE
# In the split mode the host registers are alone on a clock of their own, hclk, and the
# core is alone on clk. Whatever the chain's delay, the host registers and hclk's mean move
# together there, so the split mode sets no bound. Were hclk bounded as if the host
# registers were a small share of it, the bound would stop the chain at 0.48 ns plus h2's
# 0.05 ns lead on hclk's mean, below the 0.686 ns that the function mode needs.

SPLIT = {"split": {f"{name}/CLK": "hclk" for name in HOST}}
SPLIT_CLOCKS = {"func": one_clock()["func"], "split": [list(CORE), list(HOST)]}


def test_host_clock_of_its_own_sets_no_bound(kit, kit_libraries, tmp_path):
    planning = BalancePlanning(tmp_path, kit, kit_libraries, names=("func", "split"), own_clocks=SPLIT)

    assert_kept_edits_match(planning)
    chain = planning.balance_edits()
    assert chain, f"no balance kept; trials {planning.balance_trials()}"
    assert chain[0]["net"] == "clk" and chain[0]["loads"] == [f"{HOST_BUFFER}/A"]

    start = offsets(planning.start_arrivals, SPLIT_CLOCKS)
    now = offsets(planning.balanced_arrivals(), SPLIT_CLOCKS)
    for scenario, figures in start.items():
        if scenario.startswith("func:"):
            for name in HOST:
                assert abs(now[scenario][name]) <= BOUND_NS + 1e-9, (scenario, name, now[scenario][name])
            continue
        for name in HOST + CORE_PORTS:
            assert abs(figures[name]) <= BOUND_NS
            assert abs(now[scenario][name]) <= abs(figures[name]) + 1e-9, (
                f"the chain took {name} from {figures[name]:+.4f} to {now[scenario][name]:+.4f} ns at {scenario}")
    assert_rule_kept(start, now, HOST + CORE_PORTS)
    assert_skew_kept(planning)


# NO BALANCE

def test_no_balance_without_a_port_register_over(kit, kit_libraries, tmp_path):
    planning = BalancePlanning(tmp_path, kit, kit_libraries, early=HOST_NEAR)

    start = offsets(planning.start_arrivals, one_clock())
    for scenario, figures in start.items():
        for name in HOST + CORE_PORTS:
            assert abs(figures[name]) < BOUND_NS, (scenario, name, figures[name])
    assert_kept_edits_match(planning)
    assert_no_balance(planning)
    assert planning.balance_trials() == []
    assert_skew_kept(planning)


def test_no_balance_when_the_subtree_holds_a_port_register_that_is_not_early(kit, kit_libraries, tmp_path):
    # hx, fed from hin2 and clocked with the core, shares the host leaf
    planning = BalancePlanning(tmp_path, kit, kit_libraries, layout_options={"stranger": True})

    clocks = one_clock(stranger=True)
    start = offsets(planning.start_arrivals, clocks)
    for scenario, figures in start.items():
        assert all(-figures[name] > BOUND_NS for name in HOST), (scenario, figures)
        assert abs(figures["hx"]) < BOUND_NS, (scenario, figures["hx"])
    assert_kept_edits_match(planning)
    assert_no_balance(planning)
    assert planning.balance_trials() == []
    assert_skew_refused(planning)
    assert "port_skew" in planning.reasons("rC/D"), planning.reasons("rC/D")


def test_no_balance_when_the_host_port_is_excluded(kit, kit_libraries, tmp_path):
    planning = BalancePlanning(tmp_path, kit, kit_libraries, port_skew_exclude=["hin"])

    assert_kept_edits_match(planning)
    assert_no_balance(planning)
    assert_skew_kept(planning)


def test_balance_that_costs_setup_is_refused(kit, kit_libraries, tmp_path):
    planning = BalancePlanning(tmp_path, kit, kit_libraries, output_delay=HOST_OUTPUT_DELAY,
                               layout_options={"host_output": True})

    assert_kept_edits_match(planning)
    assert_no_balance(planning)
    trials = planning.balance_trials()
    assert trials, "no balance was tried"
    assert all(not entry["kept"] and entry["reason"] == "setup_trade" for entry in trials), trials
    change = trials[0]["change"]["func:slow"]
    assert change["wns"] < 0.0 and change["tns"] < 0.0, change
    for scenario, before in planning.start.items():
        assert planning.final[scenario]["wns"] >= min(before["wns"], 0.0) - 1e-6, f"WNS worse at {scenario.name}"
    for scenario, value in planning.timers.setup_slack("hout").items():
        assert value > 0.0, f"hout fails setup at {scenario}"
    assert_no_new_hold_violation(planning)


def test_balance_that_the_timers_see_past_the_mean_is_refused(kit, kit_libraries, tmp_path):
    # A chain of the window holds a delay cell, since a buffer alone is far under 0.686 ns, so
    # the timers see it at least 2.186 ns long, past the 1.914 ns that keeps h2 within the
    # bound after the mean.
    planning = BalancePlanning(tmp_path, kit, kit_libraries, timers=SlowChainTimers)

    assert_kept_edits_match(planning)
    assert_no_balance(planning)
    trials = planning.balance_trials()
    assert trials, "no balance was tried"
    assert all(not entry["kept"] and entry["reason"] == "port_skew" for entry in trials), trials
    assert_skew_refused(planning)


# DONT-TOUCH
# A new cell may drive a dont-touch cell's input, but a dont-touch net is never buffered.

def dont_touch_planning(tmp_path, kit, kit_libraries, where, name, key):
    if where == "configuration":
        return BalancePlanning(tmp_path, kit, kit_libraries, **{key: [name]})
    return BalancePlanning(tmp_path, kit, kit_libraries, layout_options={"dont_touch": (name,)})


@pytest.mark.parametrize("where", ["database", "configuration"])
def test_dont_touch_host_buffer_still_gets_the_chain_in_front(kit, kit_libraries, tmp_path, where):
    planning = dont_touch_planning(tmp_path, kit, kit_libraries, where, HOST_BUFFER, "dont_touch_cells")

    assert_kept_edits_match(planning)
    chain = planning.balance_edits()
    assert chain, f"no balance kept; trials {planning.balance_trials()}"
    assert chain[0]["net"] == "clk" and chain[-1]["loads"] == [f"{HOST_BUFFER}/A"], chain
    for edit in planning.edits:
        assert HOST_BUFFER not in {edit.get("instance"), edit.get("new_instance")}, edit


@pytest.mark.parametrize("where", ["database", "configuration"])
def test_dont_touch_net_above_the_host_buffer_is_not_buffered(kit, kit_libraries, tmp_path, where):
    planning = dont_touch_planning(tmp_path, kit, kit_libraries, where, "clk", "dont_touch_nets")

    assert_kept_edits_match(planning)
    for edit in planning.edits:
        assert edit.get("net") != "clk", f"the dont-touch net clk is buffered: {edit}"
    assert_no_balance(planning)


# WINDOW ARITHMETIC
# A handmade set of port-skew figures: 10 flip-flops on clk, of which e0, e1 and e2 are the
# early port registers and g3 a register that shares their subtree, so the group's share
# of the clock is 4/10 and a chain of delay d moves their gaps by 0.6d. The bound is the
# 0.5 ns limit less 20 ps.

SLOW = Scenario("func", "slow")
FAST = Scenario("func", "fast")
EARLY = ["e0/CLK", "e1/CLK", "e2/CLK"]
GROUP = {"pins": EARLY + ["g3/CLK"], "early": EARLY}


class Figures:
    def __init__(self, guard_ns=0.020):
        self.guard = guard_ns
        self.arrivals, self.means, self.members, self.limits = {}, {}, {}, {}

    def clock(self, scenario, clock, pins, limit_ns=0.5):
        key = (scenario, clock)
        self.arrivals[key] = dict(pins)
        self.members[key] = len(pins)
        self.means[key] = sum(pins.values()) / len(pins)
        self.limits[key] = limit_ns
        return self


def clk_pins(early, shared, others, count=6):
    pins = {pin: value for pin, value in zip(EARLY, early)}
    pins["g3/CLK"] = shared
    pins.update({f"c{index}/CLK": others for index in range(count)})
    return pins


def test_window_of_one_clock():
    # slow: mean (0 + 0.1 + 0.2 + 0.9 + 6 x 1.0) / 10 = 0.72, gaps 0.72, 0.62, 0.52
    # fast: mean (0 + 0.05 + 0.1 + 0.45 + 6 x 0.8) / 10 = 0.54, gaps 0.54, 0.49, 0.44
    figures = Figures().clock(SLOW, "clk", clk_pins((0.0, 0.1, 0.2), 0.9, 1.0))
    figures.clock(FAST, "clk", clk_pins((0.0, 0.05, 0.1), 0.45, 0.8))

    low, high = delay_window(figures, GROUP)

    assert low["slow"] == pytest.approx((0.72 - 0.48) / 0.6)
    assert high["slow"] == pytest.approx((0.52 + 0.48) / 0.6)
    assert low["fast"] == pytest.approx((0.54 - 0.48) / 0.6)
    assert high["fast"] == pytest.approx((0.44 + 0.48) / 0.6)


def test_window_needs_no_delay_where_the_group_is_inside():
    # fast: mean (0 + 0.05 + 0.1 + 0.5 + 6 x 0.6) / 10 = 0.425, gaps 0.425, 0.375, 0.325
    figures = Figures().clock(FAST, "clk", clk_pins((0.0, 0.05, 0.1), 0.5, 0.6))

    low, high = delay_window(figures, GROUP)

    assert low["fast"] == pytest.approx(0.0)
    assert high["fast"] == pytest.approx((0.325 + 0.48) / 0.6)


def test_window_takes_the_tightest_mode_at_each_corner():
    # func: gaps 0.72 and 0.52 over a share of 0.6, as above
    # test: 20 flip-flops, 16 of them at 1.0, mean (0.3 + 0.9 + 16) / 20 = 0.86,
    #       gaps 0.86, 0.76, 0.66 over a share of 0.8, with a 0.6 ns limit
    figures = Figures().clock(SLOW, "clk", clk_pins((0.0, 0.1, 0.2), 0.9, 1.0))
    figures.clock(Scenario("test", "slow"), "clk", clk_pins((0.0, 0.1, 0.2), 0.9, 1.0, count=16), limit_ns=0.6)

    low, high = delay_window(figures, GROUP)

    assert low["slow"] == pytest.approx(max((0.72 - 0.48) / 0.6, (0.86 - 0.58) / 0.8))
    assert high["slow"] == pytest.approx(min((0.52 + 0.48) / 0.6, (0.66 + 0.58) / 0.8))
    assert low["slow"] == pytest.approx(0.4) and high["slow"] == pytest.approx(1.55)


# A filled clock, were it counted, would give no window: alone, its share is zero; with
# others, x clocked 20 ns early drags the mean 0.5 ns (of 40) or 1.0 ns (of 20) before the
# group, so its high bound would fall below zero.

def filled_clock(others):
    hclk = {pin: 0.0 for pin in GROUP["pins"]}
    group = dict(GROUP)
    if others:
        shared = [f"f{index}/CLK" for index in range(others)]
        hclk.update({pin: 0.0 for pin in shared})
        hclk["x/CLK"] = -20.0
        group["pins"] = GROUP["pins"] + shared
    return hclk, group


# A group of 95% or more of a clock's flip-flops counts as filling it.
@pytest.mark.parametrize("others, share", [(0, 1.0), (35, 39 / 40), (15, 19 / 20)],
                         ids=["alone", "39_of_40", "19_of_20"])
def test_clock_that_the_group_fills_sets_no_bound(others, share):
    figures = Figures().clock(SLOW, "clk", clk_pins((0.0, 0.1, 0.2), 0.9, 1.0))
    hclk, group = filled_clock(others)
    assert len(group["pins"]) / len(hclk) == pytest.approx(share)
    figures.clock(Scenario("split", "slow"), "hclk", hclk)
    figures.clock(Scenario("split", "fast"), "hclk", hclk)

    low, high = delay_window(figures, group)

    assert low == {"slow": pytest.approx((0.72 - 0.48) / 0.6)}
    assert high == {"slow": pytest.approx((0.52 + 0.48) / 0.6)}


def test_clock_without_an_early_register_sets_no_bound():
    figures = Figures().clock(SLOW, "clk", clk_pins((0.0, 0.1, 0.2), 0.9, 1.0))
    figures.clock(Scenario("split", "slow"), "core", {"c0/CLK": 0.0, "c1/CLK": 2.0})

    low, high = delay_window(figures, GROUP)

    assert low == {"slow": pytest.approx((0.72 - 0.48) / 0.6)}
    assert high == {"slow": pytest.approx((0.52 + 0.48) / 0.6)}
