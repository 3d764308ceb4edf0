import copy
import json
from pathlib import Path

import pytest

from conftest import write_config
from layouts import ROW_HEIGHT, SITE_WIDTH, Layout, plain_config
from sambalpuri_eco.config import Corner, Mode
from sambalpuri_eco.design import Design
from sambalpuri_eco.errors import InputError, ToolError
from sambalpuri_eco.library import Library
from sambalpuri_eco.plan.bound import Bound, group_name, setup_bounds
from sambalpuri_eco.report import assign_reasons, attach_bounds, collect_violations, write_reports

CASES = Path(__file__).resolve().parent / "cases"
SLOW_LIB = CASES / "bound_slow.lib"
FAST_LIB = CASES / "bound_fast.lib"

# Wire of the planner's new nets
OHM_PER_UM = 2.0
PF_PER_UM = 0.0002

SETUP_GUARD_NS = 0.005
PERIOD_NS = 1.5
CLOCK_NS = 0.30  # clock arrival at every register and at the SRAM
SETUP_NS = 0.100  # bnd_dff_1 D, setup_rising

# Two bnd_dly_1 at the fast corner: the mean of its flat 0.080 rise and 0.090 fall tables
TWO_DELAY_CELLS_NS = 2 * 0.085

# Every site left of this one is under a hard blockage, so the shortest wires all end at it.
OPEN_SITE = 350

PINS = {
    "nand2": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    "buffer": {"A": "INPUT", "X": "OUTPUT"},
    "flop": {"CLK": "INPUT", "D": "INPUT", "Q": "OUTPUT"},
    "sram": {"CLK": "INPUT", "D": "INPUT", "Q": "OUTPUT"},
    "latch": {"GATE": "INPUT", "D": "INPUT", "Q": "OUTPUT"},
    "fill": {},
}
MASTERS = {  # width in sites, pins
    "bnd_nand2_1": (4, "nand2"),
    "bnd_nand2_2": (6, "nand2"),
    "bnd_nand2_4": (10, "nand2"),
    "bnd_buf_1": (4, "buffer"),
    "bnd_buf_2": (5, "buffer"),
    "bnd_buf_4": (8, "buffer"),
    "bnd_dly_1": (8, "buffer"),
    "bnd_dly_2": (9, "buffer"),
    "bnd_dff_1": (20, "flop"),
    "bnd_dff_2": (22, "flop"),
    "bnd_dlhq_1": (14, "latch"),
    "bnd_fill_1": (1, "fill"),
}
SRAM_SIZE = (28800, 2 * ROW_HEIGHT)


def elmore_ns(length_um, pin_pf):
    return OHM_PER_UM * length_um * (PF_PER_UM * length_um / 2 + pin_pf) * 0.001


def wire_um(site, width):
    """From the centre of a cell placed at a site to the centre of the first open site of its row, in um."""
    return ((OPEN_SITE - site) * SITE_WIDTH + SITE_WIDTH / 2 - width * SITE_WIDTH / 2) / 1000.0


# LAYOUT

class BoundLayout(Layout):
    def __init__(self):
        super().__init__(top="block", sites=400, rows=2)
        self.macro_pins = {}
        self.blockage([self.x0, self.y0, self.x0 + OPEN_SITE * SITE_WIDTH, self.y0 + 2 * ROW_HEIGHT])

    def master(self, name):
        if name not in self.masters:
            if name == "bnd_sram":
                width, height = SRAM_SIZE
                kind, master_class = "sram", "BLOCK"
            else:
                sites, kind = MASTERS[name]
                width, height = sites * SITE_WIDTH, ROW_HEIGHT
                master_class = "CORE_SPACER" if kind == "fill" else "CORE"
            pins = {pin: {"direction": direction, "use": "SIGNAL"} for pin, direction in PINS[kind].items()}
            pins["VDD"] = {"direction": "INOUT", "use": "POWER"}
            pins["VSS"] = {"direction": "INOUT", "use": "GROUND"}
            self.masters[name] = {"width": width, "height": height, "area_um2": width * height / 1e6,
                                  "class": master_class, "pins": pins}
        return self.masters[name]

    def sram(self, name):
        self.macro(name, "bnd_sram", self.x0, self.y0, [0, 0, 0, 0])
        self.macro_pins[name] = {"CLK": [self.x0 + 1000, self.y0 + 500], "D": [self.x0 + 2000, self.y0 + 500],
                                 "Q": [self.x0 + 27800, self.y0 + 3000]}

    def net_of(self, pin):
        for name, record in self.nets.items():
            for owner, terminal in record["pins"]:
                if (terminal if owner == "PIN" else f"{owner}/{terminal}") == pin:
                    return name
        return None

    def dump(self):
        record = super().dump()
        record["macro_pins"] = copy.deepcopy(self.macro_pins)
        return record


def sram_layout(dont_touch=False):
    """An SRAM's read data through a NAND2 and a buffer into bit 5 of a register."""
    layout = BoundLayout()
    layout.sram("ram")
    layout.add("u1", "bnd_nand2_1", 0, 100, dont_touch=dont_touch)
    layout.add("u2", "bnd_buf_2", 0, 250)
    layout.add("rdata_reg_5_", "bnd_dff_1", 0, 300)
    layout.port("clk", "INPUT")
    layout.net("clk", "clk", "ram/CLK", "rdata_reg_5_/CLK")
    layout.net("rdata", "ram/Q", "u1/A")
    layout.net("n1", "u1/Y", "u2/A")
    layout.net("n2", "u2/X", "rdata_reg_5_/D")
    return layout


