import math

from .context import EPSILON_NS, Candidate
from .hold import ChainBook, add_chain, endpoint_plans, path_plans, shortfalls, spread
from .netlist import PORT
from .setup import MIN_GAIN_NS, SKEW_LIMIT_NS, add_skew_cells, skew_load, skew_register

# Candidates per round; each one times a skew cell per clock leaf and the
# hold chains it needs.
STAGE_CANDIDATES = 3
# A refusal that names more launched registers than this makes no candidate.
STAGE_REGISTERS = 16


class StageSkew:
    """Skew across stages, tried when a useful-skew cell is refused because
    the paths that its registers launch lack setup slack."""

    def __init__(self, context, model, phase_deadline):
        self.context = context
        self.model = model
        self.phase_deadline = phase_deadline
        self.tried = 0
        self.groups = set()
        self.named = []

    def watch(self, judge, group):
        # The launched paths are named while the refused cell is still in the
        # timers. A group gets one candidate, on the first cell refused so.
        key = tuple(group["registers"])

        def watched(before, after):
            self.named = []
            reason = judge(before, after)
            if reason == "setup_trade" and key not in self.groups and self.tried < STAGE_CANDIDATES \
                    and self.context.seconds_left(self.phase_deadline) > 0:
                self.named = launched_ends(self.context, group["registers"])
            return reason
        return watched

    def attempt(self, group, master, target, scenario, allowance, ports):
        named, self.named = self.named, []
        self.groups.add(tuple(group["registers"]))
        context = self.context
        reason = "skew across stages"

        # the registers at the ends of the named paths
        parts = {group["net"]: list(group["clock_pins"])}
        registers = list(group["registers"])
        for pin, where in named:
            found = skew_register(context, pin, where)
            if isinstance(found, str):
                context.note(target, reason, found, register=pin)
                return found
            instance, clock_pin, net = found
            if instance not in registers:
                registers.append(instance)
                parts.setdefault(net, []).append(clock_pin)
        if len(registers) - len(group["registers"]) > STAGE_REGISTERS:
            context.note(target, reason, "no_candidate", registers=len(registers))
            return "no_candidate"
        clock_pins = [pin for pins in parts.values() for pin in pins]

        # one cell of the same master per clock leaf
        slow = context.slow_corner()
        candidate = Candidate(target, reason)
        for net, pins in sorted(parts.items()):
            if self.model.cell_delay(slow, master, skew_load(context, pins, net)) > SKEW_LIMIT_NS:
                context.abandon(candidate)
                context.note(target, reason, "no_candidate", net=net)
                return "no_candidate"
            if not add_skew_cells(context, self.model, candidate, net, (master,), [sorted(pins)], scenario.corner):
                context.abandon(candidate)
                refused = candidate.refused or "no_room"
                context.note(target, reason, refused, net=net)
                return refused
        cells = len(candidate.edits)
        if candidate.area_um2 > allowance["left"]:
            context.abandon(candidate)
            context.note(target, reason, "area_budget")
            return "area_budget"

        # hold lost with the cells in place
        self.tried += 1
        guard = context.config.hold_guard_ps / 1000.0
        earlier = shortfalls(context, guard)
        refused = context.stage(candidate)
        if refused:
            context.record(candidate, refused)
            return refused
        slack = {pin: values for pin, values in shortfalls(context, guard).items()
                 if lost(context, values, earlier.get(pin, {}), guard)}

        refused, proofs = self.chains(candidate, slack, guard)
        if refused is None and candidate.area_um2 > allowance["left"]:
            refused = "area_budget"
        if refused:
            context.record(candidate, refused, **({"hold": proofs} if proofs else {}))
            context.withdraw(candidate)
            return refused

        # cells and chains as one candidate
        moved = {}
        trial = context.trial(candidate, lambda before, after: stage_judge(
            context, before, after, scenario, ports, clock_pins, moved))
        if not trial.accepted:
            return trial.reason
        ports.keep(moved)
        allowance["left"] -= candidate.area_um2
        gain_ps = (context.slow_tns(trial.after, scenario.mode) - context.slow_tns(trial.before, scenario.mode)) * 1000
        for edit in candidate.edits[:cells]:
            edit["gain_ps"] = round(gain_ps / cells, 1)
        return None

    def chains(self, candidate, slack, guard):
        """Plans and stages the hold chains; returns the refusal and, for an
        endpoint with no qualifying chain, the proof."""
        if not slack:
            return None, {}
        context = self.context
        book = ChainBook(context, self.model)
        pins = sorted(slack)
        setup = context.timers.slacks(pins)
        outcome, proofs, given_up = {}, {}, set()
        plans, deep = endpoint_plans(context, book, pins, slack, setup, guard, outcome)
        deep.sort(key=lambda pin: min(slack[pin].values()))
        deep_plans = path_plans(context, book, deep, slack, guard, outcome, proofs, given_up, self.phase_deadline,
                                noted=False)
        planned = {pin for plan in plans + deep_plans for pin in plan.endpoints}
        missing = [pin for pin in pins if pin not in planned]
        if missing and context.seconds_left(self.phase_deadline) <= 0:
            context.timed_out.append("setup")
            return "no_candidate", {}
        if missing:
            return "unfixable_hold", {pin: proofs.get(pin, {"reason": "no_chain"}) for pin in missing}

        # endpoint branches, then chains spread along paths
        moved = set()
        for plan in plans:
            for insertion in plan.insertions:
                if not add_chain(context, candidate, insertion, plan.scenario.corner):
                    return candidate.refused or "no_room", {}
                moved.update(insertion.loads)
        refused = context.stage(candidate)
        if refused:
            return refused, {}
        for plan in deep_plans:
            found = spread(context, book, plan, guard, candidate, moved)
            if isinstance(found, str):
                return ("unfixable_hold" if found == "setup_trade" else found), {}
        return None, {}


