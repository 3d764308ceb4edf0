import copy
from dataclasses import dataclass, field

from layouts import SIGNAL_PINS, MASTERS

# DELAY MODEL
# Close to the kit's Liberty at 1.08 V/125 C and 1.32 V/-40 C: per master and corner role,
# the delay of every arc as intrinsic ns plus ns per load on the output net.
ARCS = {
    "sg13g2_buf_1": {"slow": (0.110, 0.012), "fast": (0.050, 0.005)},
    "sg13g2_buf_2": {"slow": (0.100, 0.007), "fast": (0.045, 0.003)},
    "sg13g2_buf_4": {"slow": (0.100, 0.004), "fast": (0.045, 0.002)},
    "sg13g2_buf_8": {"slow": (0.110, 0.002), "fast": (0.050, 0.001)},
    "sg13g2_buf_16": {"slow": (0.120, 0.001), "fast": (0.055, 0.0005)},
    "sg13g2_dlygate4sd1_1": {"slow": (0.230, 0.010), "fast": (0.095, 0.004)},
    "sg13g2_dlygate4sd2_1": {"slow": (0.310, 0.010), "fast": (0.135, 0.004)},
    "sg13g2_dlygate4sd3_1": {"slow": (0.590, 0.010), "fast": (0.260, 0.004)},
    "sg13g2_inv_1": {"slow": (0.050, 0.010), "fast": (0.020, 0.004)},
    "sg13g2_inv_2": {"slow": (0.045, 0.006), "fast": (0.018, 0.0025)},
    "sg13g2_inv_4": {"slow": (0.045, 0.003), "fast": (0.018, 0.0012)},
    "sg13g2_nand2_1": {"slow": (0.080, 0.015), "fast": (0.035, 0.006)},
    "sg13g2_nand2_2": {"slow": (0.070, 0.008), "fast": (0.030, 0.003)},
    "sg13g2_mux2_1": {"slow": (0.150, 0.012), "fast": (0.065, 0.005)},
    "sg13g2_mux2_2": {"slow": (0.140, 0.007), "fast": (0.060, 0.003)},
    "sg13g2_dfrbpq_1": {"slow": (0.300, 0.015), "fast": (0.130, 0.006)},
    "sg13g2_dfrbpq_2": {"slow": (0.300, 0.008), "fast": (0.130, 0.003)},
    "eco_fa_1": {"slow": (0.250, 0.015), "fast": (0.110, 0.006)},
    "eco_ram": {"slow": (0.880, 0.010), "fast": (0.400, 0.004)},
}
# setup and hold requirement at the data pin of a register
CHECKS = {
    "flop": {"slow": (0.100, 0.020), "fast": (0.050, 0.010)},
    "eco_ram": {"slow": (0.330, 1.000), "fast": (0.150, 0.200)},
}
EXTRA_MASTERS = {"sg13g2_dfrbpq_2": (28, "flop"), "sg13g2_inv_2": (4, "inverter"), "sg13g2_inv_4": (6, "inverter")}
SEQUENTIAL_KINDS = {"flop", "ram"}


def pin_kind(master):
    if master == "eco_ram":
        return "ram"
    return (MASTERS.get(master) or EXTRA_MASTERS[master])[1]


def role_values(table, role):
    return table[role] if role in table else tuple((a + b) / 2 for a, b in zip(table["slow"], table["fast"]))


@dataclass
class ModeTiming:
    period: float
    input_delay: float = 0.2
    output_delay: float = 0.2
    latency: dict = field(default_factory=dict)
    false_paths: set = field(default_factory=set)
    false_endpoints: set = field(default_factory=set)

    def clock_latency(self, pin, role):
        value = self.latency.get(pin, 0.0)
        return value.get(role, 0.0) if isinstance(value, dict) else value


class State:
    def __init__(self, layout):
        self.masters = {name: record["master"] for name, record in layout.instances.items()
                        if pin_kind(record["master"]) != "fill"}
        self.connections = {}
        self.port_nets = {}
        self.ports = dict(layout.ports)
        for net, record in layout.nets.items():
            for owner, pin in record["pins"]:
                if owner == "PIN":
                    self.port_nets[pin] = net
                else:
                    self.connections[(owner, pin)] = net

    def pins_on(self, net):
        found = [f"{owner}/{pin}" for (owner, pin), name in self.connections.items() if name == net]
        found += [port for port, name in self.port_nets.items() if name == net]
        return found

    def net_of(self, pin_name):
        if "/" in pin_name:
            owner, pin = pin_name.split("/")
            return self.connections.get((owner, pin))
        return self.port_nets.get(pin_name)

    def move_pin(self, pin_name, net):
        if "/" in pin_name:
            owner, pin = pin_name.split("/")
            self.connections[(owner, pin)] = net
        else:
            self.port_nets[pin_name] = net

    def direction(self, owner, pin):
        return SIGNAL_PINS[pin_kind(self.masters[owner])][pin]

    def nets(self):
        return set(self.connections.values()) | set(self.port_nets.values())