def logic_layout(skew_chain=False, port_register=False, input_port=False, output_port=False, sram=False,
                 latch=False, dont_touch=False):
    """A register to register path through one NAND2, in row 1, with two more registers on the clock."""
    layout = BoundLayout()
    layout.add("r0", "bnd_dff_1", 1, 100)
    layout.add("u3", "bnd_nand2_1", 1, 200)
    layout.add("cap_reg", "bnd_dff_1", 1, 300, dont_touch=dont_touch)
    layout.add("r1", "bnd_dff_1", 0, 100)
    layout.add("r2", "bnd_dff_1", 0, 200)
    layout.add("ck_buf", "bnd_buf_4", 0, 60)
    layout.port("clk", "INPUT")
    layout.net("clk", "clk", "ck_buf/A", "r0/CLK", "r1/CLK", "r2/CLK")
    if skew_chain:
        layout.add("sk_dly", "bnd_dly_2", 0, 80)
        layout.add("sk_buf", "bnd_buf_2", 0, 90)
        layout.net("ck_net", "ck_buf/X", "sk_dly/A")
        layout.net("sk_net", "sk_dly/X", "sk_buf/A")
        layout.net("sk_leaf", "sk_buf/X", "cap_reg/CLK")
    else:
        layout.net("ck_net", "ck_buf/X", "cap_reg/CLK")
    layout.net("q0", "r0/Q", "u3/A")
    data = ["u3/Y", "cap_reg/D"]
    if sram:
        layout.sram("ram")
        layout.nets["clk"]["pins"].append(["ram", "CLK"])
        data.append("ram/D")
    if latch:
        layout.add("lat", "bnd_dlhq_1", 0, 250)
        layout.nets["clk"]["pins"].append(["lat", "GATE"])
        data.append("lat/D")
    if output_port:
        layout.port("y", "OUTPUT")
        data.append("y")
    layout.net("d", *data)
    if input_port:
        layout.port("din", "INPUT")
        layout.net("din", "din", "u3/B")
    if port_register:
        layout.port("dout", "OUTPUT")
        layout.net("dout", "cap_reg/Q", "dout")
    return layout


# TIMERS

def point(pin, arrival, slew, rise, load=None):
    return {"pin": pin, "arrival": arrival, "slew": slew, "rise": rise, "load": load}


class PathTimers:
    """Slacks, worst paths and clock arrivals as the timers would give them, set by hand."""

    def __init__(self, config, layout, endpoints, slacks, path, arrivals=None):
        self.scenarios = list(config.scenarios)
        self.layout = layout
        self.endpoint_pins = list(endpoints)
        self.figures = slacks  # scenario name: {pin: (setup, hold)}
        self.points = path
        self.arrivals = arrivals or {}  # scenario name: {clock pin: rise arrival}

    def slacks(self, pins):
        return {scenario: {pin: self.figures.get(scenario.name, {}).get(pin, (None, None)) for pin in pins}
                for scenario in self.scenarios}

    def path(self, scenario, endpoint, check):
        assert check == "setup"
        return [dict(item, net=self.layout.net_of(item["pin"])) for item in copy.deepcopy(self.points)]

    def clock_arrivals(self, pins=()):
        found = {}
        for scenario in self.scenarios:
            table = self.arrivals.get(scenario.name, {})
            chosen = [pin for pin in pins if pin in table] if pins else list(table)
            found[scenario] = ({pin: {"clk": (table[pin], None)} for pin in chosen},
                               {"clk": (PERIOD_NS, 0.0, PERIOD_NS / 2)})
        return found

    def endpoints(self, check, limit_ns):
        index = 0 if check == "setup" else 1
        report = {}
        for scenario in self.scenarios:
            figures = self.figures.get(scenario.name, {})
            found = [[pin, figures[pin][index]] for pin in self.endpoint_pins
                     if pin in figures and figures[pin][index] is not None and figures[pin][index] < limit_ns]
            report[scenario] = sorted(found, key=lambda item: item[1])
        return report

    def electrical(self):
        return {scenario: [] for scenario in self.scenarios}

    def summaries(self):
        found = {}
        for scenario in self.scenarios:
            figures = self.figures.get(scenario.name, {})
            setup = [figures[pin][0] for pin in self.endpoint_pins if (figures.get(pin) or (None,))[0] is not None]
            hold = [figures[pin][1] for pin in self.endpoint_pins
                    if (figures.get(pin) or (None, None))[1] is not None]
            setup_failing = [value for value in setup if value < 0]
            hold_failing = [value for value in hold if value < 0]
            found[scenario] = {"wns": min(setup, default=0.0), "tns": sum(setup_failing),
                               "hold_wns": min(hold, default=0.0), "hold_tns": sum(hold_failing),
                               "setup_count": len(setup_failing), "hold_count": len(hold_failing),
                               "slew_count": 0, "cap_count": 0, "fanout_count": 0}
        return found


# SETTING

@pytest.fixture(scope="module")
def library():
    return Library.from_liberty([SLOW_LIB])


def bound_config(directory, modes=("func",), typical=False, slow_liberty=None):
    corners = [Corner("slow", "slow", "max", slow_liberty or [SLOW_LIB])]
    if typical:
        corners.append(Corner("typ", "typical", "nom", [SLOW_LIB]))
    corners.append(Corner("fast", "fast", "min", [FAST_LIB]))
    modes = [Mode(name, [Path(directory) / f"{name}.sdc"]) for name in modes]
    return plain_config(directory, corners=corners, modes=modes,
                        delays=["bnd_dly_1", "bnd_dly_2"], dont_use=[], setup_guard_ps=SETUP_GUARD_NS * 1000.0,
                        port_skew_ns=0.5, port_skew_pct=3.0, port_skew_guard_ps=20.0)


def design_of(layout, library):
    return Design.from_dump(layout.dump(), library)


