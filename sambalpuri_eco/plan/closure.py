from dataclasses import dataclass, field
from functools import partial

from .context import CHANGED_NET_SHARE, NEW_NET_SHARE, Candidate, centroid
from .delays import WIRE_PF_PER_UM
from .electrical import buffer_for
from .netlist import PORT
from .setup import judge, stages

# A move must bring the cell this much nearer the path's driver pin.
MOVE_GAIN_UM = 5.0
SIZING_CELLS = 4
SIZING_STEPS = (1, 2)
# A net of the path with more loads than this gets a clone of its driver.
CLONE_LOADS = 4
# A path load further than this from its driver gets a repeater.
REPEATER_UM = 150.0


@dataclass
class Closure:
    allowance: dict
    verdicts: dict = field(default_factory=dict)
    claimed: set = field(default_factory=set)
    taken_up: set = field(default_factory=set)


def plan_closure(context, phase_deadline, allowance, reasons):
    """Closure moves on the setup endpoints that still fail at a slow corner.
    Returns the endpoints whose moves were all tried."""
    state = Closure(allowance)
    order = closure_order(context)
    read = len(context.edits)
    for pin, scenario, path in order:
        if context.seconds_left(phase_deadline) <= 0:
            context.timed_out.append("setup")
            break
        if close_endpoint(context, pin, scenario, path, read, state, reasons.setdefault(pin, []), phase_deadline):
            state.taken_up.add(pin)
    context.flush()
    return state.taken_up


# ORDER
def closure_order(context):
    # macro-launched paths first, then worst slack first
    worst = {}
    report = context.timers.endpoints("setup", 0.0)
    for scenario in context.scenarios_of_role("slow"):
        for pin, slack in report.get(scenario, []):
            if slack < 0 and (pin not in worst or slack < worst[pin][0]):
                worst[pin] = (slack, scenario)
    order = []
    for pin, (slack, scenario) in worst.items():
        path = context.timers.path(scenario, pin, "setup")
        order.append((not macro_launched(context, path), slack, pin, scenario, path))
    order.sort(key=lambda item: item[:3])
    return [(pin, scenario, path) for _, _, pin, scenario, path in order]


def macro_launched(context, path):
    if not path:
        return False
    record = context.design.instances.get(context.netlist.split(path[0]["pin"])[0])
    return bool(record and record.is_macro)


def still_failing(context, pin):
    for scenario, figures in context.timers.slacks([pin]).items():
        pair = figures.get(pin)
        if context.role(scenario) == "slow" and pair and pair[0] is not None and pair[0] < 0:
            return True
    return False


# ONE ENDPOINT
def close_endpoint(context, pin, scenario, path, read, state, reasons, phase_deadline):
    # Each kind of move keeps at most one candidate per endpoint; after a kept
    # edit the next kind works on the path as it now stands.
    target = context.target("setup", scenario, pin)
    for options in (move_options, sizing_options, clone_options, repeater_options):
        if len(context.edits) != read:
            if not still_failing(context, pin):
                return False
            path = context.timers.path(scenario, pin, "setup")
            read = len(context.edits)
        for option in options(context, path, pin):
            if context.seconds_left(phase_deadline) <= 0:
                context.timed_out.append("setup")
                return False
            key = option["key"]
            if key in state.verdicts:
                if state.verdicts[key]:
                    reasons.append(state.verdicts[key])
                continue
            if option["objects"] & state.claimed:
                continue
            reason = attempt(context, option, target, scenario, state)
            state.verdicts[key] = reason
            if reason is None:
                break
            reasons.append(reason)
    return True


