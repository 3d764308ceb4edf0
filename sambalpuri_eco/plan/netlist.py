PORT = "PIN"
SUPPLY_TYPES = ("POWER", "GROUND")


class Netlist:
    """The round's start netlist with the edits kept so far laid over it."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.changed_pins = {}
        self.changed_driver = {}
        self.pin_net = {}
        self.master_override = {}
        self.removed = set()
        self.added = {}
        self.moved = {}
        self.added_nets = set()
        self.added_clock_nets = set()
        self.removed_nets = set()
        for net in design.nets.values():
            if net.type in SUPPLY_TYPES:
                continue
            for pin in net.pins:
                self.pin_net[tuple(pin)] = net.name

    # NAMES
    def split(self, name):
        if "/" in name:
            instance, pin = name.rsplit("/", 1)
            if self.has_instance(instance):
                return instance, pin
        return PORT, name

    @staticmethod
    def join(instance, pin):
        return pin if instance == PORT else f"{instance}/{pin}"

    def has_instance(self, name):
        if name in self.removed:
            return False
        return name in self.added or name in self.design.instances

    def has_net(self, name):
        if name in self.removed_nets:
            return False
        return name in self.added_nets or name in self.design.nets

    # INSTANCES
    def master_of(self, name):
        if name in self.master_override:
            return self.master_override[name]
        if name in self.added:
            return self.added[name]["master"]
        return self.design.instances[name].master

    def box(self, name):
        if name in self.added:
            return self.added[name]["bbox"]
        if name in self.moved:
            return list(self.moved[name])
        return list(self.design.instances[name].bbox)

    def center(self, name):
        x0, y0, x1, y1 = self.box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def location(self, pin_name):
        instance, pin = self.split(pin_name)
        if instance == PORT:
            return None
        if (instance, pin) in self.design.macro_pins:
            return self.design.macro_pins[(instance, pin)]
        return self.center(instance)

    def is_macro_pin(self, pin_name):
        instance, _ = self.split(pin_name)
        record = self.design.instances.get(instance)
        return record is not None and record.is_macro

    def direction(self, instance, pin):
        if instance == PORT:
            return "PORT"
        return self.cells.direction(self.master_of(instance), pin).upper()

    # NETS
    def pins(self, net):
        if net in self.changed_pins:
            return list(self.changed_pins[net])
        if net in self.design.nets:
            return [tuple(pin) for pin in self.design.nets[net].pins]
        return []

    def net_of(self, pin_name):
        return self.pin_net.get(self.split(pin_name))

    def driver(self, net):
        if net in self.changed_driver:
            return self.changed_driver[net]
        if net not in self.design.nets:
            return None
        return self.design.driver(net)

    def loads(self, net):
        if net not in self.changed_pins and net not in self.changed_driver:
            if net not in self.design.nets:
                return []
            return list(self.design.physical_loads(net))
        driver = self.driver(net)
        found = []
        for instance, pin in self.pins(net):
            name = self.join(instance, pin)
            if name == driver:
                continue
            if instance == PORT or self.direction(instance, pin) in ("INPUT", "INOUT"):
                found.append(name)
        return found

    def has_port(self, net):
        return any(instance == PORT for instance, _ in self.pins(net))

    def net_record(self, net):
        return self.design.nets.get(net)

    def is_clock(self, net):
        if net in self.added_nets:
            return net in self.added_clock_nets
        record = self.design.nets.get(net)
        if record is None:
            return False
        return record.type == "CLOCK" or bool(self.design.is_clock_net(net))

    # EDITS
    def _set_pins(self, net, pins):
        if net not in self.changed_driver and net in self.design.nets:
            self.changed_driver[net] = self.design.driver(net)
        self.changed_pins[net] = list(pins)

    def _move_pin(self, pin, source, target):
        self._set_pins(source, [entry for entry in self.pins(source) if entry != pin])
        self._set_pins(target, self.pins(target) + [pin])
        self.pin_net[pin] = target

    def apply(self, edit, input_pin=None, output_pin=None, width=None, height=None):
        op = edit["op"]
        if op == "resize":
            self.master_override[edit["instance"]] = edit["master"]
        elif op == "insert_buffer":
            net, new_net, instance = edit["net"], edit["new_net"], edit["instance"]
            x, y, _ = edit["site"]
            self.added[instance] = {"master": edit["master"], "bbox": [x, y, x + width, y + height]}
            if self.is_clock(net):
                self.added_clock_nets.add(new_net)
            self.added_nets.add(new_net)
            self._set_pins(new_net, [])
            for load in edit["loads"]:
                self._move_pin(self.split(load), net, new_net)
            self._set_pins(net, self.pins(net) + [(instance, input_pin)])
            self._set_pins(new_net, [(instance, output_pin)] + self.pins(new_net))
            self.pin_net[(instance, input_pin)] = net
            self.pin_net[(instance, output_pin)] = new_net
            self.changed_driver[new_net] = self.join(instance, output_pin)
        elif op == "clone":
            instance, clone, new_net = edit["instance"], edit["new_instance"], edit["new_net"]
            master = self.master_of(instance)
            x, y, _ = edit["site"]
            self.added[clone] = {"master": master, "bbox": [x, y, x + width, y + height]}
            pins = self.cells.pins(master)
            output = next(pin for pin, entry in pins.items() if entry["direction"] == "output")
            net = self.pin_net[(instance, output)]
            if self.is_clock(net):
                self.added_clock_nets.add(new_net)
            self.added_nets.add(new_net)
            self._set_pins(new_net, [])
            for pin, entry in pins.items():
                source = self.pin_net.get((instance, pin))
                if entry["direction"] == "input" and source is not None:
                    self._set_pins(source, self.pins(source) + [(clone, pin)])
                    self.pin_net[(clone, pin)] = source
            for load in edit["loads"]:
                self._move_pin(self.split(load), net, new_net)
            self._set_pins(new_net, [(clone, output)] + self.pins(new_net))
            self.pin_net[(clone, output)] = new_net
            self.changed_driver[new_net] = self.join(clone, output)
        elif op == "remove_buffer":
            instance = edit["instance"]
            source, target = edit["pre"]["input_net"], edit["pre"]["output_net"]
            own = [pin for pin in self.pins(source) + self.pins(target) if pin[0] == instance]
            for pin in self.pins(target):
                if pin[0] != instance:
                    self._move_pin(pin, target, source)
            self._set_pins(source, [pin for pin in self.pins(source) if pin[0] != instance])
            for pin in own:
                self.pin_net.pop(pin, None)
            self._set_pins(target, [])
            self.removed.add(instance)
            self.removed_nets.add(target)
        elif op == "move":
            x0, y0, x1, y1 = self.box(edit["instance"])
            x, y, _ = edit["site"]
            self.moved[edit["instance"]] = [x, y, x + x1 - x0, y + y1 - y0]
        else:
            raise ValueError(f"the planner has no netlist rule for op {op}")