def report_of(directory, config, timers, design, library, unresolved=(), changes=()):
    """The violations as fix reports them, through report.json and report.md."""
    violations = collect_violations(timers)
    attach_bounds(violations, timers, design, library, config, libraries={"slow": library}, changes=changes)
    assign_reasons(violations, list(unresolved), [], "round_limit")
    write_reports(directory, config, "fix", timers.summaries(), violations)
    return json.loads((Path(directory) / "report.json").read_text()), (Path(directory) / "report.md").read_text()


def setup_violation(report, pin, scenario):
    found = [item for item in report["violations"]
             if item["kind"] == "setup" and item["pin"] == pin and item["scenario"] == scenario]
    assert len(found) == 1, f"{pin} at {scenario}: {found}"
    return found[0]


def group_table(markdown):
    """The rows of report.md's table of capture groups, as tuples of cell texts."""
    lines = markdown.splitlines()
    header = "| group | scenario | endpoints | worst slack | worst bound | out of reach |"
    assert header in lines, "report.md has no table of capture groups"
    rows = []
    for line in lines[lines.index(header) + 2:]:
        if not line.startswith("|"):
            break
        rows.append(tuple(cell.strip() for cell in line.strip("|").split("|")))
    return rows


# MACRO TO REGISTER

# The worst path as timed, at the present sizes: SRAM read data, u1 (bnd_nand2_1), u2 (bnd_buf_2).
SRAM_PATH = [
    point("ram/CLK", 0.30, 0.05, True),
    point("ram/Q", 1.60, 0.12, True, load=0.012),
    point("u1/A", 1.62, 0.14, True),
    point("u1/Y", 1.78, 0.20, False, load=0.012),
    point("u2/A", 1.80, 0.21, False),
    point("u2/X", 1.88, 0.05, False, load=0.002),
    point("rdata_reg_5_/D", 1.885, 0.05, False),
]
SRAM_SLACK_NS = CLOCK_NS + PERIOD_NS - SETUP_NS - 1.885


def sram_timers(config, layout, launched_slack=0.02):
    slacks = {
        "func:slow": {"rdata_reg_5_/D": (SRAM_SLACK_NS, 0.30), "rdata_reg_5_/Q": (launched_slack, 0.40)},
        "func:fast": {"rdata_reg_5_/D": (0.60, 0.25), "rdata_reg_5_/Q": (0.90, 0.20)},
    }
    return PathTimers(config, layout, ["rdata_reg_5_/D"], slacks, SRAM_PATH)


def sram_bound_by_hand():
    """The bound of rdata_reg_5_/D, worked from the tables of bound_slow.lib."""
    launch_clock = 0.30
    launch = 1.60 - 0.30  # the SRAM keeps its clock-to-output and its 0.12 ns output slew as timed

    # u1 falls at 0.12 ns and 12 fF, midway on both axes, so each size gives the mean of the four
    # values of its cell_fall table: bnd_nand2_1 0.140 ns, bnd_nand2_2 0.105 ns, bnd_nand2_4 0.100 ns.
    # The fall_transition of bnd_nand2_4 gives u2 a 0.120 ns edge.
    u1 = (0.060 + 0.100 + 0.100 + 0.140) / 4

    # u2 falls at 0.120 ns and 2 fF, midway down the first column: bnd_buf_1 0.060 ns,
    # bnd_buf_2 0.070 ns, bnd_buf_4 0.085 ns.
    u2 = (0.050 + 0.070) / 2
    cells = u1 + u2

    # u1/A, u2/A and rdata_reg_5_/D to the first open site of row 0
    wires = elmore_ns(119.28, 0.003) + elmore_ns(47.04, 0.003) + elmore_ns(19.44, 0.002)

    least_arrival = launch_clock + launch + cells + wires
    required = CLOCK_NS + PERIOD_NS - SETUP_NS

    # rdata_reg_5_/Q has 20 ps of setup slack less the 5 ps guard band. The 350 ps of one skew cell
    # and the 250 ps of hold slack plus two delay cells are larger.
    capture_delay = 0.020 - SETUP_GUARD_NS
    return {"scenario": "func:slow", "launch_clock": launch_clock, "launch": launch, "cells": cells,
            "wires": wires, "least_arrival": least_arrival, "required": required,
            "capture_delay": capture_delay, "slack": required + capture_delay - least_arrival,
            "limit": "launched_paths"}


def test_premise_sram_path_misses_the_period_at_the_fastest_sizes():
    assert (0.070 + 0.130 + 0.110 + 0.170) / 4 == pytest.approx(0.120)
    assert [wire_um(100, 4), wire_um(250, 5), wire_um(300, 20)] == pytest.approx([119.28, 47.04, 19.44])

    figures = sram_bound_by_hand()

    assert figures["launch"] + figures["cells"] + SETUP_NS > PERIOD_NS
    assert figures["wires"] == pytest.approx(0.0044394, abs=1e-7)
    assert figures["slack"] == pytest.approx(-0.0494394, abs=1e-7)


@pytest.mark.parametrize("planner_reason", ["area_budget", "port_skew", "clock_slew", "setup_trade"])
def test_sram_to_register_path_is_out_of_reach(library, tmp_path, planner_reason):
    layout = sram_layout()
    config = bound_config(tmp_path)
    timers = sram_timers(config, layout)
    unresolved = [{"kind": "setup", "scenario": "func:slow", "pin": "rdata_reg_5_/D", "reason": planner_reason}]

    report, markdown = report_of(tmp_path / "out", config, timers, design_of(layout, library), library, unresolved)

    violation = setup_violation(report, "rdata_reg_5_/D", "func:slow")
    expected = sram_bound_by_hand()
    assert violation["bound"] == {key: round(value, 4) if isinstance(value, float) else value
                                  for key, value in expected.items()}
    assert violation["bound"]["slack"] == -0.0494
    assert violation["reason"] == "out_of_reach"
    assert violation["group"] == "rdata_reg"
    assert report["reasons"] == {"out_of_reach": 1}
    assert group_table(markdown) == [("rdata_reg", "func:slow", "1", "-0.1850", "-0.0494", "1")]


