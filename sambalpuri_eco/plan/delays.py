import bisect
import functools
import re
from pathlib import Path

INPUT_SLEW_NS = 0.06
WIRE_PF_PER_UM = 0.0002
WIRE_OHM_PER_UM = 2.0  # Metal2 and Metal3 in the platform's layer RC
DEFAULT_PIN_PF = 0.003
# 10-90% rise of an RC step response, in Elmore delays
SLEW_PER_ELMORE = 2.2

# Used only for a master that no Liberty file of the corner describes; the
# timers' confirmations rescale every corner anyway.
ROLE_DELAYS_NS = {
    "slow": {"buffer": 0.13, "sd1": 0.23, "sd2": 0.31, "sd3": 0.60},
    "typical": {"buffer": 0.085, "sd1": 0.15, "sd2": 0.20, "sd3": 0.38},
    "fast": {"buffer": 0.06, "sd1": 0.10, "sd2": 0.14, "sd3": 0.265},
}
SCALE_LIMITS = (0.6, 1.8)


def _number_list(text):
    return [float(item) for item in re.split(r"[,\s\\]+", text.replace('"', " ")) if item]


def _group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced Liberty group")


class Table:
    def __init__(self, slews, loads, values):
        self.slews, self.loads, self.values = slews, loads, values

    @staticmethod
    def _bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        low, high = axis[position], axis[position + 1]
        return position, position + 1, (value - low) / (high - low) if high != low else 0.0

    def lookup(self, slew, load):
        i0, i1, a = self._bracket(self.slews, slew)
        j0, j1, b = self._bracket(self.loads, load)
        row0 = self.values[i0][j0] + (self.values[i0][j1] - self.values[i0][j0]) * b
        row1 = self.values[i1][j0] + (self.values[i1][j1] - self.values[i1][j0]) * b
        return row0 + (row1 - row0) * a


@functools.lru_cache(maxsize=32)
def _liberty_text(path, stamp):
    return Path(path).read_text(errors="replace")


def _units(text):
    time_scale = 1.0
    match = re.search(r'time_unit\s*:\s*"?1\s*(\w+)"?', text)
    if match and match.group(1).lower() == "ps":
        time_scale = 0.001
    cap_scale = 1.0
    match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if match:
        cap_scale = float(match.group(1)) * {"pf": 1.0, "ff": 0.001}.get(match.group(2).lower(), 1.0)
    return time_scale, cap_scale


def _templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body = _group_body(text, match.end())
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        found[match.group(1)] = variable.group(1) if variable else "input_net_transition"
    return found


def _read_table(text, name, time_scale, cap_scale, templates):
    match = re.search(name + r"\s*\(\s*\"?(\w*)\"?\s*\)", text)
    if match is None:
        return None
    body = _group_body(text, match.end())
    first = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    second = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (first and second and values):
        return None
    axis_one, axis_two = _number_list(first.group(1)), _number_list(second.group(1))
    flat = [value * time_scale for value in _number_list(values.group(1))]
    rows = [flat[i * len(axis_two):(i + 1) * len(axis_two)] for i in range(len(axis_one))]
    if templates.get(match.group(1), "input_net_transition") == "input_net_transition":
        slews = [value * time_scale for value in axis_one]
        return Table(slews, [value * cap_scale for value in axis_two], rows)
    columns = [list(column) for column in zip(*rows)]
    slews = [value * time_scale for value in axis_two]
    return Table(slews, [value * cap_scale for value in axis_one], columns)


def read_cell_delays(paths, masters):
    found = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            continue
        text = _liberty_text(str(path), path.stat().st_mtime)
        time_scale, cap_scale = _units(text)
        templates = _templates(text)
        for master in masters:
            if master in found:
                continue
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)", text)
            if match is None:
                continue
            body = _group_body(text, match.end())
            timing = re.search(r"\btiming\s*\(\s*\)", body)
            if timing is None:
                continue
            # first arc: delays, then output transitions
            arc = _group_body(body, timing.end())
            tables = [_read_table(arc, name, time_scale, cap_scale, templates)
                      for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")]
            if tables[0] and tables[1]:
                found[master] = tables
    return found


def wire_slew_ns(length_um, pins_pf):
    # A wire of this length with every pin at its far end, driven with no
    # slew of its own: the slew at a tie cell's loads.
    elmore_ns = WIRE_OHM_PER_UM * length_um * (WIRE_PF_PER_UM * length_um / 2 + pins_pf) * 0.001
    return SLEW_PER_ELMORE * elmore_ns


def role_default(role, master):
    table = ROLE_DELAYS_NS.get(role, ROLE_DELAYS_NS["typical"])
    for key in ("sd3", "sd2", "sd1"):
        if key in master:
            return table[key]
    return table["buffer"]


class DelayModel:
    def __init__(self, config, cells, masters):
        self.cells = cells
        self.roles = {corner.name: corner.role for corner in config.corners}
        self.tables = {}
        for corner in config.corners:
            self.tables[corner.name] = read_cell_delays(corner.liberty, masters)
        self.scale = {corner.name: 1.0 for corner in config.corners}
        self.samples = {corner.name: [] for corner in config.corners}

    def input_pf(self, master):
        for pin in self.cells.pins(master).values():
            if pin["direction"] == "input":
                return float(pin["capacitance"] or DEFAULT_PIN_PF)
        return DEFAULT_PIN_PF

    def cell_delay(self, corner, master, load_pf, slew_ns=INPUT_SLEW_NS):
        tables = self.tables.get(corner, {}).get(master)
        if tables is None:
            base = role_default(self.roles.get(corner, "typical"), master)
        else:
            rise, fall = tables[:2]
            base = (rise.lookup(slew_ns, load_pf) + fall.lookup(slew_ns, load_pf)) / 2
        return base * self.scale.get(corner, 1.0)

    def output_slew(self, corner, master, load_pf, slew_ns=INPUT_SLEW_NS):
        tables = self.tables.get(corner, {}).get(master)
        if tables is None or not (tables[2] and tables[3]):
            return None
        return max(tables[2].lookup(slew_ns, load_pf), tables[3].lookup(slew_ns, load_pf))

    def learn(self, corner, predicted_ns, observed_ns):
        if predicted_ns <= 0.005 or observed_ns <= 0.0:
            return
        samples = self.samples[corner]
        samples.append(observed_ns / predicted_ns * self.scale[corner])
        del samples[:-25]
        ordered = sorted(samples)
        middle = ordered[len(ordered) // 2]
        self.scale[corner] = min(max(middle, SCALE_LIMITS[0]), SCALE_LIMITS[1])
