from .context import EPSILON_NS, Candidate, centroid
from .delays import WIRE_PF_PER_UM, DelayModel
from .electrical import buffer_for, cut_clusters, pick_reason
from .netlist import PORT
from .hold import INTERNAL_WIRE_UM, ChainBook, Insertion, add_chain
from .ports import delay_window, early_group

WAVE_ENDPOINTS = 16
TRIES_PER_ENDPOINT = 3
RESIZE_STAGES = 4
RESIZE_STEPS = 2
SIDE_PINS_PER_NET = 32
SIDE_PINS_PER_WAVE = 4000
MAX_WAVES = 400
MIN_GAIN_NS = 0.0005
# A side load goes behind a buffer only when its slack also covers the
# buffer's own slow delay with room to spare.
ISOLATE_SLACK_NS = 0.2
RECOVERY_SHARE = 0.8
# Hold is a bar with no allowance and comes last, so setup may take only
# this share of the area left when it starts.
AREA_SHARE = 0.4
# Registers on one clock leaf whose needs lie this close share one delay.
SKEW_SPREAD_NS = 0.1
SKEW_TRIES = 4
# Longest delay of one skew cell at the slow corner. Port registers are held
# closer by the port-skew rule, which each move is checked against.
SKEW_LIMIT_NS = 0.35
# A delayed register may lose fast-corner hold down to minus this many of
# the shortest delay cells, which the hold phase can put back.
SKEW_HOLD_CELLS = 2


def mode_order(context, start):
    distance = {}
    for mode in context.modes:
        now = context.slow_tns(context.state, mode)
        first = context.slow_tns(start, mode) if start else now
        distance[mode] = (1.0 - RECOVERY_SHARE) * first - now
    return {mode: rank for rank, mode in enumerate(sorted(context.modes, key=lambda mode: (-distance[mode], mode)))}


def plan_setup(context, phase_deadline, start=None):
    slow = context.scenarios_of_role("slow")
    if not slow:
        return
    verdicts = {}
    exhausted = set()
    reasons = {}
    context.phase_start = dict(context.state)
    allowance = {"left": max(0.0, context.budget.remaining()) * AREA_SHARE}
    balance_port_registers(context, allowance)

    for _ in range(MAX_WAVES):
        if context.seconds_left(phase_deadline) <= 0:
            context.timed_out.append("setup")
            break
        # next wave of endpoints
        rank = mode_order(context, start)
        report = context.timers.endpoints("setup", 0.0)
        failing = sorted((rank[scenario.mode], slack, pin, scenario)
                         for scenario in slow for pin, slack in report.get(scenario, []) if slack < 0)
        wave, seen = [], set()
        for _, slack, pin, scenario in failing:
            if pin in seen or pin in exhausted:
                continue
            seen.add(pin)
            wave.append((pin, scenario, slack))
            if len(wave) == WAVE_ENDPOINTS:
                break
        if not wave:
            break

        # candidates along each path
        paths = {pin: context.timers.path(scenario, pin, "setup") for pin, scenario, _ in wave}
        options = {pin: path_options(context, paths[pin]) for pin, _, _ in wave}
        side = side_slacks(context, options)
        claimed = set()
        for pin, scenario, slack in wave:
            if context.seconds_left(phase_deadline) <= 0:
                break
            attempt_endpoint(context, pin, scenario, options[pin], side, verdicts, claimed, exhausted,
                             reasons.setdefault(pin, []), allowance)
        context.flush()

    # closure moves once every bar is met
    if context.closure and context.seconds_left(phase_deadline) > 0:
        from .closure import plan_closure  # it builds on this module
        exhausted |= plan_closure(context, phase_deadline, allowance, reasons)

    # useful skew last
    if context.seconds_left(phase_deadline) > 0:
        plan_skew(context, phase_deadline, allowance, reasons)

    # LEFTOVERS
    report = context.timers.endpoints("setup", 0.0)
    for scenario in slow:
        for pin, slack in report.get(scenario, []):
            if slack < 0 and pin in exhausted:
                context.leave("setup", scenario, pin, pick_reason(reasons.get(pin, [])), slack_ns=slack)