def test_sram_path_within_reach_when_the_capture_clock_can_wait(library, tmp_path):
    layout = sram_layout()
    config = bound_config(tmp_path)
    timers = sram_timers(config, layout, launched_slack=0.30)
    unresolved = [{"kind": "setup", "scenario": "func:slow", "pin": "rdata_reg_5_/D", "reason": "area_budget"}]

    report, _ = report_of(tmp_path / "out", config, timers, design_of(layout, library), library, unresolved)

    violation = setup_violation(report, "rdata_reg_5_/D", "func:slow")
    expected = sram_bound_by_hand()
    assert violation["bound"]["limit"] == "launched_paths"
    assert violation["bound"]["capture_delay"] == round(0.30 - SETUP_GUARD_NS, 4)
    assert violation["bound"]["slack"] == round(expected["required"] + 0.295 - expected["least_arrival"], 4)
    assert violation["reason"] == "area_budget"


@pytest.mark.parametrize("case, cells", [
    # u1 keeps bnd_nand2_1 (0.140 ns, 0.200 ns edge), and u2 sees 0.9 of the slew axis
    ("dont_touch", 0.140 + 0.050 + 0.9 * 0.020),
    # u1 at bnd_nand2_2 (0.105 ns, 0.140 ns edge), and u2 sees 0.6 of the slew axis
    ("dont_use", 0.105 + 0.050 + 0.6 * 0.020),
])
def test_cells_keep_a_dont_touch_master_and_leave_out_dont_use(library, tmp_path, case, cells):
    layout = sram_layout(dont_touch=case == "dont_touch")
    config = bound_config(tmp_path)
    if case == "dont_use":
        config.dont_use = ["bnd_nand2_4"]
    timers = sram_timers(config, layout)

    bounds = setup_bounds(timers, design_of(layout, library), library, config, ["rdata_reg_5_/D"],
                          libraries={"slow": library})

    assert bounds["rdata_reg_5_/D"].cells == pytest.approx(cells)


# LOGIC PATH

# r0 launches through u3 (bnd_nand2_1) into cap_reg, timed at the present sizes.
LOGIC_PATH = [
    point("r0/CLK", 0.30, 0.12, True),
    point("r0/Q", 0.62, 0.06, True, load=0.002),
    point("u3/A", 0.63, 0.07, True),
    point("u3/Y", 0.98, 0.30, False, load=0.012),
    point("cap_reg/D", 0.99, 0.31, False),
]
LOGIC_ARRIVAL_NS = 0.99
INPUT_PATH = [
    point("din", 0.40, 0.04, True, load=0.004),
    point("u3/B", 0.41, 0.05, True),
    point("u3/Y", 0.76, 0.30, False, load=0.012),
    point("cap_reg/D", 0.77, 0.31, False),
]


def logic_least_arrival():
    """The least arrival at cap_reg/D, worked from bound_slow.lib."""
    # r0 rises at its fastest size at 0.12 ns and 2 fF: bnd_dff_1 0.210 ns beats bnd_dff_2 0.225 ns,
    # and gives u3 a 0.040 ns edge.
    launch = (0.200 + 0.220) / 2
    # u3 falls at 0.040 ns and 12 fF, a tenth of the way along the slew axis: bnd_nand2_4 0.084 ns
    # (bnd_nand2_2 0.089 ns, bnd_nand2_1 0.124 ns).
    u3 = 0.08 + 0.1 * (0.12 - 0.08)
    wires = elmore_ns(71.28, 0.003) + elmore_ns(19.44, 0.002)
    return 0.30 + launch + u3 + wires


def logic_slacks(setup, launched, scenarios=("func:slow", "func:fast")):
    """Slacks of cap_reg/D, failing setup in the slow scenarios, and of cap_reg/Q, per scenario or in all."""
    found = {}
    for name in scenarios:
        found[name] = {"cap_reg/D": (setup if name.endswith(":slow") else 0.5, 0.30),
                       "cap_reg/Q": launched[name] if isinstance(launched, dict) else launched}
    return found


@pytest.mark.parametrize("case, planner_reason", [
    ("upsizing", "area_budget"),
    ("upsizing", "setup_trade"),
    ("capture_delay", "no_candidate"),
    ("capture_delay", "clock_slew"),
])
def test_logic_path_within_reach_keeps_the_planner_reason(library, tmp_path, case, planner_reason):
    layout = logic_layout()
    config = bound_config(tmp_path)
    if case == "upsizing":
        # The fastest sizes alone meet the period; cap_reg's own launched paths leave it no capture delay.
        slack, launched = -0.04, (-0.10, 0.50)
    else:
        # Even the fastest sizes miss by about 46 ps; one skew cell on cap_reg's clock would cover it.
        slack, launched = -0.44, (0.50, 0.50)
    timers = PathTimers(config, layout, ["cap_reg/D"], logic_slacks(slack, launched), LOGIC_PATH)
    unresolved = [{"kind": "setup", "scenario": "func:slow", "pin": "cap_reg/D", "reason": planner_reason}]

    report, markdown = report_of(tmp_path / "out", config, timers, design_of(layout, library), library, unresolved)

    assert [wire_um(200, 4), wire_um(300, 20)] == pytest.approx([71.28, 19.44])
    violation = setup_violation(report, "cap_reg/D", "func:slow")
    least = logic_least_arrival()
    required = LOGIC_ARRIVAL_NS + slack
    if case == "upsizing":
        assert required - least > 0
        assert (violation["bound"]["limit"], violation["bound"]["capture_delay"]) == ("launched_paths", 0.0)
    else:
        assert required - least < 0
        assert (violation["bound"]["limit"], violation["bound"]["capture_delay"]) == ("skew_cell", 0.35)
    assert violation["bound"]["least_arrival"] == round(least, 4)
    assert violation["bound"]["slack"] >= 0
    assert violation["reason"] == planner_reason
    assert "out_of_reach" not in report["reasons"]
    assert group_table(markdown)[0][-1] == "0"


