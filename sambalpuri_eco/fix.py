import importlib
import json
import shutil
import sys
import tempfile
import time
import traceback
from dataclasses import dataclass, field
from pathlib import Path

from .changes import ChangeList, check_digest, check_preconditions, edit_fault, failing_edits, write_empty
from .design import PORT, Design, compare_netlist, read_netlist
from .errors import InputError, ToolError
from .library import Library
from .plan.hold import MARGIN_LIMIT_NS, group_report, learn_margins
from .report import antenna_violations, assign_reasons, attach_bounds, collect_violations, write_reports
from .rounds import Figures, RoundController, unfixable_endpoints

PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "COVER", "COVER_BUMP", "RING", "PAD_SPACER"}
START_VIEWS_TCL = """read_db $::env(SAMBALPURI_ECO_ODB)
write_def $::env(SAMBALPURI_ECO_DEF)
"""


# RUN LOG

class RunLog:
    def __init__(self, stream=None, clock=time.monotonic):
        self.clock = clock
        self.started = clock()
        self.stream = stream
        self.held = []
        self.holding = True
        self.file = None

    def __call__(self, text):
        minutes, seconds = divmod(int(self.clock() - self.started), 60)
        line = f"[{minutes:3d}:{seconds:02d}] {text}"
        if self.holding:
            self.held.append(line)
            return
        self.emit(line)

    def emit(self, line):
        if self.stream is not None:
            print(line, file=self.stream, flush=True)
        if self.file is not None:
            with open(self.file, "a") as handle:
                handle.write(line + "\n")

    def release(self, path=None):
        # Nothing is shown until the inputs have passed, so that a bad input gives one line alone.
        self.file = Path(path) if path else None
        self.holding = False
        for line in self.held:
            self.emit(line)
        self.held = []


class Toolkit:
    MODULES = ("apply", "dump", "extract", "openroad", "plan", "sites", "timer")

    def __getattr__(self, name):
        if name not in self.MODULES:
            raise AttributeError(name)
        module = importlib.import_module(f".{name}", __package__)
        setattr(self, name, module)
        return module


def toolkit():
    return Toolkit()


# INPUT CHECKS

@dataclass
class Inputs:
    design: Design
    libraries: dict
    library: Library
    protected: set
    spefs: dict = field(default_factory=dict)
    timers: object = None
    checks: list = field(default_factory=list)


def planning_corner(config):
    return config.corners_of_role("slow")[0]


def load_design(config, tools, path, odb=None):
    dump = tools.dump.dump_design(config, odb or config.odb, path)
    return Design.from_dump(dump)


def check_database(config, design):
    if design.top != config.top:
        raise InputError(config.odb, f"the database's top is {design.top}, the configuration names {config.top}")
    unrouted = design.unrouted_nets()
    if unrouted:
        raise InputError(config.odb, f"not detail routed: {len(unrouted)} signal nets have no wires "
                                     f"(first {unrouted[0]})")


def check_liberty(config, design):
    libraries = {}
    for corner in config.corners:
        library = Library.from_liberty(corner.liberty)
        libraries[corner.name] = library
        used = {}
        for instance in design.instances.values():
            if instance.master_class not in PHYSICAL_ONLY and not instance.master_class.startswith("ENDCAP"):
                used.setdefault(instance.master, instance.name)
        for master in sorted(used):
            if master not in library.cells:
                raise InputError(config.path, f"corner {corner.name}: master {master} (instance {used[master]}) "
                                              f"has no Liberty")
        for master in config.buffers + config.delays:
            if master not in library.cells:
                raise InputError(config.path, f"corner {corner.name}: cell {master} of the cell lists has no Liberty")
            if master not in design.masters:
                raise InputError(config.path, f"cell {master} of the cell lists has no LEF in the database")
    return libraries


def check_netlist(config, design):
    netlist = read_netlist(config.netlist, config.top)
    faults = compare_netlist(design, netlist)
    if faults:
        more = f" ({len(faults) - 1} more faults)" if len(faults) > 1 else ""
        raise InputError(config.netlist, f"does not match the database: {faults[0]}{more}")


def check_spefs(config, tools, spefs):
    for corner in config.corners:
        if corner.spef is None:
            continue
        faults = tools.extract.compare_spef(corner.spef, spefs[corner.name], config.spef_tolerance_pct)
        if faults:
            more = f" ({len(faults) - 1} more nets)" if len(faults) > 1 else ""
            raise InputError(corner.spef, f"{faults[0]}{more}")


