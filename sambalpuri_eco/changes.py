import bisect
import json
import os
from pathlib import Path

from .design import PORT
from .errors import InputError, ToolError

FORMAT = "sambalpuri-eco-changes"
VERSION = 1
ORIENTS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
FLIPPED = {"MX", "R180"}

FREE, FILL, TAKEN = 0, 1, 2

# EDIT FORMAT

COMMON_FIELDS = {"op": "text", "round": "count", "target": "text", "reason": "text", "gain_ps": "number", "pre": "object"}
OP_FIELDS = {
    "resize": {"instance": "text", "master": "text"},
    "insert_buffer": {"net": "text", "loads": "names", "master": "text", "instance": "text", "new_net": "text", "site": "site"},
    "remove_buffer": {"instance": "text"},
    "clone": {"instance": "text", "new_instance": "text", "new_net": "text", "loads": "names", "site": "site"},
    "move": {"instance": "text", "site": "site"},
    "swap_pins": {"instance": "text", "pins": "pair"},
    "diode": {"instance": "text", "master": "text", "net": "text", "pin": "text", "site": "site"},
}
PRE_FIELDS = {
    "resize": ("master",),
    "remove_buffer": ("master", "input_net", "output_net"),
    "clone": ("master",),
    "move": ("site",),
    "swap_pins": ("nets",),
}


def field_fault(name, kind, value):
    if kind == "text":
        ok = isinstance(value, str) and value != ""
        wanted = "a non-empty string"
    elif kind == "count":
        ok = isinstance(value, int) and not isinstance(value, bool) and value >= 0
        wanted = "a whole number of at least 0"
    elif kind == "number":
        ok = isinstance(value, (int, float)) and not isinstance(value, bool)
        wanted = "a number"
    elif kind == "object":
        ok = isinstance(value, dict)
        wanted = "an object"
    elif kind == "names":
        ok = (isinstance(value, list) and value and all(isinstance(item, str) and item for item in value)
              and len(set(value)) == len(value))
        wanted = "a non-empty list of distinct names"
    elif kind == "pair":
        ok = (isinstance(value, list) and len(value) == 2 and all(isinstance(item, str) and item for item in value)
              and value[0] != value[1])
        wanted = "a list of two different pin names"
    else:
        ok = is_site(value)
        wanted = "a site [x, y, orient]"
    return None if ok else f"'{name}' must be {wanted}"


def is_site(value):
    return (isinstance(value, list) and len(value) == 3
            and all(isinstance(item, int) and not isinstance(item, bool) for item in value[:2])
            and value[2] in ORIENTS)


def edit_fault(edit):
    if not isinstance(edit, dict):
        return "an edit must be a JSON object"
    op = edit.get("op")
    if op not in OP_FIELDS:
        return f"unknown op {op!r}"
    for name, kind in list(COMMON_FIELDS.items()) + list(OP_FIELDS[op].items()):
        if name not in edit:
            return f"{op} has no '{name}'"
        fault = field_fault(name, kind, edit[name])
        if fault:
            return f"{op}: {fault}"
    if len(edit["target"].split(":", 3)) != 4:
        return f"{op}: 'target' must read KIND:MODE:CORNER:PIN"
    for name in PRE_FIELDS.get(op, ()):
        if name not in edit["pre"]:
            return f"{op} has no 'pre.{name}'"
    if op == "move" and not is_site(edit["pre"]["site"]):
        return "move: 'pre.site' must be a site [x, y, orient]"
    if op == "swap_pins":
        nets = edit["pre"]["nets"]
        if isinstance(nets, dict):
            nets = [nets.get(pin) for pin in edit["pins"]]
        if not (isinstance(nets, list) and len(nets) == 2 and all(item is None or isinstance(item, str) for item in nets)):
            return "swap_pins: 'pre.nets' must give the net of each pin"
    return None


def header_fault(header):
    if not isinstance(header, dict):
        return "the header must be a JSON object"
    if header.get("format") != FORMAT:
        return f"the header's format is {header.get('format')!r}, not {FORMAT!r}"
    if header.get("version") != VERSION:
        return f"unsupported version {header.get('version')!r}"
    if not isinstance(header.get("top"), str) or not header["top"]:
        return "the header has no top"
    digest = header.get("digest")
    if not isinstance(digest, str) or not digest.startswith("sha256:"):
        return "the header has no sha256 digest"
    return None