def test_endpoint_without_planner_entry_keeps_the_run_reason(library, tmp_path):
    layout = logic_layout()
    config = bound_config(tmp_path)
    timers = PathTimers(config, layout, ["cap_reg/D"], logic_slacks(-0.04, (-0.10, 0.50)), LOGIC_PATH)

    report, _ = report_of(tmp_path / "out", config, timers, design_of(layout, library), library)

    violation = setup_violation(report, "cap_reg/D", "func:slow")
    assert violation["bound"]["slack"] >= 0
    assert violation["reason"] == "round_limit"


@pytest.mark.parametrize("slack, reason", [(-0.00004, "setup_trade"), (-0.00006, "out_of_reach")])
def test_bound_counts_as_reported_to_a_tenth_of_a_picosecond(slack, reason):
    bound = Bound("func:slow", 0.3, 0.2, 0.1, 0.0, 0.6, 0.6, 0.0, slack, "hold", "cap_reg")
    violation = {"kind": "setup", "scenario": "func:slow", "pin": "cap_reg/D", "slack_ns": -0.01,
                 "bound": bound.figures(), "group": "cap_reg"}
    unresolved = [{"kind": "setup", "scenario": "func:slow", "pin": "cap_reg/D", "reason": "setup_trade"}]

    assign_reasons([violation], unresolved, [], "round_limit")

    assert violation["reason"] == reason


# CAPTURE DELAY

def logic_bound(library, directory, layout, slacks, path=LOGIC_PATH, pin="cap_reg/D", arrivals=None, changes=(),
                modes=("func",), typical=False, dont_touch_cells=()):
    config = bound_config(directory, modes=modes, typical=typical)
    config.dont_touch_cells = list(dont_touch_cells)
    timers = PathTimers(config, layout, [pin], slacks, path, arrivals=arrivals)
    bounds = setup_bounds(timers, design_of(layout, library), library, config, [pin], libraries={"slow": library},
                          changes=list(changes))
    bound = bounds[pin]
    assert bound.slack == pytest.approx(bound.required + bound.capture_delay - bound.least_arrival, abs=1e-9)
    return bound


SKEW_CHANGES = [
    {"op": "insert_buffer", "round": 1, "net": "ck_net", "loads": ["cap_reg/CLK"], "master": "bnd_dly_2",
     "instance": "sk_dly", "new_net": "sk_net", "reason": "skew across stages"},
    {"op": "insert_buffer", "round": 1, "net": "sk_net", "loads": ["cap_reg/CLK"], "master": "bnd_buf_2",
     "instance": "sk_buf", "new_net": "sk_leaf", "reason": "useful skew"},
    {"op": "insert_buffer", "round": 1, "net": "clk", "loads": ["cap_reg/CLK"], "master": "bnd_buf_4",
     "instance": "ck_buf", "new_net": "ck_net", "reason": "port_balance"},
]


def test_skew_cell_term_counts_the_skew_cells_already_on_the_clock(library, tmp_path):
    layout = logic_layout(skew_chain=True)
    modes = ("func", "test")
    slacks = logic_slacks(-0.04, (0.30, 0.50), ("func:slow", "func:fast", "test:slow", "test:fast"))
    slacks["test:slow"]["cap_reg/D"] = (-0.06, 0.30)
    # Midway clock arrivals. The skew cells put 0.32 ns on cap_reg's clock in test mode, the bound's
    # scenario, and 0.20 ns in function mode. The buffer in front of them is port balance's, no skew move.
    arrivals = {
        "test:slow": {"ck_buf/A": 0.10, "sk_dly/A": 0.38, "sk_buf/A": 0.55, "cap_reg/CLK": 0.70},
        "func:slow": {"ck_buf/A": 0.10, "sk_dly/A": 0.40, "sk_buf/A": 0.50, "cap_reg/CLK": 0.60},
    }

    bound = logic_bound(library, tmp_path, layout, slacks, arrivals=arrivals, changes=SKEW_CHANGES, modes=modes)

    assert bound.scenario == "test:slow"
    assert bound.limit == "skew_cell"
    assert bound.capture_delay == pytest.approx(0.35 - (0.70 - 0.38))


def test_skew_cell_term_is_the_whole_cell_and_untimed_pins_set_no_limit(library, tmp_path):
    layout = logic_layout()
    slacks = logic_slacks(-0.04, (None, None))
    for table in slacks.values():
        table["cap_reg/D"] = (table["cap_reg/D"][0], None)

    bound = logic_bound(library, tmp_path, layout, slacks)

    assert (bound.limit, bound.capture_delay) == ("skew_cell", pytest.approx(0.35))


def test_launched_paths_term_is_the_worst_slow_or_typical_slack_less_the_guard_band(library, tmp_path):
    layout = logic_layout()
    scenarios = ("func:slow", "func:typ", "func:fast", "test:slow", "test:typ", "test:fast")
    launched = {"func:slow": (0.09, 0.5), "func:typ": (0.07, 0.5), "func:fast": (0.01, 0.5),
                "test:slow": (0.08, 0.5), "test:typ": (0.06, 0.5), "test:fast": (-0.02, 0.5)}
    slacks = logic_slacks(-0.04, launched, scenarios)

    bound = logic_bound(library, tmp_path, layout, slacks, modes=("func", "test"), typical=True)

    assert bound.limit == "launched_paths"
    assert bound.capture_delay == pytest.approx(0.06 - SETUP_GUARD_NS)