def open_timers(tools, config, odb, spefs, workdir):
    pool = tools.timer.TimerPool(config, odb, spefs, workdir)
    try:
        entered = pool.__enter__()
    except BaseException:
        pool.close()
        raise
    return entered if entered is not None else pool


def close_timers(pool):
    if pool is not None:
        pool.close()


def check_inputs(config, tools, work, log, timers=True):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)

    log("dumping the database")
    design = load_design(config, tools, work / "design.json")
    check_database(config, design)

    log("reading Liberty")
    libraries = check_liberty(config, design)
    library = libraries[planning_corner(config).name]
    design.use_library(library)
    design.apply_dont_touch(config.dont_touch_cells, config.dont_touch_nets)

    log("comparing the netlist with the database")
    check_netlist(config, design)

    protected = set(tools.plan.protected_objects(config))
    inputs = Inputs(design, libraries, library, protected)
    inputs.checks = ["configuration", "database", "liberty", "netlist"]
    if not timers:
        return inputs

    log("extracting parasitics")
    inputs.spefs = tools.extract.extract(config, config.odb, work / "spef")
    check_spefs(config, tools, inputs.spefs)
    inputs.checks.append("spef")

    log("starting the timers")
    inputs.timers = open_timers(tools, config, config.odb, inputs.spefs, work / "timers")
    inputs.checks.append("sdc")
    return inputs


# OUTPUTS

def copy_file(source, target):
    target = Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def copy_spefs(spefs, out_dir):
    for corner, path in spefs.items():
        copy_file(path, Path(out_dir) / "spef" / f"{corner}.spef")


def write_start_views(config, tools, out_dir, work):
    copy_file(config.odb, out_dir / "design.odb")
    copy_file(config.netlist, out_dir / "design.v")
    script = Path(work) / "start_views.tcl"
    script.write_text(START_VIEWS_TCL)
    env = {"SAMBALPURI_ECO_ODB": str(config.odb), "SAMBALPURI_ECO_DEF": str(out_dir / "design.def")}
    tools.openroad.run_script(script, env, Path(work) / "start_views.log", timeout_s=1800)


def write_round_views(result, out_dir):
    copy_file(result["odb"], out_dir / "design.odb")
    copy_file(result["verilog"], out_dir / "design.v")
    copy_file(result["def"], out_dir / "design.def")


def write_trials(path, trials):
    with open(path, "w") as stream:
        for entry in trials:
            stream.write(json.dumps(entry, sort_keys=True) + "\n")


def scenario_name(key):
    return key if isinstance(key, str) else key.name


def failing_hold(timers):
    return {scenario_name(scenario): sorted(pin for pin, slack in items if slack < 0)
            for scenario, items in timers.endpoints("hold", 0.0).items()}


def diode_edits(diodes, round_index):
    edits = []
    for diode in diodes:
        edit = {"op": "diode", "round": round_index, "target": f"antenna:::{diode.get('net', '')}",
                "reason": "antenna", "gain_ps": 0.0, "pre": {}}
        edit.update({key: value for key, value in diode.items() if key not in ("op",)})
        edit["round"] = round_index
        fault = edit_fault(edit)
        if fault:
            raise ToolError(f"antenna repair reported a diode that cannot be listed: {fault}: {json.dumps(diode)}")
        edits.append(edit)
    return edits


def apply_round(config, tools, edits, directory):
    result = tools.apply.apply_changes(config, config.odb, edits, directory)
    return {
        "odb": Path(result.odb),
        "verilog": Path(result.verilog),
        "def": Path(result.def_file),
        "router": int(result.router_violations),
        "antenna": int(result.antenna_violations),
        "placement_ok": bool(result.placement_ok),
        "diodes": list(result.diodes or []),
        "antenna_dont_touch": list(result.antenna_dont_touch or []),
        "log": result.log,
    }


# EXCLUSION
# After a rejected round, the edits whose reroute reached a net of a path that regressed.

REGRESSION_NS = 0.001
REGRESSED_ENDPOINTS = 200
# Endpoints under this slack are kept as the reference of a round, so a loss up
# to it is counted in full when the 200 that lost most are taken.
REFERENCE_NS = 0.2
REROUTE_SITES = 10
PLACED_CELL = {"insert_buffer": "instance", "clone": "new_instance", "move": "instance", "resize": "instance"}


