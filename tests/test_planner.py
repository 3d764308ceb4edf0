import pytest

from layouts import Layout, plain_config
from sambalpuri_eco.config import Corner, Mode
from sambalpuri_eco.design import Design
from sambalpuri_eco.library import Library
from sambalpuri_eco.sites import SiteMap
from timing import FakeTimers, ModeTiming

DELAY_MASTERS = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"}
UPSIZES = ["sg13g2_dfrbpq_2", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16",
           "sg13g2_nand2_2", "sg13g2_mux2_2"]


# SETTING

@pytest.fixture(scope="module")
def library(kit):
    return Library.from_liberty(kit.corner_liberty("slow"))


def planner_config(tmp_path, kit, sdc_text=None, **changes):
    sdc_text = sdc_text or {"func": ""}
    modes = []
    for name, extra in sdc_text.items():
        sdc = tmp_path / f"{name}.sdc"
        sdc.write_text("create_clock -name clk -period 1.0 [get_ports clk]\n" + extra)
        modes.append(Mode(name, [sdc]))
    corners = [Corner("slow", "slow", "max", kit.corner_liberty("slow")),
               Corner("fast", "fast", "min", kit.corner_liberty("fast"))]
    return plain_config(tmp_path, corners=corners, modes=modes, **changes)


class Planning:
    def __init__(self, layout, config, library, modes, budget_um2=1000.0, hold_margins=None):
        from sambalpuri_eco.plan import AreaBudget, plan_round, protected_objects

        self.layout = layout
        self.config = config
        self.design = Design.from_dump(layout.dump(), library)
        self.timers = FakeTimers(layout, config, modes)
        self.start = self.timers.summaries()
        sites = SiteMap(self.design, config)
        self.result = plan_round(self.design, library, self.timers, config, sites, AreaBudget(budget_um2), 1,
                                 protected_objects(config), time_budget_s=120.0, hold_margins=hold_margins)
        self.edits = list(self.result.edits)
        self.final = self.timers.summaries()

    def inserted(self):
        return [edit for edit in self.edits if edit["op"] == "insert_buffer"]

    def unresolved(self, pin):
        return [entry for entry in self.result.unresolved if entry.get("pin") == pin]

    def reasons(self, pin):
        return {entry["reason"] for entry in self.unresolved(pin)}


def assert_kept_edits_match(planning):
    assert planning.timers.stack == [], "edits left stacked, neither kept nor undone"
    assert [edit["op"] for edit in planning.timers.kept] == [edit["op"] for edit in planning.edits]


def assert_no_new_violation(planning):
    for scenario, before in planning.start.items():
        after = planning.final[scenario]
        assert after["wns"] >= before["wns"] - 1e-6, f"WNS worse at {scenario.name}"
        assert after["setup_count"] <= before["setup_count"], f"setup count grew at {scenario.name}"


def place_row(layout, row, names_and_masters, first_site=2, gap=3):
    site = first_site
    for name, master in names_and_masters:
        layout.add(name, master, row, site)
        site += layout.masters[master]["width"] // 480 + gap


# TWO MODES

def trade_layout():
    layout = Layout(sites=160, rows=12)
    place_row(layout, 5, [("rA", "sg13g2_dfrbpq_1"), ("b1", "sg13g2_buf_1")])
    place_row(layout, 2, [(f"rF{index}", "sg13g2_dfrbpq_1") for index in range(1, 4)])
    place_row(layout, 3, [(f"rF{index}", "sg13g2_dfrbpq_1") for index in range(4, 7)])
    place_row(layout, 7, [(f"rT{index}", "sg13g2_dfrbpq_1") for index in range(1, 4)])
    place_row(layout, 8, [(f"rT{index}", "sg13g2_dfrbpq_1") for index in range(4, 7)])
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")
    flops = ["rA"] + [f"rF{index}" for index in range(1, 7)] + [f"rT{index}" for index in range(1, 7)]
    layout.net("clk", "clk", *(f"{flop}/CLK" for flop in flops))
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in flops))
    layout.net("din", "din", "rA/D")
    layout.net("q", "rA/Q", "b1/A", *(f"rT{index}/D" for index in range(1, 7)))
    layout.net("m", "b1/X", *(f"rF{index}/D" for index in range(1, 7)))
    return layout


