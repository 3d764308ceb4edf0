import math
from dataclasses import dataclass

from .context import EPSILON_NS, NEW_NET_SHARE, Candidate, centroid
from .delays import WIRE_PF_PER_UM, wire_slew_ns
from .netlist import PORT

# Targets for a repaired net, as shares of its Liberty limits, so that the
# next extraction's few percent do not bring the violation back.
LIMIT_SHARE = 0.7
FANOUT_SHARE = 0.75
DEFAULT_FANOUT = 8
BUFFER_HEADROOM = 1.3
RESIZE_TRIES = 2
MACRO_PIN_SIZES = 2
PASSES = 3
REASON_ORDER = ("port_skew", "clock_slew", "setup_trade", "area_budget", "no_room", "dont_touch", "port_buffer",
                "regressed", "no_candidate")
CONSTANTS = ("0", "1", "1'b0", "1'b1")


def pick_reason(reasons):
    for reason in REASON_ORDER:
        if reason in reasons:
            return reason
    return "no_candidate"


def collect(context, reports):
    nets = {}
    for scenario, items in reports.items():
        for item in items:
            net = item.get("net") or context.netlist.net_of(item["pin"])
            if not net:
                continue
            limit = float(item.get("limit") or 0.0)
            ratio = float(item["value"]) / limit if limit > 0 else math.inf
            entry = nets.setdefault(net, {"items": [], "worst": None})
            entry["items"].append((scenario, item))
            if entry["worst"] is None or ratio > entry["worst"][0]:
                entry["worst"] = (ratio, scenario, item)
    return nets


def plan_electrical(context, phase_deadline):
    reasons = {}
    tried = set()
    nets = collect(context, context.timers.electrical())
    for _ in range(PASSES):
        attempted = False
        for net in sorted(nets, key=lambda net: (-nets[net]["worst"][0], net)):
            if context.seconds_left(phase_deadline) <= 0:
                context.timed_out.append("electrical")
                break
            if "final" in reasons.get(net, ()):
                continue
            attempted = True
            repair_net(context, net, nets[net], tried, reasons.setdefault(net, []))
            if context.pending >= 40:
                context.flush()
        context.flush()
        nets = collect(context, context.timers.electrical())
        if not attempted or not nets or "electrical" in context.timed_out:
            break

    # LEFTOVERS
    for net, entry in nets.items():
        _, scenario, item = entry["worst"]
        found = [reason for reason in reasons.get(net, []) if reason != "final"]
        if found:
            context.leave(item["kind"], scenario, item["pin"], pick_reason(found), figures=figures_of(item))


def tie_driver(context, net):
    driver = context.netlist.driver(net)
    if not driver or "/" not in driver:
        return None
    instance, pin = context.netlist.split(driver)
    if instance == PORT:
        return None
    output = context.master_pins(context.netlist.master_of(instance)).get(pin)
    function = output.get("function") if output else None
    if function is None or function.strip() not in CONSTANTS:
        return None
    return instance, pin


def repair_net(context, net, entry, tried, reasons):
    _, scenario, item = entry["worst"]
    target = context.target(item["kind"], scenario, item["pin"])
    if not context.netlist.has_net(net):
        return
    blocker = context.net_blocker(net, allow_clock=True)
    if blocker:
        reasons.extend([blocker, "final"])
        return
    tie = tie_driver(context, net)
    if tie is not None:
        reason = split_tie_net(context, net, tie, target, entry)
        reasons.extend([reason, "final"] if reason else ["final"])
        return
    clock = context.netlist.is_clock(net)
    need = excess(entry)

    # resize first, then split
    builders = []
    if "slew" in need or "cap" in need:
        builders += resize_builders(context, net, target, need, clock, tried)
    builders += macro_pin_builders(context, net, target, entry)
    builders.append((("split", net), lambda: split_candidate(context, net, target, entry)))
    relaxed = []
    for position, (key, build) in enumerate(builders):
        if key in tried:
            continue
        tried.add(key)
        candidate = build()
        if isinstance(candidate, str):
            reasons.append(candidate)
            continue
        trial = context.trial(candidate, lambda before, after: strict_judge(context, before, after, clock))
        if trial.accepted:
            record_gain(context, candidate, net, scenario, item)
            return
        reasons.append(trial.reason)
        if not clock and trial.after is not None and relaxed_judge(context, trial.before, trial.after) is None:
            relaxed.append((setup_cost(context, trial.before, trial.after), position))

    # A net left over its limit counts ahead of setup in the ranking of rounds,
    # so take the cheapest setup loss when no candidate was free of one.
    if relaxed:
        _, position = min(relaxed)
        candidate = builders[position][1]()
        if not isinstance(candidate, str):
            trial = context.trial(candidate, lambda before, after: relaxed_judge(context, before, after))
            if trial.accepted:
                record_gain(context, candidate, net, scenario, item)
                return
            reasons.append(trial.reason)
    if all(key in tried for key, _ in builders):
        reasons.append("final")