def endpoint_slacks(config, timers, limit_ns):
    """{(check, scenario name): {pin: slack}} under the limit, setup at the slow corners and hold everywhere."""
    slow = {corner.name for corner in config.corners_of_role("slow")}
    found = {}
    for check in ("setup", "hold"):
        for scenario, items in timers.endpoints(check, limit_ns).items():
            if check == "hold" or scenario.corner in slow:
                found[(check, scenario.name)] = dict(items)
    return found


def regressions(config, reference, timers):
    """Endpoints that fail in the timers and lost more than 1 ps against the
    reference, most lost first, as (loss, check, scenario name, pin)."""
    # An endpoint that the reference leaves out had more slack than it
    # covers, so its loss is counted from that limit, at least.
    worst = {}
    for (check, name), items in endpoint_slacks(config, timers, 0.0).items():
        before = reference.get((check, name), {})
        for pin, slack in items.items():
            loss = before.get(pin, REFERENCE_NS) - slack
            if loss > REGRESSION_NS and loss > worst.get((check, pin), (0.0, None))[0]:
                worst[(check, pin)] = (loss, name)
    found = sorted(((loss, check, name, pin) for (check, pin), (loss, name) in worst.items()),
                   key=lambda item: (-item[0], item[1], item[3]))
    return found[:REGRESSED_ENDPOINTS]


def regressed_nets(timers, regressed):
    """{net: (loss, check, endpoint)} over the worst paths of the regressed endpoints."""
    scenarios = {scenario.name: scenario for scenario in timers.scenarios}
    nets = {}
    for loss, check, name, pin in regressed:
        for point in timers.path(scenarios[name], pin, check):
            if point.get("net"):
                nets.setdefault(point["net"], (loss, check, pin))
    return nets


def reroute_region(edit, design):
    """The box of the edit's new or moved cell grown by ten sites, as apply
    takes the wires of the nets around it; None for an edit that places no cell."""
    instance = design.instances.get(edit.get(PLACED_CELL.get(edit["op"], ""), ""))
    if instance is None:
        return None
    if edit.get("site"):
        master = design.masters[instance.master]
        x, y = int(edit["site"][0]), int(edit["site"][1])
        box = (x, y, x + int(master["width"]), y + int(master.get("height") or design.site["height"]))
    else:
        box = instance.bbox
    reach = REROUTE_SITES * int(design.site["width"])
    return (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)


def changed_nets(edit, design, best_design):
    pre = edit.get("pre") or {}
    nets = {edit.get("net"), edit.get("new_net"), pre.get("input_net"), pre.get("output_net")}
    for load in edit.get("loads") or ():
        for source in (best_design, design):
            nets.add(source.net_of(*source.split_pin(load)))
    nets.discard(None)
    return nets


