import pytest

from sambalpuri_eco.design import Design
from sambalpuri_eco.library import Library
from sambalpuri_eco.sites import SiteMap
from test_planner import (DELAY_MASTERS, Planning, assert_kept_edits_match, assert_no_new_violation, place_row,
                          planner_config, ram_layout)
from timing import FakeTimers, ModeTiming

GUARD_NS = 0.010
MACRO_MARGIN_NS = 0.034


@pytest.fixture(scope="module")
def library(kit):
    return Library.from_liberty(kit.corner_liberty("slow"))


# SLEW-SENSITIVE SRAM

class SharpSlewTimers(FakeTimers):
    """The RAM's hold requirement at mem/D grows while a buffer drives the pin directly."""

    def __init__(self, layout, config, modes, growth_ns):
        super().__init__(layout, config, modes)
        self.growth_ns = growth_ns

    def graph(self, scenario):
        edges, sources, endpoints, nets, drivers = super().graph(scenario)
        driver = drivers.get(self.state.net_of("mem/D"))
        if driver and "mem/D" in endpoints:
            master = self.state.masters.get(driver.split("/")[0], "")
            if master.startswith("sg13g2_buf_"):
                setup, hold = endpoints["mem/D"]
                endpoints["mem/D"] = (setup, hold + self.growth_ns.get(self.roles[scenario.corner], 0.0))
        return edges, sources, endpoints, nets, drivers


class SharpSlewPlanning(Planning):
    def __init__(self, layout, config, library, modes, growth_ns, budget_um2=1000.0):
        from sambalpuri_eco.plan import AreaBudget, plan_round, protected_objects

        self.layout = layout
        self.config = config
        self.design = Design.from_dump(layout.dump(), library)
        self.timers = SharpSlewTimers(layout, config, modes, growth_ns)
        self.start = self.timers.summaries()
        sites = SiteMap(self.design, config)
        self.result = plan_round(self.design, library, self.timers, config, sites, AreaBudget(budget_um2), 1,
                                 protected_objects(config), time_budget_s=120.0)
        self.edits = list(self.result.edits)
        self.final = self.timers.summaries()

    def trials_for(self, pin):
        return [trial for trial in self.result.trials if trial["target"].split(":")[-1] == pin]

    def chain_for(self, pin):
        return [edit for edit in self.inserted() if edit["target"].split(":")[-1] == pin]


# CASE

def ram_and_twin_layout():
    """ram_layout with a second register pair: rA drives rX over one net."""
    layout = ram_layout()
    place_row(layout, 10, [("rA", "sg13g2_dfrbpq_1"), ("rX", "sg13g2_dfrbpq_1")], first_site=50)
    layout.nets["clk"]["pins"] += [["rA", "CLK"], ["rX", "CLK"]]
    layout.nets["rst_n"]["pins"] += [["rA", "RESET_B"], ["rX", "RESET_B"]]
    layout.nets["din"]["pins"].append(["rA", "D"])
    layout.net("qa", "rA/Q", "rX/D")
    return layout


# The case is drawn for a macro-pin margin of 34 ps, whatever the default.
MARGIN_PS = 34.0

# mem/D fails fast hold by 5 ps, so the guard band and the macro-pin margin ask 49 ps of it: one
# sg13g2_buf_1 (55 ps) on paper. The buffer's sharper slew costs the RAM 80 ps of fast hold
# requirement, which a delay cell ahead of it (99 ps) makes up. rX/D fails by 74 ps and takes a
# delay cell in the first pass, so the round goes on to a second.
def ram_modes(period=5.0):
    return {"func": ModeTiming(period=period, output_delay=period - 0.5,
                               latency={"mem/CLK": {"slow": -0.835, "fast": -0.059}, "rX/CLK": 0.2})}


GROWTH_NS = {"fast": 0.080}
# Beyond the 300 ps cap, and beyond what the 1 ns of slow setup room at mem/D (period 2.5 ns) can pay for
LARGE_GROWTH_NS = {"fast": 0.800}


def buffer_at_ram(instance, master="sg13g2_buf_1", net="d0", load="mem/D"):
    return {"op": "insert_buffer", "instance": instance, "master": master, "net": net, "new_net": f"{instance}_net",
            "loads": [load]}