def attempt(context, option, target, scenario, state):
    why = option["why"]
    candidate = Candidate(target, why)
    refused = option["build"](context, candidate)
    if not refused and any(excluded(context, edit) for edit in candidate.edits):
        refused = "regressed"
    if not refused and candidate.area_um2 > state.allowance["left"]:
        refused = "area_budget"
    if refused:
        context.abandon(candidate)
        context.note(target, why, refused)
        return refused

    # nets whose wire the edits change, which the trial's own margin check leaves out
    created, changed, masters = option.get("nets", (set(), set(), {}))
    for net in sorted(changed):
        candidate.usage_before[net] = context.net_usage(net, {})

    # a moved register changes its clock leaf
    clock_pins = context.clock_pins_of(option["moved"]) if option.get("moved") else []
    if clock_pins:
        for checked, figures in context.clock_slews(clock_pins).items():
            for pin, slew in figures.items():
                candidate.clock_slews.setdefault(pin, {})[checked] = slew
    ports = context.port_skew() if clock_pins else None

    arrivals = {}

    def verdict(before, after):
        reason = judge(context, before, after, scenario) or net_margin(context, candidate, created, changed, masters)
        if reason or ports is None:
            return reason
        found = ports.check(clock_pins)
        if found is None:
            return "port_skew"
        arrivals.update(found)
        return None

    trial = context.trial(candidate, verdict)
    for edit in candidate.edits:
        edit.pop("estimate", None)
    if not trial.accepted:
        return trial.reason
    if ports is not None:
        ports.keep(arrivals)
    state.allowance["left"] -= candidate.area_um2
    state.claimed.update(candidate.objects)
    gain_ps = (context.slow_tns(trial.after, scenario.mode) - context.slow_tns(trial.before, scenario.mode)) * 1000
    for edit in candidate.edits:
        edit["gain_ps"] = round(gain_ps / len(candidate.edits), 1)
    return None


def net_margin(context, candidate, created, changed, masters):
    for net in sorted(created):
        if context.net_usage(net, masters) > NEW_NET_SHARE:
            return "setup_trade"
    for net in sorted(changed):
        if context.net_usage(net, masters) > max(CHANGED_NET_SHARE, candidate.usage_before.get(net, 0.0)):
            return "setup_trade"
    return None


def excluded(context, edit):
    # the same op on the same instance, or a buffer on the same net and loads
    for other in context.excluded:
        if not isinstance(other, dict) or other.get("op") != edit["op"]:
            continue
        if edit["op"] == "insert_buffer":
            if other.get("net") == edit["net"] and sorted(other.get("loads") or []) == sorted(edit["loads"]):
                return True
        elif other.get("instance") == edit.get("instance"):
            return True
    return False


# GEOMETRY
def distance_um(context, first, second):
    return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / context.design.dbu


def midpoint(first, second):
    return ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)


def cell_nets(context, instance):
    nets = set()
    for pin in context.master_pins(context.netlist.master_of(instance)):
        net = context.netlist.net_of(f"{instance}/{pin}")
        if net:
            nets.add(net)
    return nets


def edited(context, instance):
    netlist = context.netlist
    return instance in netlist.moved or instance in netlist.master_override or instance in netlist.added


# MOVE
def move_options(context, path, endpoint):
    # the capture register first, then the path's cells from the endpoint back
    points = [point["pin"] for point in path]
    capture, _ = context.netlist.split(endpoint)
    cells = []
    if capture != PORT and len(points) >= 2:
        cells.append((capture, points[-2], None))
    for index in range(len(points) - 2, 0, -1):
        instance = context.netlist.split(points[index])[0]
        if instance in (PORT, capture) or context.netlist.split(points[index + 1])[0] != instance:
            continue
        load = points[index + 2] if index + 2 < len(points) else None
        if load is not None:
            cells.append((instance, points[index - 1], load))
    for instance, driver, load in cells:
        yield {"key": ("move", instance, driver, load), "why": "move", "objects": {instance}, "moved": instance,
               "nets": (set(), cell_nets(context, instance), {}),
               "build": partial(build_move, instance=instance, driver=driver, load=load)}


def build_move(context, candidate, instance, driver, load):
    blocker = context.cell_blocker(instance, protect_named=True)
    if blocker:
        return blocker
    if str(context.design.instances[instance].status).upper() != "PLACED":
        return "dont_touch"
    if edited(context, instance):
        return "no_candidate"
    source = context.netlist.location(driver)
    sink = context.netlist.location(load) if load is not None else source
    if source is None or sink is None:
        return "no_candidate"
    master = context.netlist.master_of(instance)
    site = context.reserve_site(candidate, master, midpoint(source, sink))
    if site is None:
        return "no_candidate"
    nearer = (distance_um(context, source, context.netlist.center(instance))
              - distance_um(context, source, context.site_center(site, master)))
    if nearer < MOVE_GAIN_UM:
        return "no_candidate"
    context.add_move(candidate, instance, site, 0.0)
    return None