# CHANGE LIST

def make_header(top, digest):
    return {"format": FORMAT, "version": VERSION, "top": top, "digest": digest}


def write_lines(path, objects):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_name(path.name + ".tmp")
    with open(temporary, "w") as stream:
        for item in objects:
            stream.write(json.dumps(item) + "\n")
    os.replace(temporary, path)


def write_empty(path, top, digest):
    write_lines(path, [make_header(top, digest)])


class ChangeList:
    def __init__(self, header, edits=None, path=None):
        self.header = header
        self.edits = list(edits or [])
        self.path = Path(path) if path else None

    @classmethod
    def empty(cls, top, digest):
        return cls(make_header(top, digest))

    @classmethod
    def load(cls, path):
        path = Path(path)
        try:
            text = path.read_text()
        except FileNotFoundError:
            raise InputError(path, "change list does not exist")
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(path, f"cannot be read ({error})")
        lines = text.split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        if not lines:
            raise InputError(path, "line 1: the change list is empty; it needs a header")
        objects = []
        for number, line in enumerate(lines, start=1):
            if not line.strip():
                raise InputError(path, f"line {number}: empty line")
            try:
                objects.append(json.loads(line))
            except json.JSONDecodeError as error:
                raise InputError(path, f"line {number}: not JSON ({error.msg})")
        fault = header_fault(objects[0])
        if fault:
            raise InputError(path, f"line 1: {fault}")
        for number, edit in enumerate(objects[1:], start=2):
            fault = edit_fault(edit)
            if fault:
                raise InputError(path, f"line {number}: {fault}")
        return cls(objects[0], objects[1:], path)

    def __len__(self):
        return len(self.edits)

    def append(self, edits):
        for edit in edits:
            fault = edit_fault(edit)
            if fault:
                raise ToolError(f"planned edit is malformed: {fault}: {json.dumps(edit)}")
            self.edits.append(edit)

    def cut(self, length):
        if length < 0 or length > len(self.edits):
            raise ToolError(f"cannot cut a change list of {len(self.edits)} edits to {length}")
        del self.edits[length:]

    def write(self, path=None):
        path = Path(path) if path else self.path
        write_lines(path, [self.header] + self.edits)
        self.path = path
        return path


def check_digest(header, design, source="change list"):
    if header.get("top") != design.top:
        raise InputError(source, f"the change list is for top {header.get('top')}, the database's is {design.top}")
    if header.get("digest") != design.digest:
        raise InputError(source, f"the change list's digest {header.get('digest')} is not the database's {design.digest}")


# SITE OCCUPANCY