def test_hold_term_is_the_worst_fast_hold_slack_plus_two_delay_cells(library, tmp_path):
    layout = logic_layout()
    scenarios = ("func:slow", "func:fast", "test:slow", "test:fast")
    slacks = logic_slacks(-0.04, (0.50, 0.50), scenarios)
    slacks["func:slow"]["cap_reg/D"] = (-0.04, -0.20)
    slacks["func:fast"]["cap_reg/D"] = (0.50, 0.05)
    slacks["test:fast"]["cap_reg/D"] = (0.50, 0.012)

    bound = logic_bound(library, tmp_path, layout, slacks, modes=("func", "test"))

    assert bound.limit == "hold"
    assert bound.capture_delay == pytest.approx(0.012 + TWO_DELAY_CELLS_NS)


def test_port_skew_term_is_the_least_room_over_every_mode_and_corner(library, tmp_path):
    layout = logic_layout(port_register=True)
    scenarios = ("func:slow", "func:fast", "test:slow", "test:fast")
    slacks = logic_slacks(-0.04, (0.50, 0.50), scenarios)
    # Three registers at 0.20 ns and cap_reg later by some amount, which puts cap_reg three quarters
    # of that amount after the mean. The room is 500 ps less the 20 ps guard band less that.
    late = {"func:slow": 0.40, "func:fast": 0.20, "test:slow": 0.20, "test:fast": 0.50}
    arrivals = {name: {"r0/CLK": 0.20, "r1/CLK": 0.20, "r2/CLK": 0.20, "cap_reg/CLK": 0.20 + value}
                for name, value in late.items()}

    bound = logic_bound(library, tmp_path, layout, slacks, arrivals=arrivals, modes=("func", "test"))

    assert bound.scenario == "func:slow"
    assert bound.limit == "port_skew"
    assert bound.capture_delay == pytest.approx(0.5 - 0.020 - 0.75 * 0.50)


def test_port_skew_term_leaves_a_register_that_is_no_port_register(library, tmp_path):
    layout = logic_layout()
    slacks = logic_slacks(-0.04, (0.50, 0.50))
    arrivals = {name: {"r0/CLK": 0.20, "r1/CLK": 0.20, "r2/CLK": 0.20, "cap_reg/CLK": 0.90}
                for name in ("func:slow", "func:fast")}

    bound = logic_bound(library, tmp_path, layout, slacks, arrivals=arrivals)

    assert (bound.limit, bound.capture_delay) == ("skew_cell", pytest.approx(0.35))


@pytest.mark.parametrize("case", ["sram_pin", "latch", "output_port", "dont_touch_register", "dont_touch_pattern",
                                  "input_port"])
def test_fixed_clock_gives_no_capture_delay(library, tmp_path, case):
    pin, path, capture = "cap_reg/D", LOGIC_PATH, "cap_reg"
    dont_touch_cells = ["cap_*"] if case == "dont_touch_pattern" else []
    if case == "sram_pin":
        layout = logic_layout(sram=True)
        pin, capture = "ram/D", "ram"
    elif case == "latch":
        layout = logic_layout(latch=True)
        pin, capture = "lat/D", "lat"
    elif case == "output_port":
        layout = logic_layout(output_port=True)
        pin, capture = "y", "y"
    elif case == "dont_touch_register":
        layout = logic_layout(dont_touch=True)
    elif case == "dont_touch_pattern":
        layout = logic_layout()
    else:
        layout = logic_layout(input_port=True)
        path = INPUT_PATH
    path = path[:-1] + [dict(path[-1], pin=pin)]
    slacks = logic_slacks(-0.04, (0.50, 0.50))
    for table in slacks.values():
        table[pin] = table.pop("cap_reg/D")

    bound = logic_bound(library, tmp_path, layout, slacks, path=path, pin=pin, dont_touch_cells=dont_touch_cells)

    assert (bound.limit, bound.capture_delay) == ("fixed_clock", 0.0)
    assert bound.capture == capture
    if case == "sram_pin":
        # From the pin itself, 1.39 um below the centre of row 0, to the open site
        assert bound.wires == pytest.approx(elmore_ns(71.28, 0.003) + elmore_ns(166.24 + 1.39, 0.005))
    if case == "output_port":
        assert bound.wires == pytest.approx(elmore_ns(71.28, 0.003))
    if case == "input_port":
        # No launch cell, and u3 sees the port's own 0.040 ns slew.
        assert (bound.launch_clock, bound.launch) == (0.40, 0.0)
        assert bound.cells == pytest.approx(0.084)
        assert bound.wires == pytest.approx(elmore_ns(71.28, 0.003) + elmore_ns(19.44, 0.002))


@pytest.mark.parametrize("neighbours, wires", [
    ("fill", elmore_ns(71.28, 0.003) + elmore_ns(19.44, 0.002)),
    ("cells", elmore_ns(71.28 + 3.78, 0.003) + elmore_ns(19.44 + 3.78, 0.002)),
])
def test_shortest_wire_ends_at_the_nearest_site_not_taken(library, tmp_path, neighbours, wires):
    layout = logic_layout()
    if neighbours == "fill":
        for site in range(OPEN_SITE, OPEN_SITE + 10):
            layout.add(f"FILLER_1_{site}", "bnd_fill_1", 1, site)
    else:
        # With the first ten open sites of row 1 taken, row 0 is one row pitch away and nearer.
        layout.add("other_a", "bnd_buf_2", 1, OPEN_SITE)
        layout.add("other_b", "bnd_buf_2", 1, OPEN_SITE + 5)

    bound = logic_bound(library, tmp_path, layout, logic_slacks(-0.04, (0.50, 0.50)))

    assert bound.wires == pytest.approx(wires, abs=1e-9)


