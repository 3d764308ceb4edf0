import fnmatch

from .netlist import PORT


# A group holding this much of a clock or more moves the clock's mean with it.
FILLED_SHARE = 0.05


class PortSkew:
    """Clock arrivals of the port registers against each clock's mean arrival.

    A register is a port register when a purely combinational path joins one
    of its data inputs to an input port, or its output to an output port.
    Clock pins, asynchronous set and reset pins, clock ports and the ports
    that the run configuration leaves out do not count. The mean is taken over
    every flip-flop of the clock, macros, clock gates and dividers aside.
    """

    def __init__(self, context, reference=None):
        self.context = context
        self.guard = context.config.port_skew_guard_ps / 1000.0
        self.registers = port_registers(context)
        self.arrivals = {}
        self.means = {}
        self.members = {}
        self.limits = {}
        self.load()
        # distances at the start of the run, which a register already over may keep
        self.reference = reference if reference is not None else self.distances()

    # ARRIVALS
    def load(self):
        context = self.context
        sinks = clock_sinks(context)
        for scenario, (arrivals, waveforms) in context.timers.clock_arrivals().items():
            table = {}
            for pin, clocks in arrivals.items():
                instance = context.netlist.split(pin)[0]
                if instance not in sinks:
                    continue
                falling = sinks[instance]
                for clock, edges in clocks.items():
                    latency = edge_latency(edges, waveforms.get(clock), falling)
                    if latency is not None:
                        table.setdefault(clock, {})[pin] = latency
            for clock, pins in table.items():
                key = (scenario, clock)
                self.arrivals[key] = pins
                self.members[key] = len(pins)
                self.means[key] = sum(pins.values()) / len(pins)
                period = waveforms[clock][0] or 0.0
                self.limits[key] = max(context.config.port_skew_ns,
                                       context.config.port_skew_pct / 100.0 * period)

    def distances(self):
        found = {}
        for key, pins in self.arrivals.items():
            mean = self.means[key]
            found[key] = {pin: abs(latency - mean) for pin, latency in pins.items()
                          if self.context.netlist.split(pin)[0] in self.registers}
        return found

    # JUDGEMENT
    def check(self, pins):
        """Asks the timers for the moved clock pins' arrivals; returns the new
        figures, or None when a port register would break the rule."""
        context = self.context
        sinks = clock_sinks_of(context, pins)
        moved = {}
        for scenario, (arrivals, waveforms) in context.timers.clock_arrivals(pins).items():
            for pin, clocks in arrivals.items():
                for clock, edges in clocks.items():
                    latency = edge_latency(edges, waveforms.get(clock), sinks.get(pin, False))
                    key = (scenario, clock)
                    if latency is not None and key in self.arrivals:
                        moved.setdefault(key, {})[pin] = latency

        for key, latencies in moved.items():
            pins_now = self.arrivals[key]
            shift = sum(latency - pins_now[pin] for pin, latency in latencies.items() if pin in pins_now)
            mean = self.means[key] + shift / self.members[key]
            bound = self.limits[key] - self.guard
            reference = self.reference.get(key, {})
            for pin, distance in reference.items():
                now = abs(latencies.get(pin, pins_now.get(pin, 0.0)) - mean)
                if now > max(bound, distance):
                    return None
        return moved

    def keep(self, moved):
        for key, latencies in moved.items():
            pins_now = self.arrivals[key]
            for pin, latency in latencies.items():
                old = pins_now.get(pin)
                if old is None:
                    continue
                self.means[key] += (latency - old) / self.members[key]
                pins_now[pin] = latency

    def worst(self):
        """The largest distance of a port register from the mean, per scenario and clock."""
        found = {}
        for key, pins in self.arrivals.items():
            mean = self.means[key]
            distances = [abs(latency - mean) for pin, latency in pins.items()
                         if self.context.netlist.split(pin)[0] in self.registers]
            if distances:
                found[key] = max(distances)
        return found


def edge_latency(edges, waveform, falling):
    if waveform is None:
        return None
    arrival = edges[1] if falling else edges[0]
    edge = waveform[2] if falling else waveform[1]
    if arrival is None or edge is None:
        return None
    return arrival - edge


# REGISTERS
def clock_sinks(context):
    """Flip-flops that count in a clock's mean, with their active edge."""
    found = {}
    netlist = context.netlist
    for instance in context.design.instances:
        if not netlist.has_instance(instance):
            continue
        cell = context.library.cells.get(netlist.master_of(instance))
        if cell is None or not cell.flip_flop or cell.clock_gate:
            continue
        if any(netlist.is_clock(netlist.net_of(f"{instance}/{pin}") or "") for pin in cell.outputs):
            continue
        found[instance] = cell.falling
    return found


def clock_sinks_of(context, pins):
    found = {}
    for pin in pins:
        instance = context.netlist.split(pin)[0]
        cell = context.library.cells.get(context.netlist.master_of(instance))
        found[pin] = bool(cell and cell.falling)
    return found