# PATH SIZING
def sizing_options(context, path, endpoint):
    cells = [(delay, name) for kind, name, _, _, delay in stages(context, path)
             if kind == "cell" and context.netlist.has_instance(name)]
    names = {name for _, name in cells}
    if any(edit["op"] == "resize" and edit["instance"] in names for edit in context.edits):
        return
    chosen = []
    for _, name in sorted(cells, reverse=True):
        if context.cell_blocker(name):
            continue
        current = context.netlist.master_of(name)
        family = context.family(current)
        if current not in family or family[-1] == current:
            continue
        chosen.append((name, family, family.index(current)))
        if len(chosen) == SIZING_CELLS:
            break
    if len(chosen) < 2:
        return
    seen = set()
    for steps in SIZING_STEPS:
        sizes = tuple((name, family[min(index + steps, len(family) - 1)]) for name, family, index in chosen)
        if sizes in seen:
            continue
        seen.add(sizes)
        yield {"key": ("path_sizing",) + sizes, "why": "path_sizing", "objects": {name for name, _ in sizes},
               "build": partial(build_sizing, sizes=sizes)}


def build_sizing(context, candidate, sizes):
    # a cell with no room beside it is left out
    for name, master in sizes:
        context.add_resize(candidate, name, master, 0.0)
    if len(candidate.edits) < 2:
        return "no_room"
    return None


# DRIVER CLONE AND REPEATER
def path_nets(context, path):
    # (driver pin, load pin, net) of every net stage, from the endpoint back
    found = []
    for index in range(len(path) - 1, 0, -1):
        driver, load = path[index - 1]["pin"], path[index]["pin"]
        if context.netlist.split(driver)[0] == context.netlist.split(load)[0]:
            continue
        net = path[index].get("net") or context.netlist.net_of(load)
        if net and context.netlist.has_net(net):
            found.append((driver, load, net))
    return found


def clone_options(context, path, endpoint):
    for driver, load, net in path_nets(context, path):
        loads = context.netlist.loads(net)
        if len(loads) <= CLONE_LOADS:
            continue
        option = {"key": ("driver_clone", net), "why": "driver_clone", "objects": {net}}
        option["build"] = partial(build_clone, option=option, driver=driver, load=load, net=net)
        yield option


def build_clone(context, candidate, option, driver, load, net):
    instance = context.netlist.split(driver)[0]
    if instance == PORT:
        return "no_candidate"
    blocker = context.cell_blocker(instance, protect_named=True) or context.net_blocker(net)
    if blocker:
        return blocker
    master = context.netlist.master_of(instance)
    cell = context.library.cells[master]
    if cell.sequential or not cell.inputs or len(cell.outputs) != 1:
        return "no_candidate"
    inputs = {context.netlist.net_of(f"{instance}/{pin}") for pin in cell.inputs} - {None}
    for input_net in sorted(inputs):
        blocker = context.net_blocker(input_net)
        if blocker:
            return blocker

    # every load but the path's own; ports keep their net
    moved = [pin for pin in context.netlist.loads(net) if pin != load and context.netlist.split(pin)[0] != PORT]
    if not moved:
        return "no_candidate"
    new_net = context.add_clone(candidate, instance, moved, centroid(context.points(moved, net)), 0.0)
    if new_net is None:
        return "no_room"
    edit = candidate.edits[-1]
    edit["estimate"] = "pins"
    option["nets"] = ({new_net}, {net} | inputs, {edit["new_instance"]: master})
    return None


def repeater_options(context, path, endpoint):
    for driver, load, net in path_nets(context, path):
        source = context.netlist.location(driver)
        sink = context.netlist.location(load)
        if source is None or sink is None or distance_um(context, source, sink) <= REPEATER_UM:
            continue
        yield {"key": ("repeater", net, load), "why": "repeater", "objects": {net, load},
               "build": partial(build_repeater, net=net, load=load, source=source, sink=sink)}


def build_repeater(context, candidate, net, load, source, sink):
    blocker = context.net_blocker(net)
    if blocker:
        return blocker
    load_pf = context.pin_pf(load) + WIRE_PF_PER_UM * distance_um(context, source, sink) / 2
    master = buffer_for(context, load_pf)
    if master is None:
        return "no_candidate"
    if context.add_buffer(candidate, net, [load], master, midpoint(source, sink), 0.0) is None:
        return candidate.refused or "no_room"
    candidate.edits[-1]["estimate"] = "pins"
    return None