class PinGrid:
    """Pins of the regressed nets filed by place. A cell pin stands for its
    cell's box, since the dump places only macro pins."""

    def __init__(self, design, nets):
        self.step = 20 * design.dbu
        self.cells = {}
        for name in nets:
            record = design.nets.get(name)
            # Apply keeps a clock net's wires unless an edit changed its pins.
            if record is None or record.type == "CLOCK" or design.is_clock_net(name):
                continue
            for owner, pin in record.pins:
                if owner == PORT:
                    continue
                point = design.macro_pins.get((owner, pin))
                instance = design.instances.get(owner)
                if point is not None:
                    box = (point[0], point[1], point[0], point[1])
                elif instance is not None and not instance.is_macro:
                    box = instance.bbox
                else:
                    continue
                for key in self.keys(box):
                    self.cells.setdefault(key, []).append((box, name))

    def keys(self, box):
        for i in range(int(box[0]) // self.step, int(box[2]) // self.step + 1):
            for j in range(int(box[1]) // self.step, int(box[3]) // self.step + 1):
                yield i, j

    def nets_in(self, region):
        found = set()
        for key in self.keys(region):
            for box, net in self.cells.get(key, ()):
                if box[0] <= region[2] and box[2] >= region[0] and box[1] <= region[3] and box[3] >= region[1]:
                    found.add(net)
        return found


def exclusions(edits, nets, design, best_design):
    """Each edit whose reroute region holds a pin of a regressed net, or
    that changes one, with the most regressed of those nets."""
    grid = PinGrid(design, nets)
    found = []
    for edit in edits:
        region = reroute_region(edit, design)
        hit = (grid.nets_in(region) if region else set()) | (changed_nets(edit, design, best_design) & set(nets))
        if not hit:
            continue
        net = max(sorted(hit), key=lambda name: nets[name][0])
        loss, check, endpoint = nets[net]
        entry = {key: edit[key] for key in ("round", "op", "target", "instance", "net", "loads") if key in edit}
        entry.update(regressed_net=net, endpoint=endpoint, check=check, loss_ps=round(loss * 1000.0, 1))
        found.append(entry)
    return found


# FIX

class FixRun:
    def __init__(self, config, log, tools=None):
        self.config = config
        self.log = log
        self.tools = tools or toolkit()
        self.out = Path(config.out_dir)
        self.rounds_dir = self.out / "rounds"
        self.timers = None
        self.timers_fresh = False
        self.unresolved = []
        self.failure = None
        self.port_reference = None
        self.hold_margins = {}
        self.hold_forecast = {}
        self.excluded = []

    def run(self):
        inputs = check_inputs(self.config, self.tools, self.rounds_dir / "0", self.log)
        self.log.release(self.out / "run.log")
        self.timers = inputs.timers
        try:
            self.rounds(inputs)
        finally:
            close_timers(self.timers)
        if self.failure is not None:
            raise ToolError(f"a round failed ({self.failure}); the outputs are those of round "
                            f"{self.controller.best.index}")

    def rounds(self, inputs):
        config = self.config
        self.log("inputs pass every check")
        self.inputs = inputs
        self.timers_fresh = True

        start_summaries = self.timers.summaries()
        start = Figures(start_summaries, inputs.design.cell_area_um2(), hold_endpoints=failing_hold(self.timers))
        self.changes = ChangeList.empty(inputs.design.top, inputs.design.digest)
        self.changes.write(self.out / "changes.jsonl")
        self.controller = RoundController(config, self.changes, start, clock=self.log.clock,
                                          started=self.log.started)
        self.controller.record_start(config.odb, inputs.spefs, directory=self.rounds_dir / "0")
        self.best_design = inputs.design
        self.views = {}
        self.log(f"start: {describe(start_summaries)}; area {start.area_um2:.1f} um2")

        stop = None
        try:
            while True:
                stop = self.controller.stop_reason()
                if stop:
                    break
                self.round(self.controller.next_index(), start_summaries)
        except Exception as error:
            # The best round so far is still written out, and the run then ends as a failure.
            stop = "failed"
            self.failure = error
            self.log(f"round failed: {error!r}")
            for line in traceback.format_exc().splitlines():
                self.log(line)
        self.log(f"stopping: {stop}")
        self.finish(stop, start_summaries)

    def planning_timers(self):
        if self.timers is None or not self.timers_fresh:
            close_timers(self.timers)
            best = self.controller.best
            self.log(f"restarting the timers on round {best.index}")
            self.timers = open_timers(self.tools, self.config, best.odb, best.spefs,
                                      self.rounds_dir / str(best.index) / "timers-again")
        self.timers_fresh = False
        return self.timers

    def round(self, index, start_summaries):
        config = self.config
        tools = self.tools
        began = self.log.clock()
        directory = self.rounds_dir / str(index)
        directory.mkdir(parents=True, exist_ok=True)
        best = self.controller.best
        design = self.best_design
        self.log(f"round {index}: planning on round {best.index}")

        # PLAN
        timers = self.planning_timers()
        reference = endpoint_slacks(config, timers, REFERENCE_NS)
        spent = max(0.0, best.figures.area_um2 - self.controller.start.area_um2)
        budget = tools.plan.AreaBudget(self.controller.start.area_um2 * config.area_growth_pct / 100.0, spent)
        sitemap = tools.sites.SiteMap(design, config)
        plan = tools.plan.plan_round(design, self.inputs.library, timers, config, sitemap, budget, index,
                                     self.inputs.protected, start=start_summaries, libraries=self.inputs.libraries,
                                     port_reference=self.port_reference, hold_margins=self.hold_margins,
                                     closure=self.controller.closing(), excluded=self.excluded)
        self.hold_forecast = getattr(plan, "hold_forecast", {})
        self.port_reference = getattr(plan, "port_reference", None) or self.port_reference
        self.unresolved = list(plan.unresolved)
        self.controller.excuse(unfixable_endpoints(self.unresolved))
        write_trials(directory / "trials.jsonl", getattr(plan, "trials", []))
        close_timers(timers)
        self.timers = None
        edits = [dict(edit, round=index) for edit in plan.edits]
        self.log(f"round {index}: {len(edits)} edits planned, {len(plan.unresolved)} violations left unresolved")
        for phase in getattr(plan, "timed_out", []):
            self.log(f"round {index}: {phase} planning ran out of time")
        if not edits:
            self.controller.nothing_planned = True
            return

        # SCREEN
        edits, dropped = self.screen(edits)
        if dropped:
            self.log(f"round {index}: {len(dropped)} edits dropped by the precondition check, first: {dropped[0]}")
        if not edits:
            self.controller.nothing_planned = True
            return
        targets = sorted({edit["target"] for edit in edits})
        self.changes.append(edits)
        self.changes.write(self.out / "changes.jsonl")

        # APPLY
        self.log(f"round {index}: applying {len(self.changes)} edits on the start database")
        result = apply_round(config, tools, self.changes.edits, directory)
        if not result["placement_ok"]:
            seconds = self.log.clock() - began
            self.controller.reject(index, None, len(edits), seconds, directory, "placement check failed", targets,
                                   files=[result["odb"], result["verilog"], result["def"]])
            self.changes.write(self.out / "changes.jsonl")
            self.log(f"round {index}: rejected, the placement check failed")
            self.write_excluded(directory)
            return
        diodes, dropped = self.screen(diode_edits(result["diodes"], index))
        if dropped:
            # A replay would stop on these, and the next round's antenna repair places them again.
            self.log(f"round {index}: {len(dropped)} diodes left out of the change list, first: {dropped[0]}")
        if diodes:
            self.changes.append(diodes)
            self.changes.write(self.out / "changes.jsonl")

        # EXTRACT AND TIME
        self.log(f"round {index}: extracting and timing")
        new_design = load_design(config, tools, directory / "design.json", result["odb"])
        new_design.use_library(self.inputs.library)
        new_design.apply_dont_touch(config.dont_touch_cells, config.dont_touch_nets)
        spefs = tools.extract.extract(config, result["odb"], directory / "spef")
        new_timers = open_timers(tools, config, result["odb"], spefs, directory / "timers")
        try:
            summaries = new_timers.summaries()
            figures = Figures(summaries, new_design.cell_area_um2(), result["router"], result["antenna"],
                              hold_endpoints=failing_hold(new_timers))
            self.learn_hold_margins(new_timers, directory)

            # JUDGE
            seconds = self.log.clock() - began
            record = self.controller.judge(index, figures, len(edits) + len(diodes), seconds, directory,
                                           result["odb"], spefs, targets, files=[result["verilog"], result["def"]])
        except BaseException:
            close_timers(new_timers)
            raise
        self.changes.write(self.out / "changes.jsonl")
        self.log(f"round {index}: {'accepted' if record.accepted else 'rejected'} ({record.note}); "
                 f"{describe(summaries)}; area {figures.area_um2:.1f} um2; router {figures.router}, "
                 f"antenna {figures.antenna}; {seconds:.0f} s")
        if record.accepted:
            self.timers = new_timers
            self.timers_fresh = True
            self.best_design = new_design
            self.views[index] = result
            self.changes.write(directory / "changes.jsonl")
        else:
            try:
                self.exclude(index, edits, reference, new_timers, new_design, directory)
            finally:
                close_timers(new_timers)

    def exclude(self, index, edits, reference, timers, design, directory):
        regressed = regressions(self.config, reference, timers)
        nets = regressed_nets(timers, regressed)
        found = exclusions(edits, nets, design, self.best_design)
        self.excluded.extend(found)
        self.write_excluded(directory)
        self.log(f"round {index}: {len(regressed)} regressed endpoints taken (at most {REGRESSED_ENDPOINTS}), "
                 f"{len(found)} of the round's edits left out of later plans")

    def write_excluded(self, directory):
        (Path(directory) / "excluded.json").write_text(json.dumps(self.excluded, indent=1) + "\n")

    def learn_hold_margins(self, timers, directory):
        # Hold that the reroute of a round took from an endpoint is planned on top of the guard band from then on.
        limit = self.config.hold_guard_ps / 1000.0 + MARGIN_LIMIT_NS
        judged = {pin: {scenario.name: value for scenario, value in items.items()}
                  for pin, items in group_report(timers.endpoints("hold", limit)).items()}
        self.hold_margins = learn_margins(self.hold_margins, self.hold_forecast, judged, limit)
        (Path(directory) / "hold_margins.json").write_text(
            json.dumps({pin: round(value, 4) for pin, value in sorted(self.hold_margins.items())}, indent=1) + "\n")

    def screen(self, edits):
        # The planner works on the best round's database and the replay starts from the start
        # database, so every edit is checked against the whole list before it is applied.
        dropped = []
        pending = list(edits)
        base = list(self.changes.edits)
        while pending:
            failing = failing_edits(self.inputs.design, base + pending, library=self.inputs.library,
                                    protected=self.inputs.protected)
            if not failing:
                break
            for index, fault in failing:
                if index < len(base):
                    raise ToolError(f"the change list no longer replays on the start database: "
                                    f"line {index + 2}: {fault}")
            bad = set()
            for index, fault in failing:
                edit = pending[index - len(base)]
                bad.add(index - len(base))
                dropped.append(f"{edit['op']} {edit.get('instance') or edit.get('net')}: {fault}")
            pending = [edit for position, edit in enumerate(pending) if position not in bad]
        return pending, dropped

    def finish(self, stop, start_summaries):
        config = self.config
        best = self.controller.best
        self.log(f"writing the outputs of round {best.index}")
        if best.index == 0:
            write_start_views(config, self.tools, self.out, self.rounds_dir / "0")
        else:
            write_round_views(self.views[best.index], self.out)
        copy_spefs(best.spefs, self.out)
        self.changes.cut(best.changes_length)
        self.changes.write(self.out / "changes.jsonl")

        timers = self.timers if (self.timers is not None and self.timers_fresh) else None
        if timers is None:
            close_timers(self.timers)
            self.timers = None
            timers = open_timers(self.tools, config, best.odb, best.spefs,
                                 self.rounds_dir / str(best.index) / "timers-final")
        try:
            summaries = timers.summaries()
            violations = collect_violations(timers)
            attach_bounds(violations, timers, self.best_design, self.inputs.library, config,
                          libraries=self.inputs.libraries, changes=self.changes.edits)
        finally:
            close_timers(timers)
            self.timers = None
        assign_reasons(violations, self.unresolved, self.controller.regressed, stop)
        if best.index > 0:
            violations += antenna_violations(self.views[best.index]["antenna_dont_touch"])
        notes = []
        if self.failure is not None:
            notes.append(f"A round failed: {self.failure}")
        write_reports(self.out, config, "fix", summaries, violations, start=start_summaries,
                      rounds=self.controller.rounds, status=stop, final_round=best.index,
                      area={"start_um2": self.controller.start.area_um2, "final_um2": best.figures.area_um2},
                      baseline_route={"final": (best.figures.router, best.figures.antenna),
                                      "baseline": (self.controller.baseline_router, self.controller.baseline_antenna)},
                      notes=notes, planning={"hold_guard_ps": config.hold_guard_ps,
                                             "macro_pin_hold_margin_ps": config.macro_pin_hold_margin_ps})
        self.log(f"done: {len(violations)} violations left")


def describe(summaries):
    worst = min(summaries.items(), key=lambda item: item[1]["wns"])
    hold = sum(summary["hold_count"] for summary in summaries.values())
    electrical = sum(summary["slew_count"] + summary["cap_count"] for summary in summaries.values())
    return (f"worst WNS {worst[1]['wns']:.3f} ns ({scenario_name(worst[0])}), "
            f"{hold} hold and {electrical} slew or cap violations over all scenarios")


def run_fix(config, log=None, tools=None):
    log = log or RunLog(sys.stdout)
    FixRun(config, log, tools).run()


# CHECK, ANALYZE, APPLY

def run_check(config, log=None, tools=None):
    log = log or RunLog(sys.stdout)
    tools = tools or toolkit()
    out = Path(config.out_dir)
    work = out / "work"
    inputs = check_inputs(config, tools, work, log)
    try:
        summaries = inputs.timers.summaries()
    finally:
        close_timers(inputs.timers)
    report = {
        "top": inputs.design.top,
        "digest": inputs.design.digest,
        "checks": inputs.checks,
        "instances": len(inputs.design.instances),
        "nets": len(inputs.design.nets),
        "cell_area_um2": round(inputs.design.cell_area_um2(), 3),
        "corners": [corner.name for corner in config.corners],
        "modes": [mode.name for mode in config.modes],
        "compared_spef": [corner.name for corner in config.corners if corner.spef is not None],
        "scenarios": {scenario_name(key): value for key, value in summaries.items()},
    }
    shutil.rmtree(work)
    (out / "check.json").write_text(json.dumps(report, indent=2) + "\n")
    log.release()
    log("every check passes")
    return report


def run_analyze(config, log=None, tools=None):
    log = log or RunLog(sys.stdout)
    tools = tools or toolkit()
    out = Path(config.out_dir)
    inputs = check_inputs(config, tools, out / "work", log)
    log.release(out / "run.log")
    try:
        summaries = inputs.timers.summaries()
        violations = collect_violations(inputs.timers)
        attach_bounds(violations, inputs.timers, inputs.design, inputs.library, config, libraries=inputs.libraries)
    finally:
        close_timers(inputs.timers)
    write_reports(out, config, "analyze", summaries, violations)
    log(f"{len(violations)} violations")
    return violations


def run_apply(config, changes_path, log=None, tools=None):
    log = log or RunLog(sys.stdout)
    tools = tools or toolkit()
    out = Path(config.out_dir)
    work = out / "work"
    changes = ChangeList.load(changes_path)

    inputs = check_inputs(config, tools, work, log, timers=False)
    check_digest(changes.header, inputs.design, changes_path)
    faults = check_preconditions(inputs.design, changes.edits, library=inputs.library, protected=inputs.protected)
    if faults:
        more = f" ({len(faults) - 1} more faults)" if len(faults) > 1 else ""
        raise InputError(changes_path, f"{faults[0]}{more}")
    log("extracting parasitics")
    start_spefs = tools.extract.extract(config, config.odb, work / "spef")
    check_spefs(config, tools, start_spefs)
    log("starting the timers")
    timers = open_timers(tools, config, config.odb, start_spefs, work / "timers")
    try:
        start_summaries = timers.summaries()
    finally:
        close_timers(timers)
    log.release(out / "run.log")
    log("inputs pass every check")

    log(f"applying {len(changes)} edits")
    result = apply_round(config, tools, changes.edits, work / "apply")
    if not result["placement_ok"]:
        raise ToolError("the placement check failed after the edits; see " + str(result["log"]))
    last_round = max((edit["round"] for edit in changes.edits), default=0)
    changes.append(diode_edits(result["diodes"], last_round))
    write_round_views(result, out)
    changes.write(out / "changes.jsonl")

    log("extracting and timing the result")
    design = load_design(config, tools, work / "result.json", result["odb"])
    spefs = tools.extract.extract(config, result["odb"], work / "result-spef")
    copy_spefs(spefs, out)
    timers = open_timers(tools, config, result["odb"], spefs, work / "result-timers")
    try:
        summaries = timers.summaries()
        violations = collect_violations(timers) + antenna_violations(result["antenna_dont_touch"])
    finally:
        close_timers(timers)
    write_reports(out, config, "apply", summaries, violations, start=start_summaries,
                  area={"start_um2": inputs.design.cell_area_um2(), "final_um2": design.cell_area_um2()},
                  notes=[f"Router violations {result['router']}, antenna violations {result['antenna']}, "
                         f"{len(result['diodes'])} diodes added by antenna repair."])
    log(f"done: {len(violations)} violations left")
    return result


def run_make_changes(config, path, tools=None):
    tools = tools or toolkit()
    with tempfile.TemporaryDirectory(prefix="sambalpuri-eco-") as work:
        design = load_design(config, tools, Path(work) / "design.json")
    check_database(config, design)
    write_empty(path, design.top, design.digest)
    return design.digest


# CALIBRATE

CALIBRATION_HOLD_NS = 0.05
CALIBRATION_NETS = 100


def signoff_files(config, folder):
    folder = Path(folder)
    if not folder.is_dir():
        raise InputError(folder, "signoff run folder does not exist")
    netlist = next((path for path in (folder / "layout" / "final.v", folder / "final.v") if path.is_file()), None)
    if netlist is None:
        raise InputError(folder, "has no layout/final.v")
    candidates = sorted((folder / "parasitics").glob("*.spef")) or sorted(folder.glob("*.spef"))
    spefs = {}
    for corner in config.corners:
        role = "typ" if corner.role == "typical" else corner.role
        hits = ([path for path in candidates if path.stem == corner.name]
                or [path for path in candidates if path.stem.startswith(corner.name + "_")]
                or [path for path in candidates if path.stem.split("_")[0] in (role, corner.role)])
        if len(hits) != 1:
            raise InputError(folder, f"has {len(hits)} SPEF files that fit corner {corner.name} under parasitics/")
        spefs[corner.name] = hits[0]
    return netlist, spefs


def largest(values):
    return round(max(values, default=0.0), 3)


def net_figures(pool, scenarios, nets):
    return {scenario_name(scenario): {net.name: pool.net(scenario, net.name) for net in nets}
            for scenario in scenarios}


def run_calibrate(config, signoff_dir, log=None, tools=None):
    log = log or RunLog(sys.stdout)
    tools = tools or toolkit()
    out = Path(config.out_dir)
    work = out / "work"
    netlist_path, signoff_spefs = signoff_files(config, signoff_dir)
    inputs = check_inputs(config, tools, work, log)
    faults = compare_netlist(inputs.design, read_netlist(netlist_path, config.top))
    if faults:
        close_timers(inputs.timers)
        raise InputError(netlist_path, f"does not match the database: {faults[0]}")
    nets = sorted((net for net in inputs.design.nets.values()
                   if not net.special and net.type in ("SIGNAL", "CLOCK") and len(net.pins) > 1),
                  key=lambda net: (-net.wire_length, net.name))[:CALIBRATION_NETS]

    # Only one set of timers runs at a time, since two sets of six can outgrow the machine.
    ours = inputs.timers
    try:
        scenarios = list(ours.scenarios)
        our_summaries = ours.summaries()
        our_nets = net_figures(ours, scenarios, nets)
    finally:
        close_timers(ours)

    log("starting the timers on signoff's parasitics")
    theirs = open_timers(tools, config, config.odb, signoff_spefs, work / "signoff-timers")
    try:
        log.release(out / "run.log")
        their_summaries = theirs.summaries()
        their_hold = theirs.endpoints("hold", CALIBRATION_HOLD_NS)
        their_nets = net_figures(theirs, scenarios, nets)
    finally:
        close_timers(theirs)

    pins = sorted({pin for items in their_hold.values() for pin, _ in items})
    our_slacks = {}
    if pins:
        log("restarting the timers on the tool's parasitics for the hold endpoints")
        ours = open_timers(tools, config, config.odb, inputs.spefs, work / "timers-again")
        try:
            our_slacks = ours.slacks(pins)
        finally:
            close_timers(ours)

    figures = {}
    for scenario in scenarios:
        name = scenario_name(scenario)
        hold = []
        for pin, slack in their_hold.get(scenario, []):
            pair = our_slacks.get(scenario, {}).get(pin)
            if pair is not None and pair[1] is not None:
                hold.append(abs(pair[1] - slack) * 1000.0)
        slew = [abs(our_nets[name][net.name]["slew_ns"] - their_nets[name][net.name]["slew_ns"]) * 1000.0
                for net in nets]
        load = [abs(our_nets[name][net.name]["load_pf"] - their_nets[name][net.name]["load_pf"]) * 1000.0
                for net in nets]
        figures[name] = {
            "wns_ps": round(abs(our_summaries[scenario]["wns"] - their_summaries[scenario]["wns"]) * 1000.0, 3),
            "hold_ps": largest(hold),
            "hold_endpoints": len(hold),
            "slew_ps": largest(slew),
            "load_ff": largest(load),
            "nets": len(nets),
        }

    worst = {key: largest(entry[key] for entry in figures.values())
             for key in ("wns_ps", "hold_ps", "slew_ps", "load_ff")}
    calibration = {
        "signoff": {"netlist": str(netlist_path), "spef": {name: str(path) for name, path in signoff_spefs.items()}},
        "scenarios": figures,
        "largest": worst,
        "hold_guard_ps": max(10.0, worst["hold_ps"]),
        "setup_guard_ps": max(5.0, worst["wns_ps"]),
    }
    shutil.rmtree(work)
    (out / "calibration.json").write_text(json.dumps(calibration, indent=2) + "\n")
    log(f"hold guard band {calibration['hold_guard_ps']} ps, setup guard band {calibration['setup_guard_ps']} ps")
    return calibration