def port_registers(context):
    design = context.design
    netlist = context.netlist
    library = context.library
    excluded = context.config.port_skew_exclude

    def counted(port):
        net = netlist.net_of(port)
        if net is None or netlist.is_clock(net):
            return False
        return not any(fnmatch.fnmatchcase(port, pattern) for pattern in excluded)

    def cell_of(pin):
        instance, name = netlist.split(pin)
        record = design.instances.get(instance)
        if instance == PORT or record is not None and record.is_macro:
            return instance, name, None
        return instance, name, library.cells.get(netlist.master_of(instance))

    found = set()

    def forward(net):
        for load in netlist.loads(net):
            instance, pin, cell = cell_of(load)
            if cell is None or pin not in cell.pins:
                continue
            if not (cell.sequential or cell.clock_gate):
                yield from (netlist.net_of(f"{instance}/{output}") for output in cell.outputs)
            elif cell.flip_flop and not cell.clock_gate and not cell.pins[pin].clock and pin not in cell.async_pins:
                found.add(instance)

    def backward(net):
        driver = netlist.driver(net)
        instance, _, cell = cell_of(driver) if driver else (None, None, None)
        if cell is None:
            return
        if not (cell.sequential or cell.clock_gate):
            yield from (netlist.net_of(f"{instance}/{name}") for name in cell.inputs)
        elif cell.flip_flop and not cell.clock_gate:
            found.add(instance)

    for direction, step in (("INPUT", forward), ("OUTPUT", backward)):
        ports = [port for port, kind in design.ports.items() if kind == direction and counted(port)]
        walk([netlist.net_of(port) for port in ports], step)
    return found


def walk(nets, step):
    seen = set()
    todo = list(nets)
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        todo.extend(step(net))


# EARLY GROUPS
def clock_chain(context, pin):
    """The clock nets from a register's clock pin up to the source, with each
    net's driver, through single-input cells only."""
    netlist = context.netlist
    chain = []
    net = netlist.net_of(pin)
    seen = set()
    while net and net not in seen:
        seen.add(net)
        driver = netlist.driver(net)
        chain.append((net, driver))
        if not driver:
            break
        instance, _ = netlist.split(driver)
        if instance == PORT:
            break
        cell = context.library.cells.get(netlist.master_of(instance))
        if cell is None or len(cell.inputs) != 1 or cell.sequential:
            break
        net = netlist.net_of(f"{instance}/{cell.inputs[0]}")
    return chain


def early_group(context, ports):
    """Port registers that sit over the limit before the mean in the start,
    and the clock net whose subtree holds them and no other port register."""
    early = set()
    for key, pins in ports.arrivals.items():
        mean = ports.means[key]
        bound = ports.limits[key] - ports.guard
        for pin, latency in pins.items():
            if context.netlist.split(pin)[0] in ports.registers and mean - latency > bound:
                early.add(pin)
    if not early:
        return None
    chains = {pin: clock_chain(context, pin) for pin in early}
    common = None
    for chain in chains.values():
        nets = [net for net, _ in chain]
        common = nets if common is None else [net for net in common if net in nets]
    if not common:
        return None

    # the highest shared net whose subtree holds no port register that is not early
    sinks = {}
    for key, pins in ports.arrivals.items():
        for pin in pins:
            if pin not in sinks:
                sinks[pin] = [net for net, _ in clock_chain(context, pin)]
    for net in reversed(common):
        below = [pin for pin, nets in sinks.items() if net in nets]
        strangers = [pin for pin in below if context.netlist.split(pin)[0] in ports.registers and pin not in early]
        if strangers:
            continue
        driver = context.netlist.driver(net)
        instance, _ = context.netlist.split(driver) if driver else (PORT, None)
        if instance == PORT:
            continue
        cell = context.library.cells.get(context.netlist.master_of(instance))
        if cell is None or len(cell.inputs) != 1:
            continue
        return {"net": net, "driver": instance, "input": f"{instance}/{cell.inputs[0]}", "pins": below,
                "early": sorted(early)}
    return None


def delay_window(ports, group):
    """Per corner, the least delay that brings the farthest early register
    inside the bound and the most that keeps the nearest one from passing
    the mean by the bound. The group's own share of the clock moves the
    mean with it, so a clock that the group fills sets no bound."""
    low, high = {}, {}
    moved = set(group["pins"])
    for key, pins in ports.arrivals.items():
        scenario, _ = key
        gaps = [ports.means[key] - pins[pin] for pin in group["early"] if pin in pins]
        share = 1.0 - sum(1 for pin in pins if pin in moved) / ports.members[key]
        if not gaps or share <= FILLED_SHARE + 1e-9:
            continue
        bound = ports.limits[key] - ports.guard
        corner = scenario.corner
        low[corner] = max(low.get(corner, 0.0), (max(gaps) - bound) / share)
        high[corner] = min(high.get(corner, float("inf")), (min(gaps) + bound) / share)
    return low, high