TRADE_MODES = {
    "func": ModeTiming(period=0.62, false_endpoints={f"rT{index}/D" for index in range(1, 7)}),
    "test": ModeTiming(period=0.48, false_endpoints={f"rF{index}/D" for index in range(1, 7)}),
}


def test_premise_of_the_trade(kit, tmp_path):
    config = planner_config(tmp_path, kit, {"func": "", "test": ""})
    timers = FakeTimers(trade_layout(), config, TRADE_MODES)
    start = {scenario.name: value for scenario, value in timers.summaries().items()}

    assert start["func:slow"]["tns"] < -0.3
    assert -0.3 < start["test:slow"]["tns"] < 0

    timers.try_edit({"op": "remove_buffer", "instance": "b1"})
    removed = {scenario.name: value for scenario, value in timers.summaries().items()}
    assert removed["func:slow"]["tns"] > start["func:slow"]["tns"] + 0.3
    assert removed["test:slow"]["tns"] < start["test:slow"]["tns"] - 0.1


def test_setup_candidate_that_worsens_the_other_mode_is_refused(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, {"func": "", "test": ""}, dont_use=list(UPSIZES))

    planning = Planning(trade_layout(), config, library, TRADE_MODES)

    assert planning.timers.tried, "the planner tried no candidate"
    assert_kept_edits_match(planning)
    noise = config.tns_noise_ps / 1000.0
    for scenario, before in planning.start.items():
        if scenario.corner == "slow":
            assert planning.final[scenario]["tns"] >= before["tns"] - noise, f"TNS traded away at {scenario.name}"
        assert planning.final[scenario]["wns"] >= before["wns"] - 1e-6
    assert not any(edit["op"] == "remove_buffer" and edit["instance"] == "b1" for edit in planning.edits)
    moved = {load for edit in planning.inserted() for load in edit["loads"]}
    assert not moved & {f"rT{index}/D" for index in range(1, 7)}
    for index in range(1, 7):
        reasons = planning.reasons(f"rF{index}/D")
        assert reasons <= {"setup_trade"}, f"rF{index}/D left as {reasons}"
    assert any(planning.reasons(f"rF{index}/D") == {"setup_trade"} for index in range(1, 7))


def test_upsizing_that_helps_both_modes_is_taken(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, {"func": "", "test": ""})

    planning = Planning(trade_layout(), config, library, TRADE_MODES)

    assert_kept_edits_match(planning)
    assert planning.edits, "no setup edit was kept"
    for scenario, before in planning.start.items():
        assert planning.final[scenario]["tns"] >= before["tns"] - config.tns_noise_ps / 1000.0
    func_slow = next(scenario for scenario in planning.final if scenario.name == "func:slow")
    assert planning.final[func_slow]["tns"] > planning.start[func_slow]["tns"] + 0.1


# MUX BYPASS

def bypass_layout():
    layout = Layout(sites=160, rows=12)
    place_row(layout, 3, [("rS", "sg13g2_dfrbpq_1")] + [(f"i{index}", "sg13g2_inv_1") for index in range(6)]
              + [("mx", "sg13g2_mux2_1"), ("rE", "sg13g2_dfrbpq_1")])
    place_row(layout, 4, [("rB", "sg13g2_dfrbpq_1")], first_site=60)
    for port in ("clk", "rst_n", "din", "sel"):
        layout.port(port, "INPUT")
    flops = ("rS", "rB", "rE")
    layout.net("clk", "clk", *(f"{flop}/CLK" for flop in flops))
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in flops))
    layout.net("din", "din", "rS/D", "rB/D")
    layout.net("s0", "rS/Q", "i0/A")
    for index in range(1, 6):
        layout.net(f"s{index}", f"i{index - 1}/Y", f"i{index}/A")
    layout.net("sum", "i5/Y", "mx/A0")
    layout.net("byp", "rB/Q", "mx/A1")
    layout.net("sel", "sel", "mx/S")
    layout.net("d", "mx/X", "rE/D")
    return layout


# rE is clocked 0.3 ns late: the bypass from rB fails hold at the fast corner, and the sum
# path leaves rE 0.10 ns of setup slack, less than any cell's slow delay.
BYPASS_MODES = {"func": ModeTiming(period=0.737, input_delay=0.4, latency={"rE/CLK": 0.3})}