def attempt_endpoint(context, pin, scenario, choices, side, verdicts, claimed, exhausted, reasons, allowance):
    target = context.target("setup", scenario, pin)
    trials = 0
    untried = 0
    for option in choices:
        key = option["key"]

        # Endpoints on one path share candidates; a candidate refused for
        # one of them is refused for the others for the same reason.
        if key in verdicts:
            if verdicts[key]:
                reasons.append(verdicts[key])
            continue
        if option["objects"] & claimed:
            untried += 1
            continue
        if trials == TRIES_PER_ENDPOINT and "blocked" not in option:
            untried += 1
            continue
        candidate = build(context, option, target, side)
        if isinstance(candidate, str):
            verdicts[key] = candidate
            reasons.append(candidate)
            continue
        if candidate.area_um2 > allowance["left"]:
            context.abandon(candidate)
            verdicts[key] = "area_budget"
            reasons.append("area_budget")
            continue
        trials += 1
        trial = context.trial(candidate, lambda before, after: judge(context, before, after, scenario))
        verdicts[key] = trial.reason
        if trial.accepted:
            allowance["left"] -= candidate.area_um2
            mode = scenario.mode
            gain_ps = (context.slow_tns(trial.after, mode) - context.slow_tns(trial.before, mode)) * 1000
            for edit in candidate.edits:
                edit["gain_ps"] = round(gain_ps / len(candidate.edits), 1)
            claimed.update(candidate.objects)
            return
        reasons.append(trial.reason)
    if not untried:
        exhausted.add(pin)


def judge(context, before, after, scenario):
    reason = context.setup_loss(before, after) or context.new_faults(before, after)
    if reason:
        return reason
    gained = context.slow_tns(after) - context.slow_tns(before)
    better = min(after[scenario]["wns"], 0.0) > min(before[scenario]["wns"], 0.0) + EPSILON_NS
    if gained < MIN_GAIN_NS and not better:
        return "no_candidate"
    return None


# CANDIDATES
def stages(context, path):
    found = []
    for previous, point in zip(path, path[1:]):
        first, _ = context.netlist.split(previous["pin"])
        second, _ = context.netlist.split(point["pin"])
        delay = float(point["arrival"]) - float(previous["arrival"])
        if first == second and first != PORT:
            found.append(("cell", first, previous, point, delay))
        else:
            net = point.get("net") or context.netlist.net_of(point["pin"])
            found.append(("net", net, previous, point, delay))
    return found


def path_options(context, path):
    removals, resizes, isolations = [], [], []
    steps = stages(context, path)
    for kind, name, _, exit_point, delay in steps:
        if kind == "cell":
            if not context.netlist.has_instance(name):
                continue
            master = context.netlist.master_of(name)
            if master not in context.library.cells:
                continue
            if context.cells.is_buffer(master) or context.cells.is_delay(master):
                option = removal_option(context, name, delay)
                if option:
                    removals.append(option)
            resizes.append((delay, name))
        else:
            option = isolation_option(context, name, exit_point["pin"], delay)
            if option:
                isolations.append(option)

    # slowest stages first
    for delay, name in sorted(resizes, reverse=True)[:RESIZE_STAGES]:
        blocker = context.cell_blocker(name)
        if blocker:
            removals.append(blocked_option(("resize", name), blocker))
            continue
        current = context.netlist.master_of(name)
        family = context.family(current)
        if current not in family:
            continue
        for master in family[family.index(current) + 1:][:RESIZE_STEPS]:
            removals.append({"key": ("resize", name, master), "kind": "resize", "instance": name, "master": master,
                             "delay": delay, "objects": {name}})
    removals.sort(key=lambda option: (option["kind"] != "remove", -option["delay"]))
    isolations.sort(key=lambda option: -option["delay"])
    return removals + isolations


def blocked_option(key, reason):
    return {"key": key, "kind": "blocked", "blocked": reason, "delay": 0.0, "objects": set()}