def test_premise_of_the_sharp_slew(kit, tmp_path):
    timers = SharpSlewTimers(ram_and_twin_layout(), planner_config(tmp_path, kit, macro_pin_hold_margin_ps=MARGIN_PS), ram_modes(), GROWTH_NS)

    before = timers.hold_slack("mem/D")
    assert before["func:fast"] == pytest.approx(-0.005)
    assert before["func:slow"] > GUARD_NS + MACRO_MARGIN_NS
    assert timers.hold_slack("rX/D")["func:fast"] < -GUARD_NS

    # one buffer alone loses slack
    timers.try_edit(buffer_at_ram("probe_buffer"))
    alone = timers.hold_slack("mem/D")
    assert alone["func:fast"] < before["func:fast"]

    # a delay cell ahead of the same buffer covers the need and the growth
    timers.try_edit(buffer_at_ram("probe_delay", "sg13g2_dlygate4sd1_1", load="probe_buffer/A"))
    for scenario, value in timers.hold_slack("mem/D").items():
        assert value >= GUARD_NS + MACRO_MARGIN_NS, f"delay cell and buffer short at {scenario}: {value}"


def test_premise_of_the_large_growth(kit, tmp_path):
    timers = SharpSlewTimers(ram_and_twin_layout(), planner_config(tmp_path, kit, macro_pin_hold_margin_ps=MARGIN_PS), ram_modes(2.5),
                             LARGE_GROWTH_NS)

    assert timers.hold_slack("mem/D")["func:fast"] == pytest.approx(-0.005)
    assert 0.9 < timers.setup_slack("mem/D")["func:slow"] < 1.1
    assert timers.setup_slack("dout")["func:slow"] < 0.2


# SHORTFALL LEARNED IN THE ROUND

def test_refused_buffer_leads_to_a_longer_chain(kit, library, tmp_path):
    planning = SharpSlewPlanning(ram_and_twin_layout(), planner_config(tmp_path, kit, macro_pin_hold_margin_ps=MARGIN_PS), library, ram_modes(),
                                 GROWTH_NS)

    assert_kept_edits_match(planning)
    assert_no_new_violation(planning)
    for scenario, value in planning.timers.hold_slack("mem/D").items():
        assert value >= 0.0, f"hold at mem/D still fails at {scenario}: {value}"
    assert planning.reasons("mem/D") == set()

    # kept chain: delay cells ahead of a buffer
    chain = [edit["master"] for edit in planning.chain_for("mem/D")]
    assert len(chain) > 1, f"chain at mem/D: {chain}"
    assert chain[-1].startswith("sg13g2_buf_")
    assert set(chain[:-1]) <= DELAY_MASTERS

    # the single buffer was tried and refused first
    trials = planning.trials_for("mem/D")
    refused = [index for index, trial in enumerate(trials)
               if not trial["kept"] and trial["reason"] == "no_candidate" and len(trial["cells"]) == 1]
    kept = [index for index, trial in enumerate(trials) if trial["kept"]]
    assert refused, f"no refused single cell at mem/D: {trials}"
    assert len(kept) == 1, f"trials at mem/D: {trials}"
    assert refused[0] < kept[0]
    assert trials[kept[0]]["cells"] == chain
    assert trials[refused[0]]["cells"] == chain[-1:], "the longer chain ends in another buffer"


def test_growth_past_the_setup_room_is_left_unresolved(kit, library, tmp_path):
    planning = SharpSlewPlanning(ram_and_twin_layout(), planner_config(tmp_path, kit, macro_pin_hold_margin_ps=MARGIN_PS), library, ram_modes(2.5),
                                 LARGE_GROWTH_NS)

    assert_kept_edits_match(planning)
    assert_no_new_violation(planning)
    assert planning.chain_for("mem/D") == []
    assert planning.timers.hold_slack("mem/D")["func:fast"] == pytest.approx(-0.005)
    assert planning.reasons("mem/D"), "mem/D left failing without a reason"
    assert planning.reasons("mem/D") <= {"no_candidate", "unfixable_hold"}
    assert not any(trial["kept"] for trial in planning.trials_for("mem/D"))

    # the rest of the round goes on
    for scenario, value in planning.timers.hold_slack("rX/D").items():
        assert value >= 0.0, f"hold at rX/D still fails at {scenario}: {value}"


def test_lone_ram_pin_gets_the_longer_chain(kit, library, tmp_path):
    planning = SharpSlewPlanning(ram_layout(), planner_config(tmp_path, kit, macro_pin_hold_margin_ps=MARGIN_PS), library, ram_modes(), GROWTH_NS)

    assert_kept_edits_match(planning)
    for scenario, value in planning.timers.hold_slack("mem/D").items():
        assert value >= 0.0, f"hold at mem/D still fails at {scenario}: {value}"
    assert len(planning.chain_for("mem/D")) > 1