def test_premise_of_the_bypass(kit, tmp_path):
    timers = FakeTimers(bypass_layout(), planner_config(tmp_path, kit), BYPASS_MODES)

    hold = timers.hold_slack("rE/D")
    setup = timers.setup_slack("rE/D")
    bypass = timers.slacks(["mx/A1", "rE/D"])

    assert hold["func:fast"] < -0.05
    assert 0.05 < setup["func:slow"] < 0.12
    slow = next(scenario for scenario in timers.scenarios if scenario.name == "func:slow")
    assert bypass[slow]["mx/A1"][0] > 0.4


def test_hold_delay_goes_on_the_bypass_branch(kit, library, tmp_path):
    planning = Planning(bypass_layout(), planner_config(tmp_path, kit), library, BYPASS_MODES)

    assert_kept_edits_match(planning)
    inserted = planning.inserted()
    assert inserted, "no hold delay was inserted"
    for edit in inserted:
        assert "rE/D" not in edit["loads"], f"delay put at the endpoint: {edit}"
    assert any(edit["net"] == "byp" and edit["loads"] == ["mx/A1"] for edit in inserted)
    for scenario, value in planning.timers.hold_slack("rE/D").items():
        assert value >= 0.0, f"hold at rE/D still fails at {scenario}: {value}"
    for scenario, value in planning.timers.setup_slack("rE/D").items():
        assert value >= 0.0, f"setup at rE/D fails at {scenario}: {value}"
    assert_no_new_violation(planning)


# SRAM HOLD GROWTH

def ram_layout(tight_output=True):
    """rL drives the RAM's D; with a tight output path, WNS is set away from the RAM."""
    layout = Layout(sites=160, rows=16)
    layout.macro("mem", "eco_ram", 2400 + 60 * 480, 3780 + 6 * 3780, [4800, 3780, 4800, 3780])
    place_row(layout, 4, [("rL", "sg13g2_dfrbpq_1"), ("rO", "sg13g2_dfrbpq_1")], first_site=50)
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")
    layout.net("clk", "clk", "rL/CLK", "rO/CLK", "mem/CLK")
    layout.net("rst_n", "rst_n", "rL/RESET_B", "rO/RESET_B")
    layout.net("din", "din", "rL/D")
    layout.net("d0", "rL/Q", "mem/D")
    layout.net("q0", "mem/Q", "rO/D")
    if tight_output:
        layout.port("dout", "OUTPUT")
        layout.net("dout", "rO/Q", "dout")
    return layout


RAM_MODES = {"func": ModeTiming(period=5.0, output_delay=4.5)}


def test_premise_of_the_ram_hold_growth(kit, tmp_path):
    timers = FakeTimers(ram_layout(), planner_config(tmp_path, kit), RAM_MODES)

    hold = timers.hold_slack("mem/D")

    assert -0.1 < hold["func:fast"] < 0
    assert hold["func:slow"] < -0.6


def test_ram_hold_chain_covers_the_slow_corner_too(kit, library, tmp_path):
    planning = Planning(ram_layout(), planner_config(tmp_path, kit), library, RAM_MODES)

    assert_kept_edits_match(planning)
    assert planning.inserted(), "no hold delay was inserted"
    allowed = DELAY_MASTERS | {f"sg13g2_buf_{size}" for size in (1, 2, 4, 8, 16)}
    assert {edit["master"] for edit in planning.inserted()} <= allowed
    for scenario, value in planning.timers.hold_slack("mem/D").items():
        assert value >= 0.0, f"hold at mem/D still fails at {scenario}: {value}"
    assert "unfixable_hold" not in planning.reasons("mem/D")
    assert_no_new_violation(planning)


def test_hold_spends_positive_setup_margin(kit, library, tmp_path):
    layout = ram_layout(tight_output=False)
    config = planner_config(tmp_path, kit)
    timers = FakeTimers(layout, config, RAM_MODES)
    margin = timers.setup_slack("mem/D")["func:slow"] - timers.setup_slack("rO/D")["func:slow"]
    assert -timers.hold_slack("mem/D")["func:slow"] > margin > 0, "the fix must lower a positive WNS"

    planning = Planning(layout, config, library, RAM_MODES)

    for scenario, value in planning.timers.hold_slack("mem/D").items():
        assert value >= 0.0, f"hold at mem/D still fails at {scenario}: {value}"
    for scenario, value in planning.final.items():
        assert value["wns"] >= 0.0, f"setup fails at {scenario.name}"