def removal_option(context, instance, delay):
    key = ("remove", instance)
    blocker = context.cell_blocker(instance, protect_named=True)
    if blocker:
        return blocked_option(key, blocker)
    master = context.netlist.master_of(instance)
    pins = context.master_pins(master)
    inputs = [pin for pin, entry in pins.items() if entry["direction"] == "input"]
    outputs = [pin for pin, entry in pins.items() if entry["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    input_net = context.netlist.net_of(f"{instance}/{inputs[0]}")
    output_net = context.netlist.net_of(f"{instance}/{outputs[0]}")
    if not input_net or not output_net or input_net == output_net:
        return None
    for net in (input_net, output_net):
        blocker = context.net_blocker(net) or ("dont_touch" if context.protection.named(net) else None)
        if blocker:
            return blocked_option(key, blocker)

    # signoff wants a buffer or pad between every port and its logic
    if context.netlist.has_port(input_net) or context.netlist.has_port(output_net):
        return blocked_option(key, "port_buffer")

    # the loads move to the input net, and a dont-touch cell's input may move only to a new cell's net
    loads = context.netlist.loads(output_net)
    if any(context.cell_dont_touch(context.netlist.split(load)[0]) for load in loads):
        return blocked_option(key, "dont_touch")
    return {"key": key, "kind": "remove", "instance": instance, "input_net": input_net,
            "output_net": output_net, "delay": delay, "loads": loads, "objects": {instance, input_net, output_net}}


def isolation_option(context, net, critical, delay):
    if not net:
        return None
    key = ("isolate", net)
    blocker = context.net_blocker(net)
    if blocker:
        return blocked_option(key, blocker)
    movable = [load for load in context.netlist.loads(net) if load != critical]
    if len(movable) < 2 or len(movable) > SIDE_PINS_PER_NET:
        return None
    return {"key": key, "kind": "isolate", "net": net, "loads": movable, "delay": delay,
            "objects": {net}}


def side_slacks(context, options):
    pins = []
    for choices in options.values():
        for option in choices:
            if option["kind"] in ("remove", "isolate"):
                pins.extend(option["loads"])
    pins = list(dict.fromkeys(pins))[:SIDE_PINS_PER_WAVE]
    if not pins:
        return {}
    return context.timers.slacks(pins)


def worst(context, side, pin, check, roles):
    values = []
    for scenario, slacks in side.items():
        if context.role(scenario) not in roles:
            continue
        pair = slacks.get(pin)
        if pair is not None and pair[check] is not None:
            values.append(pair[check])
    return min(values) if values else None


def build(context, option, target, side):
    guard_hold = context.config.hold_guard_ps / 1000.0
    guard_setup = context.config.setup_guard_ps / 1000.0
    if option["kind"] == "blocked":
        return option["blocked"]

    # remove, unless hold would fail
    if option["kind"] == "remove":
        for load in option["loads"]:
            if not any(load in slacks for slacks in side.values()):
                return "no_candidate"
            hold = worst(context, side, load, 1, ("slow", "typical", "fast"))
            if hold is not None and hold < option["delay"] + guard_hold:
                return "setup_trade"
        candidate = Candidate(target, "remove_buffer")
        context.add_removal(candidate, option["instance"], option["input_net"], option["output_net"],
                            option["delay"] * 1000)
        return candidate

    # upsize
    if option["kind"] == "resize":
        candidate = Candidate(target, "upsize")
        if not context.add_resize(candidate, option["instance"], option["master"], 0.0):
            return "no_room"
        return candidate

    # isolate side loads with slack to spare
    spare = []
    short = []
    for load in option["loads"]:
        if not any(load in slacks for slacks in side.values()):
            continue
        setup = worst(context, side, load, 0, ("slow", "typical"))
        if setup is None or setup >= ISOLATE_SLACK_NS + guard_setup:
            spare.append(load)
        else:
            short.append(load)
    if len(spare) < 2:
        return "setup_trade" if short else "no_candidate"
    points = context.points(spare, option["net"])
    load_pf = sum(context.pin_pf(load) for load in spare) + WIRE_PF_PER_UM * context.wire_um(points)
    master = buffer_for(context, load_pf)
    if master is None:
        return "no_candidate"
    candidate = Candidate(target, "isolate_loads")
    if context.add_buffer(candidate, option["net"], spare, master, centroid(points), 0.0) is None:
        context.abandon(candidate)
        return candidate.refused or "no_room"
    return candidate


# USEFUL SKEW
def plan_skew(context, phase_deadline, allowance, reasons):
    slow = context.scenarios_of_role("slow")
    report = context.timers.endpoints("setup", 0.0)
    worst = {}
    for scenario in slow:
        for pin, slack in report.get(scenario, []):
            if slack < 0 and (pin not in worst or slack < worst[pin][0]):
                worst[pin] = (slack, scenario)
    if not worst:
        return
    masters = sorted({master for master in context.config.buffers + context.config.delays
                      if context.usable(master)})
    if not masters:
        return
    model = DelayModel(context.config, context.cells, masters)
    groups = skew_groups(context, worst, reasons)
    if not groups:
        return
    ports = context.port_skew()
    across = None
    if context.closure:
        # Imported here because stage_skew builds on this module's skew cells.
        from .stage_skew import StageSkew
        across = StageSkew(context, model, phase_deadline)

    for group in groups:
        if context.seconds_left(phase_deadline) <= 0:
            context.timed_out.append("setup")
            break
        reason = try_skew(context, model, masters, group, worst, allowance, ports, across)
        if reason:
            for pin in group["pins"]:
                reasons.setdefault(pin, []).append(reason)
    context.flush()


def skew_register(context, pin, scenario):
    instance, data_pin = context.netlist.split(pin)
    if instance == PORT:
        return "no_candidate"
    master = context.netlist.master_of(instance)
    if context.design.instances.get(instance) is None or not context.library.is_flip_flop(master):
        return "no_candidate"
    blocker = context.cell_blocker(instance, protect_named=True)
    if blocker:
        return blocker
    clocks = context.library.clock_pins(master)
    if len(clocks) != 1 or data_pin in clocks:
        return "no_candidate"
    clock_pin = f"{instance}/{clocks[0]}"
    net = context.netlist.net_of(clock_pin)
    blocker = context.net_blocker(net, allow_clock=True) if net else "no_candidate"
    if blocker:
        return blocker
    if not context.netlist.is_clock(net):
        return "no_candidate"
    if context.protection.named(net) or context.protection.named(clock_pin):
        return "dont_touch"

    # An input port's delay is set against the clock at the port, not at
    # the register, so a register it feeds keeps its clock.
    fast = context.scenarios_of_role("fast")
    paths = [context.timers.path(scenario, pin, "setup")]
    if fast:
        paths.append(context.timers.path(fast[0], pin, "hold"))
    for path in paths:
        if any(context.netlist.split(point["pin"])[0] == PORT for point in path):
            return "no_candidate"
    return instance, clock_pin, net


def skew_groups(context, worst, reasons):
    guard = context.config.setup_guard_ps / 1000.0
    registers = {}
    for pin, (slack, scenario) in worst.items():
        found = skew_register(context, pin, scenario)
        if isinstance(found, str):
            reasons.setdefault(pin, []).append(found)
            continue
        instance, clock_pin, net = found
        entry = registers.setdefault(instance, {"clock_pin": clock_pin, "net": net, "pins": [], "need": 0.0})
        entry["pins"].append(pin)
        entry["need"] = max(entry["need"], guard - slack)

    # similar needs on one leaf, largest need first
    leaves = {}
    for instance, entry in registers.items():
        leaves.setdefault(entry["net"], []).append((entry["need"], instance))
    groups = []
    for net, members in sorted(leaves.items()):
        members.sort(reverse=True)
        while members:
            top = members[0][0]
            chosen = [member for member in members if member[0] >= top - SKEW_SPREAD_NS]
            members = [member for member in members if member[0] < top - SKEW_SPREAD_NS]
            instances = [instance for _, instance in chosen]
            groups.append({
                "net": net, "need": top, "registers": instances,
                "clock_pins": [registers[instance]["clock_pin"] for instance in instances],
                "pins": [pin for instance in instances for pin in registers[instance]["pins"]],
            })
    groups.sort(key=lambda group: sum(worst[pin][0] for pin in group["pins"]))
    return groups


def register_pins(context, instances, direction):
    found = []
    for instance in instances:
        master = context.netlist.master_of(instance)
        clocks = set(context.library.clock_pins(master))
        for pin, entry in context.master_pins(master).items():
            if entry["direction"] == direction and pin not in clocks:
                found.append(f"{instance}/{pin}")
    return found


def try_skew(context, model, masters, group, worst, allowance, ports, across=None):
    net = group["net"]
    if any(context.netlist.net_of(pin) != net for pin in group["clock_pins"]):
        return "no_candidate"
    slow = context.slow_corner()
    load_pf = skew_load(context, group["clock_pins"], net)

    # the smallest delay that covers the need, then shorter ones
    delay = {master: model.cell_delay(slow, master, load_pf) for master in masters}
    masters = [master for master in masters if delay[master] <= SKEW_LIMIT_NS]
    covering = sorted((master for master in masters if delay[master] >= group["need"]), key=delay.get)
    shorter = sorted((master for master in masters if delay[master] < group["need"]), key=delay.get, reverse=True)
    choices = (covering[:1] + shorter)[:SKEW_TRIES]

    # fast-corner hold that the hold phase can put back
    fast = [corner.name for corner in context.config.corners if corner.role == "fast"]
    shortest = min((model.cell_delay(corner, master, model.input_pf(master)) for master in context.config.delays
                    if context.usable(master) for corner in fast), default=0.0)
    floor = -SKEW_HOLD_CELLS * shortest
    inputs = register_pins(context, group["registers"], "input")
    outputs = register_pins(context, group["registers"], "output")
    start = context.timers.slacks(inputs)

    pin, scenario = min(((pin, worst[pin][1]) for pin in group["pins"]), key=lambda item: worst[item[0]][0])
    target = context.target("setup", scenario, pin)
    reasons = []
    for master in choices:
        for number, (shape, parts) in enumerate(skew_shapes(context, model, master, group, load_pf)):
            candidate = Candidate(target, "useful skew")
            if not add_skew_cells(context, model, candidate, net, shape, parts, scenario.corner):
                context.abandon(candidate)
                reason = candidate.refused or "no_room"
                if number == 0:
                    return reason
                reasons.append(reason)
                continue
            if candidate.area_um2 > allowance["left"]:
                context.abandon(candidate)
                return "area_budget"
            moved = {}

            def judge(before, after):
                return skew_judge(context, before, after, inputs, outputs, start, floor, ports, group, moved)
            if across is not None and number == 0:
                judge = across.watch(judge, group)
            trial = context.trial(candidate, judge)
            if trial.accepted:
                ports.keep(moved)
                allowance["left"] -= candidate.area_um2
                gain_ps = context.slow_tns(trial.after, scenario.mode) - context.slow_tns(trial.before, scenario.mode)
                for edit in candidate.edits:
                    edit["gain_ps"] = round(gain_ps * 1000 / len(candidate.edits), 1)
                return None
            reasons.append(trial.reason)

            # skew across stages, with the launched registers that the refusal named
            if across is not None and across.named:
                reason = across.attempt(group, master, target, scenario, allowance, ports)
                if reason is None:
                    return None
                reasons.append(reason)
            if number == 0 and trial.reason != "clock_slew":
                break
    return pick_reason(reasons)


def skew_load(context, pins, net):
    points = context.points(pins, net)
    return sum(context.pin_pf(pin) for pin in pins) + WIRE_PF_PER_UM * context.wire_um(points)


def skew_shapes(context, model, master, group, load_pf):
    """The cell alone on the whole group, then, while the clock pins' slew
    is what refuses it: a stronger buffer, or the delay cell followed by a
    buffer, and last the cell on each half of the group."""
    pins = group["clock_pins"]
    yield (master,), [pins]

    corners = [scenario.corner for scenario in context.clock_slew_scenarios()]
    limit = context.config.clock_slew_ps / 1000.0
    slow = context.slow_corner()
    buffers = sorted((name for name in context.config.buffers if context.usable(name)), key=context.area)

    def sharp(name):
        slews = [model.output_slew(corner, name, load_pf) for corner in corners]
        return all(slew is None or slew <= limit for slew in slews)

    if master in buffers:
        stronger = [name for name in buffers[buffers.index(master) + 1:]
                    if model.cell_delay(slow, name, load_pf) <= SKEW_LIMIT_NS]
        if stronger:
            yield (next((name for name in stronger if sharp(name)), stronger[-1]),), [pins]
    elif buffers:
        yield (master, next((name for name in buffers if sharp(name)), buffers[-1])), [pins]

    if len(pins) > 1:
        items = [(pin, point) for pin, point in zip(pins, context.points(pins, group["net"]))]
        halves = cut_clusters(sorted(items), lambda part: len(part) > 1, lambda part: False, 2,
                              lambda item: item[1], lambda item: item[0])
        yield (master,), [sorted(pin for pin, _ in half) for half in halves]


def add_skew_cells(context, model, candidate, net, shape, parts, corner):
    for pins in parts:
        load_pf = skew_load(context, pins, net)
        delays = {}
        for name in model.tables:
            total = model.cell_delay(name, shape[-1], load_pf)
            for position, master in enumerate(shape[:-1]):
                total += model.cell_delay(name, master, model.input_pf(shape[position + 1])
                                          + WIRE_PF_PER_UM * INTERNAL_WIRE_UM)
            delays[name] = total
        near = centroid(context.points(pins, net))
        if not add_chain(context, candidate, Insertion(net, list(pins), shape, delays, near), corner):
            return False
    return True


def skew_judge(context, before, after, inputs, outputs, start, floor, ports, group, moved):
    reason = context.setup_loss(before, after) or context.new_faults(before, after, hold=False)
    if reason:
        return reason
    if context.slow_tns(after) - context.slow_tns(before) < MIN_GAIN_NS:
        return "no_candidate"
    guard = context.config.setup_guard_ps / 1000.0
    slacks = context.timers.slacks(inputs + outputs)

    # paths the registers launch keep the guard band
    for scenario, figures in slacks.items():
        if context.role(scenario) not in ("slow", "typical"):
            continue
        for pin in outputs:
            pair = figures.get(pin)
            if pair is not None and pair[0] is not None and pair[0] < guard:
                return "setup_trade"

    # hold lost only at the registers' inputs, and no more than the hold phase can put back
    for scenario, figures in slacks.items():
        fresh = 0
        for pin in inputs:
            now, then = figures.get(pin), start[scenario].get(pin)
            if now is None or now[1] is None:
                continue
            if context.role(scenario) == "fast" and now[1] < floor:
                return "setup_trade"
            if now[1] < 0 and (then is None or then[1] is None or then[1] >= 0):
                fresh += 1
        if after[scenario]["hold_count"] - before[scenario]["hold_count"] > fresh:
            return "setup_trade"

    # port registers near the mean arrival, the mean's own shift counted
    found = ports.check(group["clock_pins"])
    if found is None:
        return "port_skew"
    moved.update(found)
    return None


# PORT BALANCE
def balance_port_registers(context, allowance):
    """Delays the clock of port registers that sit over the port-skew limit
    before their clock's mean arrival in the start, so that useful skew,
    which moves the mean later, can keep the rule."""
    ports = context.port_skew()
    group = early_group(context, ports)
    if group is None:
        return None
    low, high = delay_window(ports, group)
    if not low or any(low[corner] > high[corner] for corner in low):
        return "port_skew"
    masters = sorted({master for master in context.config.delays + context.config.buffers if context.usable(master)})
    if not masters:
        return "no_candidate"
    model = DelayModel(context.config, context.cells, masters)
    book = ChainBook(context, model)

    # the chain nearest the middle of every corner's window
    load_pf = context.pin_pf(group["input"]) + WIRE_PF_PER_UM * INTERNAL_WIRE_UM
    middle = {corner: (low[corner] + min(high[corner], 2 * low[corner] + 0.1)) / 2 for corner in low}
    best = None
    for area, _, shape, delays in book.options(load_pf):
        if any(not low[corner] <= delays[corner] <= high[corner] for corner in low):
            continue
        error = sum(abs(delays[corner] - middle[corner]) / max(middle[corner], 0.01) for corner in middle)
        if best is None or (error, area) < best[0]:
            best = ((error, area), shape, delays)
    if best is None:
        return "no_candidate"
    _, shape, delays = best

    net = context.netlist.net_of(group["input"])
    blocker = context.net_blocker(net, allow_clock=True) if net else "no_candidate"
    if blocker:
        return blocker
    scenario = context.scenarios_of_role("slow")[0]
    candidate = Candidate(context.target("port_skew", scenario, group["early"][0]), "port_balance")
    near = context.netlist.location(group["input"]) or context.die_center()
    if not add_chain(context, candidate, Insertion(net, [group["input"]], shape, delays, near), scenario.corner):
        context.abandon(candidate)
        return candidate.refused or "no_room"
    if candidate.area_um2 > allowance["left"]:
        context.abandon(candidate)
        return "area_budget"
    moved = {}
    trial = context.trial(candidate, lambda before, after: balance_judge(context, before, after, ports, group, moved))
    if not trial.accepted:
        return trial.reason
    ports.keep(moved)
    allowance["left"] -= candidate.area_um2
    return None


def balance_judge(context, before, after, ports, group, moved):
    # Hold lost at the delayed registers' inputs is left to the hold phase of the same round.
    reason = context.setup_loss(before, after) or context.new_faults(before, after, hold=False)
    if reason:
        return reason
    found = ports.check(group["pins"])
    if found is None:
        return "port_skew"
    moved.update(found)
    return None