def record_gain(context, candidate, net, scenario, item):
    if item["kind"] != "slew":
        return
    slew = context.timers.net(scenario, net).get("slew_ns")
    if slew is None:
        return
    for edit in candidate.edits:
        edit["gain_ps"] = round((float(item["value"]) - float(slew)) * 1000, 1)


def figures_of(item):
    return {"value": item["value"], "limit": item.get("limit")}


def excess(entry):
    worst = {}
    for _, item in entry["items"]:
        limit = float(item.get("limit") or 0.0)
        if limit <= 0:
            continue
        ratio = float(item["value"]) / limit
        worst[item["kind"]] = max(worst.get(item["kind"], 0.0), ratio)
        if item["kind"] == "fanout":
            worst["fanout_limit"] = min(worst.get("fanout_limit", limit), limit)
        if item["kind"] == "cap":
            worst["cap_limit"] = min(worst.get("cap_limit", limit), limit)
    return worst


# JUDGES
def strict_judge(context, before, after, clock):
    if context.electrical_total(after) >= context.electrical_total(before):
        return "no_candidate"
    if context.new_faults(before, after, hold=True, electrical=False):
        return "setup_trade"
    if clock:
        noise = context.config.tns_noise_ps / 1000.0
        for scenario in context.scenarios:
            if after[scenario]["hold_tns"] < before[scenario]["hold_tns"] - noise:
                return "setup_trade"
            if after[scenario]["hold_wns"] < min(before[scenario]["hold_wns"], 0.0) - EPSILON_NS:
                return "setup_trade"
    return context.setup_loss(before, after)


def relaxed_judge(context, before, after):
    if context.electrical_total(after) >= context.electrical_total(before):
        return "no_candidate"
    return context.new_faults(before, after, hold=True, electrical=False)


def setup_cost(context, before, after):
    loss = 0.0
    for scenario in context.scenarios:
        loss += context.wns_loss(before, after, scenario)
        loss += max(0.0, before[scenario]["tns"] - after[scenario]["tns"])
    return loss


# RESIZE
def resize_builders(context, net, target, need, clock, tried):
    driver = context.netlist.driver(net)
    if not driver:
        return []
    instance, _ = context.netlist.split(driver)
    if instance == PORT:
        return []
    blocker = context.cell_blocker(instance, allow_clock=clock)
    if blocker:
        return [(("resize", instance), lambda: blocker)]
    current = context.netlist.master_of(instance)
    family = context.family(current)
    if current not in family:
        return []
    larger = family[family.index(current) + 1:]
    if not larger:
        return []

    # smallest size with room for the load
    ratio = max([need.get("cap", 0.0), need.get("slew", 0.0), 1.0])
    strength = context.max_cap_pf(current)
    start = 0
    if strength:
        for position, master in enumerate(larger):
            start = position
            if (context.max_cap_pf(master) or 0.0) >= strength * ratio / LIMIT_SHARE:
                break
    chosen = [master for master in larger[start:] if ("resize", instance, master) not in tried][:RESIZE_TRIES]
    gain = 0.0

    def builder(master):
        def build():
            candidate = Candidate(target, "resize_driver")
            if not context.add_resize(candidate, instance, master, gain):
                return "no_room"
            return candidate
        return build

    return [(("resize", instance, master), builder(master)) for master in chosen]