def test_area_budget_stops_hold_cells(kit, library, tmp_path):
    planning = Planning(ram_layout(), planner_config(tmp_path, kit), library, RAM_MODES, budget_um2=5.0)

    assert planning.inserted() == []
    assert planning.reasons("mem/D") == {"area_budget"}


# DELAY OVER TWO BRANCHES

def branches_layout():
    layout = Layout(sites=200, rows=12)
    place_row(layout, 3, [("rL", "sg13g2_dfrbpq_1"), ("g1", "sg13g2_nand2_1"), ("g2", "sg13g2_nand2_1"),
                          ("rE", "sg13g2_dfrbpq_1")])
    place_row(layout, 5, [("rZ", "sg13g2_dfrbpq_1"), ("rO", "sg13g2_dfrbpq_1")], first_site=40)
    place_row(layout, 1, [("rK", "sg13g2_dfrbpq_1")] + [(f"i{index}", "sg13g2_inv_1") for index in range(10)])
    for port in ("clk", "rst_n", "din", "en"):
        layout.port(port, "INPUT")
    layout.port("dout", "OUTPUT")
    flops = ("rL", "rE", "rZ", "rK", "rO")
    layout.net("clk", "clk", *(f"{flop}/CLK" for flop in flops))
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in flops))
    layout.net("din", "din", "rL/D", "rK/D", "rO/D")
    layout.net("dout", "rO/Q", "dout")
    layout.net("en", "en", "g2/B")
    layout.net("a", "rL/Q", "g1/A")
    layout.net("b", "g1/Y", "g2/A", "rZ/D")
    layout.net("c", "g2/Y", "rE/D")
    layout.net("k0", "rK/Q", "i0/A")
    for index in range(1, 10):
        layout.net(f"k{index}", f"i{index - 1}/Y", f"i{index}/A")
    layout.net("k10", "i9/Y", "g1/B")
    return layout


# rE is clocked late, so the short path from rL fails hold by 0.2 ns at the fast corner.
# Each point of that path has about 0.38 ns of slow setup slack: through g1/A the path
# to rZ (clocked early) limits it, through g2/A and rE/D the long path from rK. Any chain
# giving 0.21 ns at the fast corner takes more than 0.45 ns at the slow corner. The output
# path from rO keeps WNS at 0.03 ns.
BRANCH_MODES = {"func": ModeTiming(
    period=1.05, input_delay=0.6, output_delay=0.705,
    latency={"rE/CLK": {"slow": 0.55, "fast": 0.414}, "rZ/CLK": {"slow": -0.145, "fast": -0.06}},
    false_paths={("rK", "rZ/D")})}


def test_premise_of_the_two_branches(kit, tmp_path):
    timers = FakeTimers(branches_layout(), planner_config(tmp_path, kit), BRANCH_MODES)
    slow = next(scenario for scenario in timers.scenarios if scenario.name == "func:slow")

    hold = timers.hold_slack("rE/D")
    points = timers.slacks(["g1/A", "g2/A", "rE/D"])[slow]

    assert hold["func:fast"] < -0.15
    for pin in ("g1/A", "g2/A", "rE/D"):
        assert 0.30 < points[pin][0] < 0.45, f"setup slack through {pin}: {points[pin]}"
    assert min(timers.setup_slack(pin)["func:slow"] for pin in ("rE/D", "rZ/D")) > 0.3


def test_hold_delay_spread_over_two_branches(kit, library, tmp_path):
    planning = Planning(branches_layout(), planner_config(tmp_path, kit), library, BRANCH_MODES)

    assert_kept_edits_match(planning)
    for scenario, value in planning.timers.hold_slack("rE/D").items():
        assert value >= 0.0, f"hold at rE/D still fails at {scenario}: {value}"
    nets = {edit["net"] for edit in planning.inserted()}
    assert len(nets) >= 2, f"delay at one point only: {planning.inserted()}"
    assert "unfixable_hold" not in planning.reasons("rE/D")
    for scenario, value in planning.final.items():
        assert value["wns"] >= 0.0, f"setup fails at {scenario.name}"