class FakeTimers:
    """Times a small netlist at every scenario and takes the change-list edits as what-if edits."""

    def __init__(self, layout, config, modes):
        self.config = config
        self.scenarios = list(config.scenarios)
        self.roles = {corner.name: corner.role for corner in config.corners}
        self.modes = modes
        self.state = State(layout)
        self.clock_nets = {net for net, record in layout.nets.items()
                           if any(pin == "CLK" for owner, pin in record["pins"] if owner != "PIN")}
        self.stack = []
        self.tried = []
        self.kept = []

    # EDITS

    def try_edit(self, edit, summarize=True):
        self.tried.append(copy.deepcopy(edit))
        self.stack.append((copy.deepcopy(self.state), edit))
        self.apply(edit)
        return self.summaries() if summarize else None

    def undo(self, summarize=True):
        assert self.stack, "undo without an edit"
        self.state = self.stack.pop()[0]
        return self.summaries() if summarize else None

    def keep(self):
        self.kept.extend(edit for _, edit in self.stack)
        self.stack = []

    def apply(self, edit):
        state = self.state
        op = edit["op"]
        if op == "resize":
            assert edit["instance"] in state.masters, f"resize of unknown {edit['instance']}"
            state.masters[edit["instance"]] = edit["master"]
        elif op == "insert_buffer":
            assert edit["instance"] not in state.masters, f"{edit['instance']} exists"
            assert edit["new_net"] not in state.nets(), f"{edit['new_net']} exists"
            for load in edit["loads"]:
                assert state.net_of(load) == edit["net"], f"{load} is not on {edit['net']}"
            state.masters[edit["instance"]] = edit["master"]
            source, drain = self.buffer_pins(edit["master"])
            state.connections[(edit["instance"], source)] = edit["net"]
            state.connections[(edit["instance"], drain)] = edit["new_net"]
            for load in edit["loads"]:
                state.move_pin(load, edit["new_net"])
        elif op == "remove_buffer":
            name = edit["instance"]
            source, drain = self.buffer_pins(state.masters[name])
            upstream = state.connections.pop((name, source))
            downstream = state.connections.pop((name, drain))
            for pin in state.pins_on(downstream):
                state.move_pin(pin, upstream)
            del state.masters[name]
        elif op == "clone":
            original = edit["instance"]
            state.masters[edit["new_instance"]] = state.masters[original]
            for (owner, pin), net in list(state.connections.items()):
                if owner != original:
                    continue
                if state.direction(owner, pin) == "INPUT":
                    state.connections[(edit["new_instance"], pin)] = net
                else:
                    output_net = net
                    state.connections[(edit["new_instance"], pin)] = edit["new_net"]
            for load in edit["loads"]:
                assert state.net_of(load) == output_net, f"{load} is not on {output_net}"
                state.move_pin(load, edit["new_net"])
        elif op == "swap_pins":
            owner = edit["instance"]
            first, second = edit["pins"]
            one, other = state.connections[(owner, first)], state.connections[(owner, second)]
            state.connections[(owner, first)], state.connections[(owner, second)] = other, one
        elif op in ("move", "diode"):
            pass
        else:
            raise AssertionError(f"unknown op {op}")

    @staticmethod
    def buffer_pins(master):
        pins = SIGNAL_PINS[pin_kind(master)]
        source = next(pin for pin, direction in pins.items() if direction == "INPUT")
        drain = next(pin for pin, direction in pins.items() if direction == "OUTPUT")
        return source, drain

    # GRAPH

    def graph(self, scenario):
        role = self.roles[scenario.corner]
        mode = self.modes[scenario.mode]
        state = self.state
        edges = {}
        sources = {}
        endpoints = {}

        def add(start, end, delay):
            edges.setdefault(start, []).append((end, delay))

        nets = {}
        for (owner, pin), net in state.connections.items():
            nets.setdefault(net, []).append(f"{owner}/{pin}")
        for port, net in state.port_nets.items():
            nets.setdefault(net, []).append(port)

        drivers = {}
        for net, pins in nets.items():
            if net in self.clock_nets:
                continue
            driver = [pin for pin in pins if self.is_driver(pin)]
            loads = [pin for pin in pins if not self.is_driver(pin)]
            if driver:
                drivers[net] = driver[0]
                for load in loads:
                    add(driver[0], load, 0.0)

        def load_count(net):
            return len([pin for pin in nets.get(net, []) if not self.is_driver(pin)])

        for name, master in state.masters.items():
            kind = pin_kind(master)
            # a tie cell has no arc
            if kind in ("fill", "diode", "tiehi", "tielo"):
                continue
            pins = SIGNAL_PINS[kind]
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            if kind in SEQUENTIAL_KINDS:
                clock_pin = f"{name}/CLK"
                latency = mode.clock_latency(clock_pin, role)
                for output in outputs:
                    intrinsic, per_load = role_values(ARCS[master], role)
                    sources[clock_pin] = (name, latency)
                    net = state.connections.get((name, output))
                    add(clock_pin, f"{name}/{output}", intrinsic + per_load * load_count(net))
                setup, hold = role_values(CHECKS["eco_ram" if kind == "ram" else "flop"], role)
                endpoints[f"{name}/D"] = (latency + mode.period - setup, latency + hold)
                continue
            for output in outputs:
                intrinsic, per_load = role_values(ARCS[master], role)
                delay = intrinsic + per_load * load_count(state.connections.get((name, output)))
                for pin, direction in pins.items():
                    if direction == "INPUT":
                        add(f"{name}/{pin}", f"{name}/{output}", delay)

        for port, direction in state.ports.items():
            if port not in state.port_nets or state.port_nets[port] in self.clock_nets:
                continue
            if direction == "INPUT":
                sources[port] = (port, mode.input_delay)
            else:
                endpoints[port] = (mode.period - mode.output_delay, -mode.output_delay)
        for pin in mode.false_endpoints:
            endpoints.pop(pin, None)
        return edges, sources, endpoints, nets, drivers

    def is_driver(self, pin_name):
        if "/" in pin_name:
            owner, pin = pin_name.split("/")
            return self.state.direction(owner, pin) == "OUTPUT"
        return self.state.ports[pin_name] == "INPUT"

    def analysis(self, scenario):
        edges, sources, endpoints, nets, drivers = self.graph(scenario)
        mode = self.modes[scenario.mode]

        order = topological(edges)
        arrivals = {}
        for source, (label, start) in sources.items():
            late, early = {source: start}, {source: start}
            for node in order:
                if node not in late:
                    continue
                for end, delay in edges.get(node, []):
                    late[end] = max(late.get(end, -1e9), late[node] + delay)
                    early[end] = min(early.get(end, 1e9), early[node] + delay)
            arrivals[source] = (label, late, early)

        remaining = {}
        for endpoint in endpoints:
            longest, shortest = {endpoint: 0.0}, {endpoint: 0.0}
            for node in reversed(order):
                for end, delay in edges.get(node, []):
                    if end in longest:
                        longest[node] = max(longest.get(node, -1e9), longest[end] + delay)
                        shortest[node] = min(shortest.get(node, 1e9), shortest[end] + delay)
            remaining[endpoint] = (longest, shortest)

        pairs = []
        for source, (label, late, early) in arrivals.items():
            for endpoint, (required_late, required_early) in endpoints.items():
                if endpoint not in late or (label, endpoint) in mode.false_paths:
                    continue
                pairs.append((source, endpoint))
        return {"edges": edges, "sources": sources, "endpoints": endpoints, "arrivals": arrivals,
                "remaining": remaining, "pairs": pairs, "nets": nets, "drivers": drivers}

    def endpoint_slacks(self, scenario):
        result = self.analysis(scenario)
        setup, hold = {}, {}
        for source, endpoint in result["pairs"]:
            _, late, early = result["arrivals"][source]
            required_late, required_early = result["endpoints"][endpoint]
            setup[endpoint] = min(setup.get(endpoint, 1e9), required_late - late[endpoint])
            hold[endpoint] = min(hold.get(endpoint, 1e9), early[endpoint] - required_early)
        return setup, hold

    # REQUESTS

    def summaries(self):
        figures = {}
        for scenario in self.scenarios:
            setup, hold = self.endpoint_slacks(scenario)
            # Worst slacks as the timer gives them: positive while every endpoint is met
            figures[scenario] = {
                "wns": round(min(setup.values(), default=0.0), 6),
                "tns": round(sum(value for value in setup.values() if value < 0), 6),
                "hold_wns": round(min(hold.values(), default=0.0), 6),
                "hold_tns": round(sum(value for value in hold.values() if value < 0), 6),
                "setup_count": sum(1 for value in setup.values() if value < 0),
                "hold_count": sum(1 for value in hold.values() if value < 0),
                "slew_count": 0, "cap_count": 0, "fanout_count": 0,
            }
        return figures

    def endpoints(self, check, limit_ns):
        report = {}
        for scenario in self.scenarios:
            setup, hold = self.endpoint_slacks(scenario)
            values = setup if check == "setup" else hold
            report[scenario] = sorted([[pin, round(value, 6)] for pin, value in values.items() if value < limit_ns],
                                      key=lambda item: item[1])
        return report

    def slacks(self, pins):
        report = {}
        for scenario in self.scenarios:
            result = self.analysis(scenario)
            figures = {}
            for pin in pins:
                worst_setup, worst_hold = None, None
                for source, endpoint in result["pairs"]:
                    _, late, early = result["arrivals"][source]
                    longest, shortest = result["remaining"][endpoint]
                    if pin not in late or pin not in longest:
                        continue
                    required_late, required_early = result["endpoints"][endpoint]
                    setup = required_late - (late[pin] + longest[pin])
                    hold = early[pin] + shortest[pin] - required_early
                    worst_setup = setup if worst_setup is None else min(worst_setup, setup)
                    worst_hold = hold if worst_hold is None else min(worst_hold, hold)
                figures[pin] = [worst_setup, worst_hold]
            report[scenario] = figures
        return report

    def clock_arrivals(self, pins=()):
        found = {}
        for scenario in self.scenarios:
            role = self.roles[scenario.corner]
            mode = self.modes[scenario.mode]
            wanted = list(pins) or [f"{name}/CLK" for name, master in self.state.masters.items()
                                    if pin_kind(master) in SEQUENTIAL_KINDS]
            arrivals = {pin: {"clk": (mode.clock_latency(pin, role), None)} for pin in wanted}
            found[scenario] = (arrivals, {"clk": (mode.period, 0.0, mode.period / 2)})
        return found

    def path(self, scenario, endpoint, check):
        result = self.analysis(scenario)
        worst = None
        for source, end in result["pairs"]:
            if end != endpoint:
                continue
            _, late, early = result["arrivals"][source]
            required_late, required_early = result["endpoints"][end]
            slack = required_late - late[end] if check == "setup" else early[end] - required_early
            if worst is None or slack < worst[0]:
                worst = (slack, source)
        if worst is None:
            return []
        source = worst[1]
        _, late, early = result["arrivals"][source]
        arrival = late if check == "setup" else early
        predecessors = {}
        for start, ends in result["edges"].items():
            for end, delay in ends:
                predecessors.setdefault(end, []).append((start, delay))
        points = [endpoint]
        node = endpoint
        while node != source:
            options = [(start, delay) for start, delay in predecessors.get(node, []) if start in arrival]
            node = next(start for start, delay in options
                        if abs(arrival[start] + delay - arrival[node]) < 1e-9)
            points.append(node)
        points.reverse()
        found = []
        for pin in points:
            point = {"pin": pin, "net": self.state.net_of(pin), "arrival": round(arrival[pin], 6), "slew": 0.05,
                     "rise": True}
            if self.is_driver(pin) and point["net"] is not None:
                point["load"] = self.net(scenario, point["net"])["load_pf"]
            found.append(point)
        return found

    def electrical(self):
        return {scenario: [] for scenario in self.scenarios}

    def net(self, scenario, net):
        result = self.analysis(scenario)
        pins = result["nets"].get(net, [])
        loads = [pin for pin in pins if not self.is_driver(pin)]
        return {"load_pf": 0.004 * len(loads), "slew_ns": 0.05, "driver": result["drivers"].get(net),
                "fanout": loads}

    # A pin's slew is its net's, as net() gives it, so a timer that models slew in net() gives it here too.
    def slews(self, pins, scenarios=None):
        report = {}
        for scenario in scenarios or self.scenarios:
            nets = {net: None for net in (self.state.net_of(pin) for pin in pins) if net is not None}
            for net in nets:
                nets[net] = self.net(scenario, net)["slew_ns"]
            report[scenario] = {pin: nets.get(self.state.net_of(pin)) for pin in pins}
        return report

    # FIGURES FOR ASSERTIONS

    def hold_slack(self, pin):
        return {scenario.name: self.endpoint_slacks(scenario)[1].get(pin) for scenario in self.scenarios}

    def setup_slack(self, pin):
        return {scenario.name: self.endpoint_slacks(scenario)[0].get(pin) for scenario in self.scenarios}


def topological(edges):
    indegree = {}
    for start, ends in edges.items():
        indegree.setdefault(start, 0)
        for end, _ in ends:
            indegree[end] = indegree.get(end, 0) + 1
    ready = sorted(node for node, count in indegree.items() if count == 0)
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for end, _ in edges.get(node, []):
            indegree[end] -= 1
            if indegree[end] == 0:
                ready.append(end)
    return order