def lost(context, values, before, guard):
    """Fails hold at a fast corner, and lower there than before the cells."""
    for scenario, value in values.items():
        if context.role(scenario) != "fast":
            continue
        # an endpoint missing from the first report was above its limit
        if value < guard and value < before.get(scenario, math.inf) - EPSILON_NS:
            return True
    return False


def launched_ends(context, registers):
    """Endpoints reached from the registers' outputs whose worst path at a
    slow or typical corner starts at one of them and lacks the setup guard
    band, with the corner's scenario."""
    guard = context.config.setup_guard_ps / 1000.0
    reached = cone(context, registers)
    worst = {}
    for scenario, items in context.timers.endpoints("setup", guard).items():
        if context.role(scenario) not in ("slow", "typical"):
            continue
        for pin, value in items:
            if pin in reached and context.netlist.split(pin)[0] not in registers:
                worst.setdefault(pin, []).append((value, scenario.name, scenario))
    named = []
    for pin in sorted(worst, key=lambda pin: min(worst[pin])[:2]):
        if len(named) > STAGE_REGISTERS:
            break
        for _, _, scenario in sorted(worst[pin], key=lambda item: item[:2]):
            path = context.timers.path(scenario, pin, "setup")
            if path and context.netlist.split(path[0]["pin"])[0] in registers:
                named.append((pin, scenario))
                break
    return named


def cone(context, registers):
    """Timing endpoints behind the registers' outputs through combinational cells."""
    netlist = context.netlist
    library = context.library
    found = set()
    todo = []
    for instance in registers:
        cell = library.cells.get(netlist.master_of(instance))
        for output in cell.outputs if cell else []:
            todo.append(netlist.net_of(f"{instance}/{output}"))
    seen = set()
    while todo:
        net = todo.pop()
        if net is None or net in seen or netlist.is_clock(net):
            continue
        seen.add(net)
        for load in netlist.loads(net):
            instance, pin = netlist.split(load)
            record = context.design.instances.get(instance)
            cell = None if instance == PORT else library.cells.get(netlist.master_of(instance))
            if instance == PORT or (record is not None and record.is_macro) or cell is None:
                found.add(load)
            elif cell.sequential or cell.clock_gate:
                if pin in cell.pins and not cell.pins[pin].clock and pin not in cell.async_pins:
                    found.add(load)
            else:
                todo.extend(netlist.net_of(f"{instance}/{output}") for output in cell.outputs)
    return found


def stage_judge(context, before, after, scenario, ports, clock_pins, moved):
    reason = context.setup_loss(before, after) or context.new_faults(before, after, hold=False)
    if reason:
        return reason
    gained = context.slow_tns(after) - context.slow_tns(before)
    better = min(after[scenario]["wns"], 0.0) > min(before[scenario]["wns"], 0.0) + EPSILON_NS
    if gained < MIN_GAIN_NS and not better:
        return "no_candidate"

    # hold no worse than before the cells
    for other in context.scenarios:
        if after[other]["hold_count"] > before[other]["hold_count"]:
            return "unfixable_hold"
    if sum(after[other]["hold_tns"] for other in context.scenarios) < \
            sum(before[other]["hold_tns"] for other in context.scenarios) - EPSILON_NS:
        return "unfixable_hold"

    found = ports.check(clock_pins)
    if found is None:
        return "port_skew"
    moved.update(found)
    return None