def test_hold_without_setup_room_is_unfixable_with_proof(kit, library, tmp_path):
    modes = {"func": ModeTiming(
        period=0.75, input_delay=0.6, output_delay=0.405,
        latency={"rE/CLK": {"slow": 0.55, "fast": 0.414}, "rZ/CLK": {"slow": -0.4, "fast": -0.06}},
        false_paths={("rK", "rZ/D")})}

    planning = Planning(branches_layout(), planner_config(tmp_path, kit), library, modes)

    assert planning.timers.setup_slack("rE/D")["func:slow"] >= -1e-6
    assert planning.reasons("rE/D") == {"unfixable_hold"}
    entry = planning.unresolved("rE/D")[0]
    assert entry.get("figures"), "an unfixable hold carries its proof"
    for scenario, value in planning.final.items():
        assert value["wns"] >= planning.start[scenario]["wns"] - 1e-6


# DONT-TOUCH AND SDC-NAMED OBJECTS

def test_dont_touch_cells_and_nets_are_never_edited(kit, library, tmp_path):
    layout = trade_layout()
    layout.instances["rA"]["dont_touch"] = True
    layout.nets["q"]["dont_touch"] = True
    config = planner_config(tmp_path, kit, dont_touch_cells=["b*"], dont_touch_nets=["m"])

    planning = Planning(layout, config, library, {"func": TRADE_MODES["func"]})

    assert_kept_edits_match(planning)
    touched = set()
    for edit in planning.edits:
        touched.update(edit.get(key) for key in ("instance", "net"))
        touched.update(planning.design.net_of(*load.split("/")) for load in edit.get("loads", []) if "/" in load)
    assert not touched & {"rA", "b1", "q", "m"}, f"edits touch dont-touch objects: {planning.edits}"
    for index in range(1, 7):
        assert planning.reasons(f"rF{index}/D") <= {"dont_touch"}


def test_hold_point_on_a_dont_touch_net_is_not_used(kit, library, tmp_path):
    layout = ram_layout()
    layout.nets["d0"]["dont_touch"] = True

    planning = Planning(layout, planner_config(tmp_path, kit), library, RAM_MODES)

    assert not [edit for edit in planning.edits if edit.get("net") == "d0" or "mem/D" in edit.get("loads", [])]
    assert planning.reasons("mem/D") == {"dont_touch"}


def removal_layout():
    layout = Layout(sites=160, rows=12)
    place_row(layout, 5, [("rA", "sg13g2_dfrbpq_1"), ("b1", "sg13g2_buf_1")])
    place_row(layout, 2, [(f"rF{index}", "sg13g2_dfrbpq_1") for index in range(1, 4)])
    place_row(layout, 3, [(f"rF{index}", "sg13g2_dfrbpq_1") for index in range(4, 7)])
    for port in ("clk", "rst_n", "din"):
        layout.port(port, "INPUT")
    flops = ["rA"] + [f"rF{index}" for index in range(1, 7)]
    layout.net("clk", "clk", *(f"{flop}/CLK" for flop in flops))
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in flops))
    layout.net("din", "din", "rA/D")
    layout.net("q", "rA/Q", "b1/A")
    layout.net("m", "b1/X", *(f"rF{index}/D" for index in range(1, 7)))
    return layout


REMOVAL_MODES = {"func": ModeTiming(period=0.55), "test": ModeTiming(period=0.55)}


def test_buffer_removal_is_a_setup_candidate(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, {"func": "", "test": ""}, dont_use=list(UPSIZES))

    planning = Planning(removal_layout(), config, library, REMOVAL_MODES)

    assert any(edit["op"] == "remove_buffer" and edit["instance"] == "b1" for edit in planning.edits)


def test_buffer_named_in_an_sdc_exception_is_not_removed(kit, library, tmp_path):
    config = planner_config(tmp_path, kit, {"func": "", "test": "set_false_path -through [get_pins b1/X]\n"},
                            dont_use=list(UPSIZES))

    planning = Planning(removal_layout(), config, library, REMOVAL_MODES)

    assert_kept_edits_match(planning)
    for edit in planning.edits:
        assert not (edit["op"] in ("remove_buffer", "clone", "swap_pins") and edit["instance"] == "b1"), edit