# MACRO PINS
def macro_pin_builders(context, net, target, entry):
    # A slow slew at a macro pin mostly comes from the wire along the macro's
    # edge, so a small buffer beside the pin takes that wire off the driver.
    loads = context.netlist.loads(net)
    pins = sorted({item["pin"] for _, item in entry["items"]
                   if item["kind"] == "slew" and item["pin"] in loads and context.netlist.is_macro_pin(item["pin"])})
    if not pins:
        return []
    near = centroid(context.points(pins, net))
    masters = sorted((master for master in context.config.buffers if context.usable(master)), key=context.area)

    def builder(master):
        def build():
            candidate = Candidate(target, "macro_pin_buffer")
            if context.add_buffer(candidate, net, pins, master, near, 0.0) is None:
                context.abandon(candidate)
                return candidate.refused or "no_room"
            return candidate
        return build

    return [(("macro_pin", net, master), builder(master)) for master in masters[:MACRO_PIN_SIZES]]


# SPLIT
def split_candidate(context, net, target, entry):
    movable = context.netlist.loads(net)
    if not movable:
        return "no_candidate"
    need = excess(entry)
    points = context.points(movable, net)
    caps = [context.pin_pf(load) for load in movable]

    # clusters by place
    fanout_limit = need.get("fanout_limit", DEFAULT_FANOUT)
    largest = max(1, int(fanout_limit * FANOUT_SHARE))
    strongest = [context.max_cap_pf(master) for master in context.config.buffers if context.usable(master)]
    strongest = [limit for limit in strongest if limit]
    cap_room = max(strongest) * LIMIT_SHARE if strongest else None
    wanted = min(len(movable), max(1, math.ceil(max(need.get("cap", 0.0), need.get("slew", 0.0)))))
    groups = bisect_clusters(list(zip(movable, points, caps)), largest, cap_room, wanted)

    # one buffer per cluster
    driver = context.netlist.driver(net)
    origin = context.netlist.location(driver) if driver else None
    candidate = Candidate(target, "split_loads")
    for group in groups:
        group_loads = [load for load, _, _ in group]
        group_points = [point for _, point, _ in group]
        load_pf = sum(cap for _, _, cap in group) + WIRE_PF_PER_UM * context.wire_um(group_points)
        master = buffer_for(context, load_pf)
        if master is None:
            context.abandon(candidate)
            return "no_candidate"
        near = centroid(group_points)
        if len(groups) == 1 and origin is not None:
            near = ((near[0] + origin[0]) / 2, (near[1] + origin[1]) / 2)
        if context.add_buffer(candidate, net, group_loads, master, near, 0.0) is None:
            context.abandon(candidate)
            return candidate.refused or "no_room"
    return candidate


def buffer_for(context, load_pf):
    usable = [master for master in context.config.buffers if context.usable(master)]
    if not usable:
        return None
    usable.sort(key=context.area)
    for master in usable:
        limit = context.max_cap_pf(master)
        if limit is None or limit >= load_pf * BUFFER_HEADROOM:
            return master
    return usable[-1]


def bisect_clusters(items, largest, cap_room, wanted):
    def too_big(group):
        if len(group) > largest:
            return True
        return cap_room is not None and sum(item[2] for item in group) > cap_room and len(group) > 1

    groups = cut_clusters(sorted(items, key=lambda item: item[0]), lambda group: len(group) > 1, too_big, wanted,
                          lambda item: item[1], lambda item: item[0])
    return sorted(groups, key=lambda group: group[0][0])


def cut_clusters(items, splittable, too_big, wanted, point, name, half_of=None):
    # The largest cluster over its bounds is cut in two along the longer side
    # of its box, then the largest of all until there are as many as wanted.
    groups = [items]
    while True:
        candidates = [group for group in groups if splittable(group)]
        oversized = [group for group in candidates if too_big(group)]
        if oversized:
            group = max(oversized, key=len)
        elif len(groups) < wanted and candidates:
            group = max(candidates, key=len)
        else:
            break
        groups.remove(group)
        xs = [point(item)[0] for item in group]
        ys = [point(item)[1] for item in group]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(group, key=lambda item: (point(item)[axis], name(item)))
        half = len(ordered) // 2 if half_of is None else half_of(ordered)
        groups.extend([ordered[:half], ordered[half:]])
    return groups