class SiteOccupancy:
    def __init__(self, design):
        self.design = design
        self.height = int(design.site["height"])
        self.rows = {}
        for row in design.rows:
            x, y = (int(value) for value in row["origin"])
            step = int(row.get("step") or design.site["width"])
            self.rows.setdefault(y, []).append([x, step, bytearray(int(row["sites"])), row.get("orient", "R0")])
        for segments in self.rows.values():
            segments.sort(key=lambda segment: segment[0])
        self.levels = sorted(self.rows)

        for instance in design.instances.values():
            if not instance.placed:
                continue
            box = instance.bbox
            if instance.is_macro and instance.halo:
                left, bottom, right, top = instance.halo
                box = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
            self.mark(box, FILL if instance.is_fill else TAKEN)
        for blockage in design.blockages:
            if not blockage.get("soft", False):
                self.mark(tuple(blockage["bbox"]), TAKEN)

    def segments_over(self, box):
        x0, y0, x1, y1 = box
        first = bisect.bisect_right(self.levels, y0 - self.height)
        for y in self.levels[first:]:
            if y >= y1:
                break
            for segment in self.rows[y]:
                yield segment

    def mark(self, box, state):
        x0, _, x1, _ = box
        for segment in self.segments_over(box):
            origin, step, sites, _ = segment
            begin = max(0, (x0 - origin) // step)
            end = min(len(sites), -((origin - x1) // step))
            for index in range(begin, end):
                if sites[index] < state:
                    sites[index] = state

    def locate(self, x, y, orient, width):
        segments = self.rows.get(y)
        if not segments:
            return None, f"y {y} is on no row"
        for segment in segments:
            origin, step, sites, row_orient = segment
            if origin <= x < origin + step * len(sites):
                if (x - origin) % step:
                    return None, f"x {x} is off the site grid"
                count = -(-width // step)
                index = (x - origin) // step
                if index + count > len(sites):
                    return None, f"the cell runs past the end of its row at {x} {y}"
                if (orient in FLIPPED) != (row_orient in FLIPPED):
                    return None, f"orientation {orient} does not suit a row of orientation {row_orient}"
                return (segment, index, count), None
        return None, f"x {x} is on no row at y {y}"

    def run_fault(self, run):
        segment, index, count = run
        states = segment[2][index:index + count]
        if any(state == TAKEN for state in states):
            return "the site run is taken"
        return None

    def set_run(self, run, state):
        segment, index, count = run
        segment[2][index:index + count] = bytes([state]) * count


# NETLIST REPLAY

class Replay:
    def __init__(self, design, library, sites, protected):
        self.design = design
        self.library = library if library is not None else getattr(design, "library", None)
        self.sites = sites
        self.protected = set(protected or ())
        self.masters = {name: instance.master for name, instance in design.instances.items()}
        self.places = {name: (instance.origin[0], instance.origin[1], instance.orient)
                       for name, instance in design.instances.items()}
        self.pin_nets = dict(design.pin_nets)
        self.nets = set(design.nets)
        self.net_pins = {name: set(net.pins) for name, net in design.nets.items()}
        # Planner's net names where the database's differ, within one round
        # (a port keeps its net through a split, as apply does it).
        self.alias = {}
        self.round = None

    def start_edit(self, edit):
        if edit.get("round") != self.round or edit.get("op") == "diode":
            self.alias = {}
            self.round = edit.get("round")

    def db_net(self, name):
        return self.alias.get(name, name)

    # LOOKUPS

    def master_pins(self, master):
        entry = self.design.masters.get(master)
        if entry is not None:
            return {name: pin.get("direction", "INPUT") for name, pin in entry.get("pins", {}).items()
                    if pin.get("use", "SIGNAL") not in ("POWER", "GROUND")}
        if self.library is not None and master in self.library.cells:
            return {name: pin.direction.upper() for name, pin in self.library.cells[master].pins.items()}
        return None

    def master_width(self, master):
        entry = self.design.masters.get(master)
        if entry is not None:
            return int(entry["width"])
        if self.library is not None and master in self.library.cells:
            # A master that the dump does not list gets its width from its Liberty area.
            height_um = int(self.design.site["height"]) / self.design.dbu
            width = self.library.cells[master].area / height_um * self.design.dbu
            step = int(self.design.site["width"])
            return int(round(width / step)) * step
        return None

    def signal_pins(self, master, direction):
        pins = self.master_pins(master) or {}
        return [name for name, kind in pins.items() if kind == direction]

    def is_buffer(self, master):
        if len(self.signal_pins(master, "INPUT")) != 1 or len(self.signal_pins(master, "OUTPUT")) != 1:
            return False
        if self.library is not None and master in self.library.cells:
            return self.library.is_buffer(master) or self.library.is_delay(master)
        # Without Liberty only the kit's naming tells a buffer from an inverter.
        name = master.lower()
        return "dlygate" in name or "_buf_" in name

    def is_port(self, text):
        return "/" not in text and text in self.design.ports

    def load_key(self, text):
        if self.is_port(text):
            return PORT, text
        owner, _, pin = text.rpartition("/")
        return owner, pin

    def dont_touch_net(self, name):
        net = self.design.nets.get(name)
        return bool(net and net.dont_touch)

    def dont_touch_cell(self, name):
        instance = self.design.instances.get(name)
        return bool(instance and instance.dont_touch)

    def run_of(self, x, y, orient, master):
        width = self.master_width(master)
        if width is None:
            return None, f"master {master} has no width in the database or Liberty"
        return self.sites.locate(x, y, orient, width)

    # CONNECTIONS

    def connect(self, owner, pin, net):
        old = self.pin_nets.get((owner, pin))
        if old is not None:
            self.net_pins[old].discard((owner, pin))
        if net is None:
            self.pin_nets.pop((owner, pin), None)
            return
        self.pin_nets[(owner, pin)] = net
        self.net_pins.setdefault(net, set()).add((owner, pin))
        self.nets.add(net)

    def place(self, name, x, y, orient, master):
        run, fault = self.run_of(x, y, orient, master)
        if fault:
            return fault
        fault = self.sites.run_fault(run)
        if fault:
            return fault
        self.sites.set_run(run, TAKEN)
        self.places[name] = (x, y, orient)
        return None

    def release(self, name):
        x, y, orient = self.places[name]
        run, fault = self.run_of(x, y, orient, self.masters[name])
        if run is not None:
            self.sites.set_run(run, FREE)

    # PRECONDITIONS

    def existing_instance(self, name, editable=True):
        if name not in self.masters:
            return f"instance {name} does not exist"
        instance = self.design.instances.get(name)
        if editable and instance is not None:
            if instance.is_macro:
                return f"instance {name} is a macro"
            if instance.is_fill:
                return f"instance {name} is a fill cell"
            if instance.dont_touch:
                return f"instance {name} is dont-touch"
        return None

    def new_names(self, instance, net=None):
        if instance in self.masters:
            return f"instance {instance} exists already"
        if net is not None and net in self.nets:
            return f"net {net} exists already"
        return None

    def protected_fault(self, instance, nets):
        names = {instance} | {net for net in nets if net}
        pins = {f"{instance}/{pin}" for pin in self.master_pins(self.masters[instance]) or {}}
        hit = sorted((names | pins) & self.protected)
        return f"{hit[0]} is named in the SDC" if hit else None

    def resize(self, edit):
        name = edit["instance"]
        fault = self.existing_instance(name)
        if fault:
            return fault
        current = self.masters[name]
        if edit["pre"]["master"] != current:
            return f"pre.master is {edit['pre']['master']}, the current master is {current}"
        new_pins = self.master_pins(edit["master"])
        if new_pins is None:
            return f"master {edit['master']} is in neither the database nor Liberty"
        if set(new_pins) != set(self.master_pins(current) or {}):
            return f"master {edit['master']} does not have the pins of {current}"
        old_width = self.master_width(current)
        new_width = self.master_width(edit["master"])
        if new_width is None:
            return f"master {edit['master']} has no width"
        x, y, orient = self.places[name]
        if new_width > old_width:
            extra, fault = self.sites.locate(x + old_width, y, orient, new_width - old_width)
            if fault:
                return f"the extra width has no row sites ({fault})"
            fault = self.sites.run_fault(extra)
            if fault:
                return f"the extra width beside the cell is not free or fill ({fault})"
        self.release(name)
        self.masters[name] = edit["master"]
        run, _ = self.run_of(x, y, orient, edit["master"])
        self.sites.set_run(run, TAKEN)
        return None

    def insert_buffer(self, edit):
        net = self.db_net(edit["net"])
        if net not in self.nets:
            return f"net {net} does not exist"
        if self.dont_touch_net(net):
            return f"net {net} is dont-touch"
        fault = self.new_names(edit["instance"], edit["new_net"])
        if fault:
            return fault
        inputs = self.signal_pins(edit["master"], "INPUT")
        outputs = self.signal_pins(edit["master"], "OUTPUT")
        if self.master_pins(edit["master"]) is None:
            return f"master {edit['master']} is in neither the database nor Liberty"
        if len(inputs) != 1 or len(outputs) != 1:
            return f"master {edit['master']} is not a one-input, one-output cell"
        loads = [self.load_key(load) for load in edit["loads"]]
        for load, key in zip(edit["loads"], loads):
            if self.pin_nets.get(key) != net:
                return f"load {load} is not on net {edit['net']}"
        port_load = any(owner == PORT for owner, _ in loads)
        moving = [(owner, pin) for owner, pin in self.net_pins.get(net, ()) if (owner, pin) not in loads]
        if port_load:
            # The port keeps its net: the driver and the other loads move.
            for owner, pin in moving:
                if self.dont_touch_cell(owner):
                    return f"{owner}/{pin} would move to {edit['new_net']}, and {owner} is dont-touch"
        x, y, orient = edit["site"]
        self.masters[edit["instance"]] = edit["master"]
        fault = self.place(edit["instance"], x, y, orient, edit["master"])
        if fault:
            del self.masters[edit["instance"]]
            return fault
        if port_load:
            for owner, pin in moving:
                self.connect(owner, pin, edit["new_net"])
            self.connect(edit["instance"], inputs[0], edit["new_net"])
            self.connect(edit["instance"], outputs[0], net)
            self.alias[edit["net"]] = edit["new_net"]
            self.alias[edit["new_net"]] = net
            return None
        self.connect(edit["instance"], inputs[0], net)
        self.connect(edit["instance"], outputs[0], edit["new_net"])
        for owner, pin in loads:
            self.connect(owner, pin, edit["new_net"])
        return None

    def remove_buffer(self, edit):
        name = edit["instance"]
        fault = self.existing_instance(name)
        if fault:
            return fault
        pre = edit["pre"]
        master = self.masters[name]
        if pre["master"] != master:
            return f"pre.master is {pre['master']}, the current master is {master}"
        if not self.is_buffer(master):
            return f"master {master} is neither a buffer nor a delay cell"
        input_pin = self.signal_pins(master, "INPUT")[0]
        output_pin = self.signal_pins(master, "OUTPUT")[0]
        input_net = self.pin_nets.get((name, input_pin))
        output_net = self.pin_nets.get((name, output_pin))
        if self.db_net(pre["input_net"]) != input_net:
            return f"pre.input_net is {pre['input_net']}, the current input net is {input_net}"
        if self.db_net(pre["output_net"]) != output_net:
            return f"pre.output_net is {pre['output_net']}, the current output net is {output_net}"
        if input_net is None or output_net is None:
            return "the buffer is not connected on both sides"
        for side, net in (("input", input_net), ("output", output_net)):
            if any(owner == PORT for owner, _ in self.net_pins.get(net, ())):
                return f"{name} is a port buffer (port_buffer): its {side} net {net} has a port"
        for net in (input_net, output_net):
            if self.dont_touch_net(net):
                return f"net {net} is dont-touch"
        for owner, pin in sorted(self.net_pins.get(output_net, ())):
            if owner != name and self.dont_touch_cell(owner):
                return f"{owner}/{pin} would move to {input_net}, and {owner} is dont-touch"
        fault = self.protected_fault(name, (input_net, output_net))
        if fault:
            return fault
        self.release(name)
        self.connect(name, input_pin, None)
        self.connect(name, output_pin, None)
        for owner, pin in list(self.net_pins.get(output_net, ())):
            self.connect(owner, pin, input_net)
        self.nets.discard(output_net)
        self.net_pins.pop(output_net, None)
        del self.masters[name]
        del self.places[name]
        return None

    def clone(self, edit):
        name = edit["instance"]
        fault = self.existing_instance(name)
        if fault:
            return fault
        master = self.masters[name]
        pre = edit["pre"]
        if pre["master"] != master:
            return f"pre.master is {pre['master']}, the current master is {master}"
        outputs = self.signal_pins(master, "OUTPUT")
        if len(outputs) != 1:
            return f"master {master} does not have exactly one output"
        driven = self.pin_nets.get((name, outputs[0]))
        if driven is None:
            return f"output {outputs[0]} of {name} is not connected"
        if self.dont_touch_net(driven):
            return f"net {driven} is dont-touch"
        fault = self.protected_fault(name, (driven,))
        if fault:
            return fault
        # the copy's inputs join the nets of the original's
        for pin in self.signal_pins(master, "INPUT"):
            net = self.pin_nets.get((name, pin))
            if net is not None and self.dont_touch_net(net):
                return f"input net {net} of {name} is dont-touch"
        fault = self.new_names(edit["new_instance"], edit["new_net"])
        if fault:
            return fault
        expected = pre.get("loads") if isinstance(pre.get("loads"), dict) else {}
        for load in edit["loads"]:
            key = self.load_key(load)
            current = self.pin_nets.get(key)
            wanted = self.db_net(expected.get(load, pre.get("net", driven)))
            if current != wanted or current != driven:
                return f"load {load} is on {current}, not on {wanted} driven by {name}"
        x, y, orient = edit["site"]
        self.masters[edit["new_instance"]] = master
        fault = self.place(edit["new_instance"], x, y, orient, master)
        if fault:
            del self.masters[edit["new_instance"]]
            return fault
        for pin in self.signal_pins(master, "INPUT"):
            net = self.pin_nets.get((name, pin))
            if net is not None:
                self.connect(edit["new_instance"], pin, net)
        self.connect(edit["new_instance"], outputs[0], edit["new_net"])
        for load in edit["loads"]:
            owner, pin = self.load_key(load)
            self.connect(owner, pin, edit["new_net"])
        return None

    def move(self, edit):
        name = edit["instance"]
        fault = self.existing_instance(name)
        if fault:
            return fault
        current = list(self.places[name])
        if list(edit["pre"]["site"]) != current:
            return f"pre.site is {edit['pre']['site']}, the current place is {current}"
        x, y, orient = edit["site"]
        self.release(name)
        fault = self.place(name, x, y, orient, self.masters[name])
        if fault:
            run, _ = self.run_of(*current, self.masters[name])
            if run is not None:
                self.sites.set_run(run, TAKEN)
            return fault
        return None

    def swap_pins(self, edit):
        name = edit["instance"]
        fault = self.existing_instance(name)
        if fault:
            return fault
        first, second = edit["pins"]
        nets = edit["pre"]["nets"]
        if isinstance(nets, dict):
            nets = [nets.get(first), nets.get(second)]
        current = [self.pin_nets.get((name, first)), self.pin_nets.get((name, second))]
        if [self.db_net(net) for net in nets] != current:
            return f"pre.nets are {nets}, the pins' current nets are {current}"
        if self.library is None:
            return "no Liberty to tell whether the pins are equivalent"
        if not self.library.equivalent_pins(self.masters[name], first, second):
            return f"pins {first} and {second} of {self.masters[name]} are not equivalent"
        for net in current:
            if net and self.dont_touch_net(net):
                return f"net {net} is dont-touch"
        fault = self.protected_fault(name, current)
        if fault:
            return fault
        self.connect(name, first, current[1])
        self.connect(name, second, current[0])
        return None

    def diode(self, edit):
        net = edit["net"]
        if net not in self.nets:
            return f"net {net} does not exist"
        if self.dont_touch_net(net):
            return f"net {net} is dont-touch"
        fault = self.new_names(edit["instance"])
        if fault:
            return fault
        pins = self.master_pins(edit["master"])
        if pins is None:
            return f"master {edit['master']} is in neither the database nor Liberty"
        if "/" in edit["pin"]:
            if self.pin_nets.get(self.load_key(edit["pin"])) != net:
                return f"pin {edit['pin']} is not on net {net}"
            connect = [name for name, kind in pins.items() if kind == "INPUT"]
        else:
            if edit["pin"] not in pins:
                return f"master {edit['master']} has no pin {edit['pin']}"
            connect = [edit["pin"]]
        x, y, orient = edit["site"]
        self.masters[edit["instance"]] = edit["master"]
        fault = self.place(edit["instance"], x, y, orient, edit["master"])
        if fault:
            del self.masters[edit["instance"]]
            return fault
        for pin in connect[:1]:
            self.connect(edit["instance"], pin, net)
        return None


def subject(edit):
    return edit.get("instance") or edit.get("net") or ""


def failing_edits(design, edits, sitemap=None, library=None, protected=()):
    # A planner's site map holds the reservations of its own round, so unless a SiteOccupancy is
    # given the sites are judged afresh from the design. A failing edit leaves the replay as it
    # was, so later edits are judged without it.
    sites = sitemap if isinstance(sitemap, SiteOccupancy) else SiteOccupancy(design)
    replay = Replay(design, library, sites, protected)
    failing = []
    for index, edit in enumerate(edits):
        fault = edit_fault(edit)
        if not fault:
            replay.start_edit(edit)
            fault = getattr(replay, edit["op"])(edit)
        if fault:
            failing.append((index, fault))
    return failing


def check_preconditions(design, edits, sitemap=None, library=None, protected=()):
    faults = []
    for index, fault in failing_edits(design, edits, sitemap, library, protected):
        edit = edits[index]
        label = f"{edit.get('op')} {subject(edit)}" if isinstance(edit, dict) else "edit"
        faults.append(f"line {index + 2}: {label}: {fault}")
    return faults