# GROUPS

@pytest.mark.parametrize("name, group", [
    ("mem_reg_3__7_", "mem_reg"),
    ("_24307_", "_24307_"),
    ("rdata_reg_5_", "rdata_reg"),
    ("dout[12]", "dout"),
    ("mem[3][7]", "mem"),
    ("u_core/stage_2_/acc_reg_0_", "u_core/stage/acc_reg"),
    ("u_core.lane_1_.q_reg[4]", "u_core.lane.q_reg"),
    ("u_core/_1204_", "u_core/_1204_"),
    ("count_3_q", "count_3_q"),
    ("tap_reg_12__0__3_", "tap_reg"),
    (r"g_stage\[1\].g_mul.u_mul.out_im\[0\]$_DFFE_PN0P_", "g_stage.g_mul.u_mul.out_im$_DFFE_PN0P_"),
    (r"mem\[12\]", "mem"),
    (r"buf\[3\][5]", "buf"),
    (r"u_core.lane\[2\].q_reg[4]", "u_core.lane.q_reg"),
    (r"u_core/lane\[2\]/acc_reg_0_", "u_core/lane/acc_reg"),
])
def test_group_name_takes_out_every_bus_index(name, group):
    assert group_name(name) == group


def test_report_gives_one_row_per_group_and_scenario(tmp_path):
    config = bound_config(tmp_path, modes=("func", "test"))

    def setup(pin, scenario, slack, bound, group):
        return {"kind": "setup", "scenario": scenario, "pin": pin, "slack_ns": slack, "group": group,
                "bound": {"scenario": scenario, "slack": bound, "limit": "hold"},
                "reason": "out_of_reach" if bound < 0 else "setup_trade"}

    violations = [
        {"kind": "hold", "scenario": "func:fast", "pin": "mem_reg_3__7_/D", "slack_ns": -0.02, "reason": "no_room"},
        setup("mem_reg_3__7_/D", "func:slow", -0.2, -0.05, "mem_reg"),
        setup("mem_reg_3__6_/D", "func:slow", -0.1, 0.02, "mem_reg"),
        setup("mem_reg_2__0_/D", "func:slow", -0.3, -0.01, "mem_reg"),
        setup("mem_reg_2__0_/D", "test:slow", -0.15, -0.01, "mem_reg"),
        setup("_24307_/D", "func:slow", -0.05, 0.1, "_24307_"),
        {"kind": "setup", "scenario": "func:fast", "pin": "_24307_/D", "slack_ns": -0.01, "reason": "setup_trade"},
    ]
    summary = {"wns": -0.3, "tns": -0.6, "hold_wns": -0.02, "hold_tns": -0.02, "setup_count": 3, "hold_count": 1,
               "slew_count": 0, "cap_count": 0, "fanout_count": 0}

    write_reports(tmp_path / "out", config, "analyze", {scenario: summary for scenario in config.scenarios},
                  violations)

    rows = group_table((tmp_path / "out" / "report.md").read_text())
    assert sorted(rows) == sorted([
        ("mem_reg", "func:slow", "3", "-0.3000", "-0.0500", "2"),
        ("mem_reg", "test:slow", "1", "-0.1500", "-0.0100", "1"),
        ("_24307_", "func:slow", "1", "-0.0500", "0.1000", "0"),
    ])


# Two bits of one multiplier output, named as the database gives them
ESCAPED_BITS = [r"g_stage\[1\].g_mul.u_mul.out_im\[0\]$_DFFE_PN0P_",
                r"g_stage\[1\].g_mul.u_mul.out_im\[1\]$_DFFE_PN0P_"]


class BusTimers(PathTimers):
    def path(self, scenario, endpoint, check):
        points = SRAM_PATH[:-1] + [point(endpoint, 1.885, 0.05, False)]
        return [dict(item, net=self.layout.net_of(item["pin"])) for item in copy.deepcopy(points)]


def test_escaped_bits_of_one_bus_share_a_row(library, tmp_path):
    layout = BoundLayout()
    layout.sram("ram")
    layout.add("u1", "bnd_nand2_1", 0, 100)
    layout.add("u2", "bnd_buf_2", 0, 250)
    for site, name in zip((300, 325), ESCAPED_BITS):
        layout.add(name, "bnd_dff_1", 0, site)
    layout.port("clk", "INPUT")
    layout.net("clk", "clk", "ram/CLK", *[f"{name}/CLK" for name in ESCAPED_BITS])
    layout.net("rdata", "ram/Q", "u1/A")
    layout.net("n1", "u1/Y", "u2/A")
    layout.net("n2", "u2/X", *[f"{name}/D" for name in ESCAPED_BITS])

    config = bound_config(tmp_path)
    slacks = {"func:slow": {}, "func:fast": {}}
    for name in ESCAPED_BITS:
        slacks["func:slow"].update({f"{name}/D": (SRAM_SLACK_NS, 0.30), f"{name}/Q": (0.02, 0.40)})
        slacks["func:fast"].update({f"{name}/D": (0.60, 0.25), f"{name}/Q": (0.90, 0.20)})
    endpoints = [f"{name}/D" for name in ESCAPED_BITS]
    timers = BusTimers(config, layout, endpoints, slacks, SRAM_PATH)

    report, markdown = report_of(tmp_path / "out", config, timers, design_of(layout, library), library)

    group = "g_stage.g_mul.u_mul.out_im$_DFFE_PN0P_"
    assert [setup_violation(report, pin, "func:slow")["group"] for pin in endpoints] == [group, group]
    assert [row[:3] for row in group_table(markdown)] == [(group, "func:slow", "2")]


# CHECKS THAT CANNOT RUN