# TIE NETS
# A tie cell's net carries no timing, so its split is kept without a what-if
# trial. Output ports stay on the original net, which keeps the port's name.
@dataclass(frozen=True, eq=False)
class TieItem:
    loads: tuple
    point: tuple
    pins_pf: float
    extent: tuple


def split_tie_net(context, net, tie, target, entry):
    # A tie net on an unused BIST clock pin of an SRAM counts as a clock net by
    # its pins, but it carries no clock.
    instance, output = tie
    blocker = context.cell_blocker(instance, allow_clock=True, protect_named=True)
    if blocker:
        return blocker
    if context.protection.named(net):
        return "dont_touch"
    loads = context.netlist.loads(net)
    ports = [load for load in loads if context.netlist.split(load)[0] == PORT]
    movable = [load for load in loads if load not in ports]
    if not movable:
        return "no_candidate"

    # the tie cell with its ports, then each other load
    origin = context.netlist.center(instance)
    anchor = TieItem(tuple(ports), origin, sum(context.pin_pf(port) for port in ports), (origin,))
    items = [anchor]
    for load, point in zip(movable, context.points(movable, net)):
        items.append(TieItem((load,), point, context.pin_pf(load), (point,)))

    fits = tie_bound(context, context.netlist.master_of(instance), output, loads)
    need = excess(entry)
    wanted = max(1, math.ceil(max(need.get(kind, 0.0) for kind in ("slew", "cap", "fanout"))))
    groups = tie_clusters(items, anchor, fits, wanted)

    # one copy of the tie cell for every cluster but the one holding it
    candidate = Candidate(target, "split_tie")
    for group in groups:
        if any(item is anchor for item in group):
            continue
        group_loads = [load for item in group for load in item.loads]
        if context.add_clone(candidate, instance, group_loads, centroid([item.point for item in group]), 0.0) is None:
            context.abandon(candidate)
            return "no_room"
    return context.keep_untimed(candidate).reason


def tie_bound(context, master, output, loads):
    corners = [corner.name for corner in context.config.corners]
    cells = [context.corner_library(corner).cells.get(master) for corner in corners]
    fanouts = [cell.pins[output].max_fanout for cell in cells if cell and output in cell.pins]
    fanout_room = max(1, int(min([value for value in fanouts if value] or [DEFAULT_FANOUT]) * FANOUT_SHARE))
    own = [context.master_limits(corner, master, output) for corner in corners]
    caps = [capacitance for _, capacitance in own if capacitance]
    cap_room = min(caps) * NEW_NET_SHARE if caps else None
    own_slew = min([transition for transition, _ in own if transition] or [math.inf])
    slew_limit = {}
    for load in loads:
        found = [context.pin_limits(corner, load)[0] for corner in corners]
        slew_limit[load] = min([value for value in found if value] or [math.inf])

    def fits(group):
        names = [load for item in group for load in item.loads]
        if len(names) > fanout_room:
            return False
        pins_pf = sum(item.pins_pf for item in group)
        length = context.wire_um([point for item in group for point in item.extent])
        if cap_room is not None and pins_pf + WIRE_PF_PER_UM * length > cap_room:
            return False
        slew_room = min([own_slew] + [slew_limit[load] for load in names]) * NEW_NET_SHARE
        return wire_slew_ns(length, pins_pf) <= slew_room

    return fits


def tie_clusters(items, anchor, fits, wanted):
    # The cluster that keeps the original tie cell must keep a load of its
    # own, or the cell would be left driving nothing.
    lone = not anchor.loads

    def splittable(group):
        return len(group) > 2 or (len(group) == 2 and not (lone and any(item is anchor for item in group)))

    def half_of(ordered):
        half = len(ordered) // 2
        return 2 if lone and ordered[0] is anchor and half == 1 else half

    groups = cut_clusters(sorted(items, key=lambda item: (item.loads, item.point)), splittable,
                          lambda group: not fits(group), wanted, lambda item: item.point, lambda item: item.loads,
                          half_of)
    return sorted(groups, key=lambda group: min(item.loads for item in group))
