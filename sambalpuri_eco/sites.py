import bisect
import math
import re
from dataclasses import dataclass

from .errors import ToolError

FREE, FILL, TAKEN = 0, 1, 2
STATE_NAMES = {FREE: "free", FILL: "fill", TAKEN: "taken"}

ROUTING_LAYERS = ("Metal2", "Metal3")

# A site beside a crowded GCell counts as this much farther away, in microns
# per unit of use; above CROWDED the router is already detouring, so the step
# is steeper there.
CONGESTION_UM = 10.0
CROWDED = 0.9
CROWDED_UM = 30.0

PLACED_STATUSES = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")
OPEN_RUN = re.compile(rb"[\x00\x01]+")
FILL_TABLE = bytes([FILL, FILL, TAKEN]) + bytes(range(3, 256))


@dataclass
class Row:
    index: int
    x: int
    y: int
    orient: str
    count: int
    step: int

    @property
    def x_end(self):
        return self.x + self.count * self.step


class SiteMap:
    def __init__(self, design, config):
        self.config = config
        self.dbu = design.dbu
        self.site_width = int(design.site["width"])
        self.site_height = int(design.site["height"])

        self.rows = []
        for index, row in enumerate(design.rows):
            origin = row["origin"]
            step = int(row.get("step") or self.site_width)
            self.rows.append(Row(index, int(origin[0]), int(origin[1]), str(row.get("orient", "R0")),
                                 int(row["sites"]), step))
        self.states = [bytearray(row.count) for row in self.rows]
        self.by_y = sorted((row.y, row.index) for row in self.rows)
        self.row_ys = [y for y, _ in self.by_y]
        self.reserved = {}

        # FILL FIRST, THEN EVERYTHING THAT TAKES ROOM
        instances = [instance for instance in design.instances.values()
                     if instance.bbox and str(instance.status).upper() in PLACED_STATUSES]
        for instance in instances:
            if instance.is_fill:
                self._mark(instance.bbox, FILL)
        for instance in instances:
            if instance.is_fill:
                continue
            box = list(instance.bbox)
            if instance.is_macro and instance.halo:
                left, bottom, right, top = instance.halo
                box = [box[0] - left, box[1] - bottom, box[2] + right, box[3] + top]
            self._mark(box, TAKEN)
        for blockage in getattr(design, "blockages", None) or []:
            soft = blockage.get("soft") if isinstance(blockage, dict) else getattr(blockage, "soft", False)
            box = blockage.get("bbox") if isinstance(blockage, dict) else getattr(blockage, "bbox", None)
            if box and not soft:
                self._mark(box, TAKEN)

        self.gcells = self._read_gcells(getattr(design, "gcells", None) or {})

    # MARKING
    def _rows_overlapping(self, y0, y1):
        start = bisect.bisect_left(self.row_ys, y0 - self.site_height + 1)
        for position in range(start, len(self.by_y)):
            y, index = self.by_y[position]
            if y >= y1:
                break
            if y + self.site_height > y0:
                yield self.rows[index]

    def _site_range(self, row, x0, x1):
        first = max(0, (x0 - row.x) // row.step)
        last = min(row.count, -(-(x1 - row.x) // row.step))
        return first, last

    def _mark(self, box, state):
        x0, y0, x1, y1 = (int(value) for value in box)
        for row in self._rows_overlapping(y0, y1):
            first, last = self._site_range(row, x0, x1)
            if last <= first:
                continue
            states = self.states[row.index]
            if state == FILL:
                states[first:last] = bytes(states[first:last]).translate(FILL_TABLE)
            else:
                states[first:last] = bytes([state]) * (last - first)

    # QUERIES
    def state(self, row_index, site_index):
        return STATE_NAMES[self.states[row_index][site_index]]

    def locate(self, x, y):
        position = bisect.bisect_left(self.row_ys, y)
        while position < len(self.by_y) and self.by_y[position][0] == y:
            row = self.rows[self.by_y[position][1]]
            if row.x <= x < row.x_end and (x - row.x) % row.step == 0:
                return row, (x - row.x) // row.step
            position += 1
        return None, None

    def is_open(self, x, y, width_sites):
        row, site = self.locate(x, y)
        if row is None or site + width_sites > row.count:
            return False
        return all(state != TAKEN for state in self.states[row.index][site:site + width_sites])

    def width_in_sites(self, width_dbu):
        return max(1, -(-int(width_dbu) // self.site_width))

    # RESERVATIONS
    def reserve(self, x, y, width_sites):
        if not self.is_open(x, y, width_sites):
            return False
        row, site = self.locate(x, y)
        states = self.states[row.index]
        for i in range(site, site + width_sites):
            self.reserved[(row.index, i)] = states[i]
            states[i] = TAKEN
        return True

    def release(self, x, y, width_sites):
        row, site = self.locate(x, y)
        if row is None:
            return
        states = self.states[row.index]
        for i in range(site, min(row.count, site + width_sites)):
            previous = self.reserved.pop((row.index, i), None)
            if previous is not None:
                states[i] = previous

    def vacate(self, box):
        x0, y0, x1, y1 = (int(value) for value in box)
        for row in self._rows_overlapping(y0, y1):
            if row.y < y0 or row.y + self.site_height > y1:
                continue
            first, last = self._site_range(row, x0, x1)
            for i in range(first, last):
                self.reserved.pop((row.index, i), None)
                self.states[row.index][i] = FREE

    def reserve_beside(self, box, extra_sites):
        """Reserve the extra_sites right of a placed cell, where a resized cell grows; False when taken."""
        if extra_sites <= 0:
            return True
        x, y = self._right_edge(box)
        return x is not None and self.reserve(x, y, extra_sites)

    def release_beside(self, box, extra_sites):
        x, y = self._right_edge(box)
        if x is not None and extra_sites > 0:
            self.release(x, y, extra_sites)

    def _right_edge(self, box):
        x0, y0, x1, _ = (int(value) for value in box)
        row, _ = self.locate(x0, y0)
        if row is None:
            return None, None
        return row.x + -(-(x1 - row.x) // row.step) * row.step, row.y

    # SEARCH
    def nearest_site(self, target):
        tx, ty = target
        half_height = self.site_height / 2
        middle = bisect.bisect_left(self.row_ys, ty - half_height)
        best = None

        # Walk outward from the target's height; a row further away in y
        # than the best site so far cannot win.
        for positions in (range(middle, len(self.by_y)), range(middle - 1, -1, -1)):
            for position in positions:
                y, index = self.by_y[position]
                dy = abs(y + half_height - ty)
                if best is not None and dy > best[0]:
                    break
                row = self.rows[index]
                if row.count == 0:
                    continue
                site = min(max(round((tx - row.x - row.step / 2) / row.step), 0), row.count - 1)
                cx = row.x + site * row.step + row.step / 2
                distance = math.hypot(cx - tx, dy)
                if best is None or distance < best[0]:
                    best = (distance, cx, y + half_height)
        return None if best is None else (best[1], best[2])

    def find(self, target_xy_dbu, width_sites, radius_um=None, limit_um=None):
        radius_um = self.config.search_radius_um if radius_um is None else radius_um
        limit_um = self.config.search_limit_um if limit_um is None else limit_um
        anchor = self.nearest_site(target_xy_dbu)
        if anchor is None:
            return None
        for reach_um in (min(radius_um, limit_um), limit_um):
            found = self._best_within(anchor, int(width_sites), reach_um * self.dbu)
            if found is not None:
                row, site = found
                x = row.x + site * row.step
                self.reserve(x, row.y, int(width_sites))
                return (x, row.y, row.orient)
        return None

    def _best_within(self, anchor, width_sites, reach):
        ax, ay = anchor
        half_height = self.site_height / 2
        low = bisect.bisect_left(self.row_ys, ay - half_height - reach)
        best = None
        for position in range(low, len(self.by_y)):
            y, index = self.by_y[position]
            dy = abs(y + half_height - ay)
            if dy > reach:
                if y + half_height > ay:
                    break
                continue
            row = self.rows[index]
            span = math.sqrt(max(0.0, reach * reach - dy * dy))
            half_width = width_sites * row.step / 2
            first, last = self._site_range(row, int(ax - span - half_width), int(ax + span + half_width) + 1)
            if last - first < width_sites:
                continue
            segment = bytes(self.states[index][first:last])
            ideal = (ax - half_width - row.x) / row.step
            for run in OPEN_RUN.finditer(segment):
                start, end = first + run.start(), first + run.end()
                if end - start < width_sites:
                    continue
                site = min(max(round(ideal), start), end - width_sites)
                cx = row.x + site * row.step + half_width
                distance = math.hypot(cx - ax, dy)
                if distance > reach:
                    continue
                score = distance / self.dbu + self._congestion_cost(cx, y + half_height)
                key = (score, y, site)
                if best is None or key < best[0]:
                    best = (key, row, site)
        return None if best is None else (best[1], best[2])

    # ROUTING USE
    def _read_gcells(self, gcells):
        xs = list(gcells.get("x") or [])
        ys = list(gcells.get("y") or [])
        usage = gcells.get("usage") or {}
        layers = [usage[name] for name in ROUTING_LAYERS if usage.get(name)]
        if not xs or not ys or not layers:
            return None
        count = len(layers[0])
        if count == len(xs) * len(ys):
            columns, rows = len(xs), len(ys)
        elif count == (len(xs) - 1) * (len(ys) - 1):
            columns, rows = len(xs) - 1, len(ys) - 1
        else:
            raise ToolError(f"design dump: GCell usage has {count} entries for a {len(xs)} by {len(ys)} grid")
        use = []
        for cell in range(count):
            ratios = []
            for layer in layers:
                used, capacity = layer[cell][0], layer[cell][1]
                ratios.append(used / capacity if capacity > 0 else (1.0 if used > 0 else 0.0))
            use.append(sum(ratios) / len(ratios))
        return {"x": xs[:columns], "y": ys[:rows], "rows": rows, "use": use}

    def congestion(self, x, y):
        if self.gcells is None:
            return 0.0
        column = max(0, bisect.bisect_right(self.gcells["x"], x) - 1)
        row = max(0, bisect.bisect_right(self.gcells["y"], y) - 1)
        return self.gcells["use"][column * self.gcells["rows"] + row]

    def _congestion_cost(self, x, y):
        use = self.congestion(x, y)
        return CONGESTION_UM * use + (CROWDED_UM if use >= CROWDED else 0.0)
