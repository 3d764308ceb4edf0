import hashlib
from pathlib import Path

from sambalpuri_eco.config import Config, Corner, Mode

SITE_WIDTH = 480
ROW_HEIGHT = 3780
DBU = 1000

SIGNAL_PINS = {
    "buffer": {"A": "INPUT", "X": "OUTPUT"},
    "inverter": {"A": "INPUT", "Y": "OUTPUT"},
    "nand2": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    "mux2": {"A0": "INPUT", "A1": "INPUT", "S": "INPUT", "X": "OUTPUT"},
    "flop": {"CLK": "INPUT", "D": "INPUT", "RESET_B": "INPUT", "Q": "OUTPUT"},
    "adder": {"A": "INPUT", "B": "INPUT", "CI": "INPUT", "CO": "OUTPUT", "S": "OUTPUT"},
    "ram": {"CLK": "INPUT", "D": "INPUT", "Q": "OUTPUT"},
    "diode": {"A": "INPUT"},
    "tiehi": {"L_HI": "OUTPUT"},
    "tielo": {"L_LO": "OUTPUT"},
    "fill": {},
}

# MASTERS
# name: (width in sites, pin set); heights are one row except for the macro
MASTERS = {
    "sg13g2_buf_1": (4, "buffer"),
    "sg13g2_buf_2": (5, "buffer"),
    "sg13g2_buf_4": (8, "buffer"),
    "sg13g2_buf_8": (13, "buffer"),
    "sg13g2_buf_16": (25, "buffer"),
    "sg13g2_dlygate4sd1_1": (8, "buffer"),
    "sg13g2_dlygate4sd2_1": (8, "buffer"),
    "sg13g2_dlygate4sd3_1": (9, "buffer"),
    "sg13g2_inv_1": (3, "inverter"),
    "sg13g2_nand2_1": (4, "nand2"),
    "sg13g2_nand2_2": (6, "nand2"),
    "sg13g2_mux2_1": (10, "mux2"),
    "sg13g2_mux2_2": (11, "mux2"),
    "sg13g2_dfrbpq_1": (27, "flop"),
    "sg13g2_antennanp": (3, "diode"),
    "sg13g2_tiehi": (4, "tiehi"),
    "sg13g2_tielo": (4, "tielo"),
    "sg13g2_fill_1": (1, "fill"),
    "sg13g2_fill_2": (2, "fill"),
    "eco_fa_1": (10, "adder"),
}
MACRO_SIZE = {"eco_ram": (28800, 22680)}


def master_record(name):
    if name in MACRO_SIZE:
        width, height = MACRO_SIZE[name]
        kind, master_class = "ram", "BLOCK"
    else:
        sites, kind = MASTERS[name]
        width, height = sites * SITE_WIDTH, ROW_HEIGHT
        master_class = {"fill": "CORE_SPACER", "diode": "CORE_ANTENNACELL"}.get(kind, "CORE")
    pins = {pin: {"direction": direction, "use": "SIGNAL"} for pin, direction in SIGNAL_PINS[kind].items()}
    pins["VDD"] = {"direction": "INOUT", "use": "POWER"}
    pins["VSS"] = {"direction": "INOUT", "use": "GROUND"}
    return {"width": width, "height": height, "area_um2": round(width * height / DBU / DBU, 4),
            "class": master_class, "pins": pins}