@pytest.mark.parametrize("missing", ["null", "absent"])
def test_path_without_load_at_a_driver_pin_is_an_error(library, tmp_path, missing):
    layout = logic_layout()
    config = bound_config(tmp_path)
    path = copy.deepcopy(LOGIC_PATH)
    if missing == "null":
        path[3]["load"] = None
    else:
        del path[3]["load"]
    timers = PathTimers(config, layout, ["cap_reg/D"], logic_slacks(-0.04, (0.5, 0.5)), path)
    violations = collect_violations(timers)

    with pytest.raises(ToolError, match="no load at u3/Y"):
        attach_bounds(violations, timers, design_of(layout, library), library, config, libraries={"slow": library})


def test_empty_path_is_an_error(library, tmp_path):
    layout = logic_layout()
    config = bound_config(tmp_path)
    timers = PathTimers(config, layout, ["cap_reg/D"], logic_slacks(-0.04, (0.5, 0.5)), [])
    violations = collect_violations(timers)

    with pytest.raises(ToolError, match="no setup path to cap_reg/D"):
        attach_bounds(violations, timers, design_of(layout, library), library, config, libraries={"slow": library})


def test_missing_liberty_file_of_the_corner_is_an_error(library, tmp_path):
    layout = logic_layout()
    absent = tmp_path / "absent_slow.lib"
    config = bound_config(tmp_path, slow_liberty=[SLOW_LIB, absent])
    timers = PathTimers(config, layout, ["cap_reg/D"], logic_slacks(-0.04, (0.5, 0.5)), LOGIC_PATH)
    violations = collect_violations(timers)

    with pytest.raises(InputError, match="absent_slow.lib"):
        attach_bounds(violations, timers, design_of(layout, library), library, config, libraries={"slow": library})


# REAL TIMERS

# A clock fast enough that the adder's paths fail setup at the slow corner
ADDER_SDC = """create_clock -name clk -period 0.6 [get_ports clk]
set_input_delay 0.1 -clock clk [get_ports {a b ci rst_n}]
set_output_delay 0.1 -clock clk [get_ports {co q1 q2 y}]
"""


@pytest.fixture(scope="module")
def adder_run(build_case, kit, tmp_path_factory):
    from sambalpuri_eco.config import load_config
    from sambalpuri_eco.dump import dump_design
    from sambalpuri_eco.extract import extract
    from sambalpuri_eco.timer import TimerPool

    adder = build_case("adder")
    directory = tmp_path_factory.mktemp("adder-bound")
    sdc = directory / "adder_fast_clock.sdc"
    sdc.write_text(ADDER_SDC)
    config = load_config(write_config(directory / "eco.toml", adder, kit, directory / "out",
                                      modes=[{"name": "func", "sdc": [sdc]}]))
    libraries = {corner.name: Library.from_liberty(corner.liberty) for corner in config.corners}
    dump_design(config, adder.odb, directory / "design.json")
    design = Design.from_dump(json.loads((directory / "design.json").read_text()), libraries["slow"])
    spefs = extract(config, adder.odb, directory / "spef")
    pool = TimerPool(config, adder.odb, spefs, directory / "work")
    yield config, pool, design, libraries
    pool.close()


@pytest.mark.openroad
def test_timer_path_gives_the_load_at_every_driver_pin(adder_run):
    _, timers, design, _ = adder_run
    for scenario in timers.scenarios:
        points = timers.path(scenario, "r1/D", "setup")
        launch = points[0]["pin"].rpartition("/")[0]
        assert [item["pin"] for item in points[:2]] == [f"{launch}/CLK", f"{launch}/Q"]
        for item in points:
            owner, _, pin = item["pin"].rpartition("/")
            driver = bool(owner) and design.pin_direction(owner, pin) == "OUTPUT"
            if driver:
                assert item["load"] is not None and item["load"] > 0, item
                assert item["load"] == pytest.approx(timers.net(scenario, item["net"])["load_pf"], rel=1e-6)
            elif owner:
                assert item["load"] is None, item


@pytest.mark.openroad
def test_bound_on_real_timers_adds_up(adder_run):
    config, timers, design, libraries = adder_run

    violations = collect_violations(timers)
    attach_bounds(violations, timers, design, libraries["slow"], config, libraries=libraries)
    assign_reasons(violations, [], [], "round_limit")

    chosen = [item for item in violations if item["kind"] == "setup" and item["scenario"] == "func:slow"]
    assert "r1/D" in [item["pin"] for item in chosen]
    for item in chosen:
        bound = item["bound"]
        assert bound["scenario"] == "func:slow"
        parts = bound["launch_clock"] + bound["launch"] + bound["cells"] + bound["wires"]
        assert parts == pytest.approx(bound["least_arrival"], abs=3e-4)
        assert bound["slack"] == pytest.approx(bound["required"] + bound["capture_delay"] - bound["least_arrival"],
                                               abs=3e-4)
        assert item["reason"] == ("out_of_reach" if bound["slack"] < 0 else "round_limit")

    r1 = next(item for item in chosen if item["pin"] == "r1/D")
    points = timers.path(next(scenario for scenario in timers.scenarios if scenario.name == "func:slow"), "r1/D",
                         "setup")
    assert r1["group"] == "r1"
    assert r1["bound"]["launch_clock"] == round(points[0]["arrival"], 4)
    # The adder's fill leaves an open site beside every pin, so its wires come to hundredths of a ps.
    assert r1["bound"]["launch"] > 0 and r1["bound"]["cells"] > 0
    assert 0 <= r1["bound"]["wires"] < 0.001
    assert r1["bound"]["least_arrival"] < points[-1]["arrival"]
    assert r1["bound"]["required"] == pytest.approx(points[-1]["arrival"] + r1["slack_ns"], abs=2e-4)