class Layout:
    """A design dump written by hand: rows of CoreSite, cells placed by row and site."""

    def __init__(self, top="block", sites=120, rows=12, x0=2400, y0=3780):
        self.top = top
        self.x0 = x0
        self.y0 = y0
        self.sites = sites
        self.rows = []
        for index in range(rows):
            self.rows.append({"name": f"ROW_{index}", "origin": [x0, y0 + index * ROW_HEIGHT],
                              "orient": "R0" if index % 2 == 0 else "MX", "sites": sites,
                              "step": SITE_WIDTH})
        self.die = [0, 0, 2 * x0 + sites * SITE_WIDTH, 2 * y0 + rows * ROW_HEIGHT]
        self.instances = {}
        self.nets = {}
        self.ports = {}
        self.blockages = []
        self.masters = {}

    # PLACEMENT

    def site_xy(self, row, site):
        origin = self.rows[row]["origin"]
        return origin[0] + site * SITE_WIDTH, origin[1]

    def add(self, name, master, row, site, status="PLACED", dont_touch=False):
        record = self.master(master)
        x, y = self.site_xy(row, site)
        self.instances[name] = {
            "master": master, "origin": [x, y], "orient": self.rows[row]["orient"], "status": status,
            "dont_touch": dont_touch, "bbox": [x, y, x + record["width"], y + record["height"]],
            "halo": None}
        return name

    def macro(self, name, master, x, y, halo):
        record = self.master(master)
        self.instances[name] = {
            "master": master, "origin": [x, y], "orient": "R0", "status": "FIXED", "dont_touch": False,
            "bbox": [x, y, x + record["width"], y + record["height"]], "halo": list(halo)}
        return name

    def fill(self, row, first_site, count):
        """Covers the sites with fill_2 and fill_1 cells."""
        site = first_site
        while site < first_site + count:
            master = "sg13g2_fill_2" if first_site + count - site >= 2 else "sg13g2_fill_1"
            self.add(f"FILLER_{row}_{site}", master, row, site)
            site += MASTERS[master][0]

    def cut_rows(self, box):
        """Removes the row sites under a box, as the flow does around a macro and its halo."""
        kept = []
        for row in self.rows:
            x, y = row["origin"]
            x_end = x + row["sites"] * SITE_WIDTH
            if y + ROW_HEIGHT <= box[1] or y >= box[3] or x_end <= box[0] or x >= box[2]:
                kept.append(row)
                continue
            left = max(0, (box[0] - x) // SITE_WIDTH)
            right_start = -(-(box[2] - x) // SITE_WIDTH)
            if left > 0:
                kept.append({**row, "name": row["name"] + "_L", "sites": left})
            if right_start < row["sites"]:
                kept.append({**row, "name": row["name"] + "_R",
                             "origin": [x + right_start * SITE_WIDTH, y],
                             "sites": row["sites"] - right_start})
        self.rows = kept

    def blockage(self, box, soft=False):
        self.blockages.append({"bbox": list(box), "soft": soft})

    # CONNECTIVITY

    def master(self, name):
        if name not in self.masters:
            self.masters[name] = master_record(name)
        return self.masters[name]

    def port(self, name, direction):
        self.ports[name] = direction
        return name

    def net(self, name, *pins, type="SIGNAL", dont_touch=False):
        entries = []
        for pin in pins:
            if "/" in pin:
                instance, terminal = pin.split("/")
                entries.append([instance, terminal])
            else:
                entries.append(["PIN", pin])
        self.nets[name] = {"type": type, "dont_touch": dont_touch, "special": False, "pins": entries,
                           "routed": True, "wire_length": 10000 * max(1, len(entries) - 1)}
        return name

    # DUMP

    def digest(self):
        lines = []
        for name in sorted(self.instances):
            record = self.instances[name]
            lines.append(f"I {name} {record['master']} {record['origin'][0]} {record['origin'][1]} {record['orient']}")
        for name in sorted(self.nets):
            pins = sorted(f"{owner}/{pin}" for owner, pin in self.nets[name]["pins"])
            lines.append(f"N {name} {' '.join(pins)}")
        for name in sorted(self.nets):
            lines.append(f"W {name} 1 {self.nets[name]['wire_length']}")
        return "sha256:" + hashlib.sha256("\n".join(lines).encode()).hexdigest()

    def dump(self):
        x_grid = list(range(self.die[0], self.die[2], 8400))
        y_grid = list(range(self.die[1], self.die[3], 8400))
        cells = len(x_grid) * len(y_grid)
        usage = {layer: [[0, 20] for _ in range(cells)] for layer in ("Metal2", "Metal3")}
        for name in ("VDD", "VSS"):
            if name not in self.nets:
                self.nets[name] = {"type": "POWER" if name == "VDD" else "GROUND", "dont_touch": False,
                                   "special": True, "pins": [], "routed": True, "wire_length": 0}
        return {
            "top": self.top,
            "dbu_per_micron": DBU,
            "die": list(self.die),
            "core": [self.x0, self.y0, self.die[2] - self.x0, self.die[3] - self.y0],
            "site": {"name": "CoreSite", "width": SITE_WIDTH, "height": ROW_HEIGHT},
            "rows": [dict(row) for row in self.rows],
            "masters": dict(self.masters),
            "instances": {name: dict(record) for name, record in self.instances.items()},
            "nets": {name: dict(record) for name, record in self.nets.items()},
            "blockages": list(self.blockages),
            "gcells": {"x": x_grid, "y": y_grid, "usage": usage},
            "digest": self.digest(),
        }


# CASES

def adder_layout():
    layout = Layout(top="adder", sites=115, rows=8)
    for name, row in (("ra_reg", 0), ("rb_reg", 1), ("rc_reg", 2)):
        layout.add(name, "sg13g2_dfrbpq_1", row, 0)
    layout.add("fa", "eco_fa_1", 1, 35)
    layout.add("n1", "sg13g2_nand2_1", 1, 55)
    layout.add("r1", "sg13g2_dfrbpq_1", 0, 55)
    layout.add("r2", "sg13g2_dfrbpq_1", 2, 55)
    for port in ("clk", "rst_n", "a", "b", "ci"):
        layout.port(port, "INPUT")
    for port in ("co", "q1", "q2", "y"):
        layout.port(port, "OUTPUT")

    flops = ("ra_reg", "rb_reg", "rc_reg", "r1", "r2")
    layout.net("clk", "clk", *(f"{flop}/CLK" for flop in flops))
    layout.net("rst_n", "rst_n", *(f"{flop}/RESET_B" for flop in flops))
    layout.net("a", "a", "ra_reg/D")
    layout.net("b", "b", "rb_reg/D")
    layout.net("ci", "ci", "rc_reg/D")
    layout.net("ra", "ra_reg/Q", "fa/A")
    layout.net("rb", "rb_reg/Q", "fa/B")
    layout.net("rc", "rc_reg/Q", "fa/CI")
    layout.net("co", "fa/CO", "r1/D", "n1/A", "co")
    layout.net("s", "fa/S", "r2/D", "n1/B")
    layout.net("q1", "r1/Q", "q1")
    layout.net("q2", "r2/Q", "q2")
    layout.net("y", "n1/Y", "y")
    return layout


def buffered_layout():
    """The adder with a buffer before r2, a buffer on the output y and a second load on n1."""
    layout = adder_layout()
    layout.add("b2", "sg13g2_buf_1", 2, 40)
    layout.add("b1", "sg13g2_buf_1", 1, 70)
    layout.add("r3", "sg13g2_dfrbpq_1", 3, 55)
    layout.fill(3, 0, 40)
    layout.net("s", "fa/S", "n1/B", "b2/A")
    layout.net("s_buf", "b2/X", "r2/D")
    layout.net("nd", "n1/Y", "b1/A", "r3/D")
    layout.net("y", "b1/X", "y")
    layout.nets["clk"]["pins"].append(["r3", "CLK"])
    layout.nets["rst_n"]["pins"].append(["r3", "RESET_B"])
    layout.port("q3", "OUTPUT")
    layout.net("q3", "r3/Q", "q3")
    return layout


# CONFIGURATION

def plain_config(directory, **changes):
    """A configuration made in memory, for code that reads only its limits and names."""
    directory = Path(directory)
    config = Config(
        path=directory / "eco.toml",
        top="block",
        odb=directory / "block.odb",
        netlist=directory / "block.v",
        corners=[Corner("slow", "slow", "max", [directory / "slow.lib"]),
                 Corner("fast", "fast", "min", [directory / "fast.lib"])],
        modes=[Mode("func", [directory / "func.sdc"])],
        rules=directory / "rules",
        cap_scale={"max": 1.12, "nom": 1.0, "min": 0.88},
        threads=2,
    )
    for key, value in changes.items():
        if not hasattr(config, key):
            raise AttributeError(f"Config has no field {key}")
        setattr(config, key, value)
    return config
