import json
import re

import pytest

from conftest import write_config
from layouts import adder_layout
from sambalpuri_eco.design import Design
from sambalpuri_eco.library import Library
from sambalpuri_eco.config import load_config

DUMP_KEYS = {"top", "dbu_per_micron", "die", "core", "site", "rows", "masters", "instances", "nets",
             "blockages", "gcells", "digest"}


# LOADS AND DRIVERS

def test_physical_loads_of_the_carry_net_leave_out_the_other_output():
    design = Design.from_dump(adder_layout().dump())

    loads = design.physical_loads("co")

    assert sorted(loads) == sorted(["r1/D", "n1/A", "co"])
    assert "fa/S" not in loads
    assert "fa/CO" not in loads


def test_physical_loads_are_instance_inputs_and_output_ports_only():
    design = Design.from_dump(adder_layout().dump())

    assert sorted(design.physical_loads("s")) == ["n1/B", "r2/D"]
    assert design.physical_loads("a") == ["ra_reg/D"]
    assert sorted(design.physical_loads("clk")) == sorted(
        f"{flop}/CLK" for flop in ("ra_reg", "rb_reg", "rc_reg", "r1", "r2"))


def test_driver_and_net_lookup():
    design = Design.from_dump(adder_layout().dump())

    assert design.driver("co") == "fa/CO"
    assert design.driver("s") == "fa/S"
    assert design.driver("a") == "a"
    assert design.net_of("n1", "A") == "co"
    assert design.net_of("fa", "S") == "s"
    assert design.net_of("r2", "D") == "s"


def test_dump_fields_are_kept():
    dump = adder_layout().dump()

    design = Design.from_dump(dump)

    assert design.dbu == 1000
    assert design.digest == dump["digest"]
    assert len(design.rows) == 8
    assert set(design.instances) == set(dump["instances"])
    assert {"co", "s", "clk"} <= set(design.nets)
    assert "eco_fa_1" in design.masters
    assert design.site["width"] == 480 and design.site["height"] == 3780


# AREA

def test_cell_area_counts_standard_cells_without_fill_or_macros():
    layout = adder_layout()
    layout.macro("mem", "eco_ram", 20000, 20000, [4800, 3780, 4800, 3780])
    layout.fill(3, 0, 40)
    design = Design.from_dump(layout.dump())

    expected = sum(layout.masters[record["master"]]["area_um2"]
                   for name, record in layout.instances.items()
                   if record["master"] != "eco_ram" and not record["master"].startswith("sg13g2_fill"))

    assert design.cell_area_um2() == pytest.approx(expected, rel=1e-6)


# CLOCK NETS

def test_clock_net_by_type():
    layout = adder_layout()
    layout.nets["clk"]["type"] = "CLOCK"
    design = Design.from_dump(layout.dump())

    assert design.is_clock_net("clk")
    assert not design.is_clock_net("co")
    assert not design.is_clock_net("rst_n")


def test_clock_net_by_liberty_clock_pins(kit):
    library = Library.from_liberty(kit.corner_liberty("slow"))
    design = Design.from_dump(adder_layout().dump(), library)

    assert design.is_clock_net("clk")
    assert not design.is_clock_net("s")


# DUMP FROM THE DATABASE

@pytest.fixture(scope="module")
def adder_dump(build_case, kit, tmp_path_factory):
    from sambalpuri_eco.dump import dump_design

    case = build_case("adder")
    directory = tmp_path_factory.mktemp("adder-dump")
    config = load_config(write_config(directory / "eco.toml", case, kit, directory / "out"))
    dump_design(config, case.odb, directory / "design.json")
    return json.loads((directory / "design.json").read_text())


@pytest.mark.openroad
def test_dump_has_every_section(adder_dump):
    assert DUMP_KEYS <= set(adder_dump)
    assert adder_dump["top"] == "adder"
    assert adder_dump["dbu_per_micron"] == 1000
    assert adder_dump["site"]["width"] == 480
    assert adder_dump["site"]["height"] == 3780
    assert re.fullmatch(r"sha256:[0-9a-f]{64}", adder_dump["digest"])


@pytest.mark.openroad
def test_dump_of_the_multi_output_cell(adder_dump):
    pins = adder_dump["masters"]["eco_fa_1"]["pins"]
    assert pins["CO"]["direction"] == "OUTPUT"
    assert pins["S"]["direction"] == "OUTPUT"
    assert sorted(map(tuple, adder_dump["nets"]["co"]["pins"])) == sorted(
        [("fa", "CO"), ("r1", "D"), ("n1", "A"), ("PIN", "co")])
    assert adder_dump["nets"]["co"]["routed"]
    assert adder_dump["nets"]["co"]["wire_length"] > 0

    design = Design.from_dump(adder_dump)
    assert sorted(design.physical_loads("co")) == sorted(["r1/D", "n1/A", "co"])
    assert design.driver("co") == "fa/CO"


@pytest.mark.openroad
def test_dump_marks_fill_and_placement(adder_dump):
    fills = [name for name, record in adder_dump["instances"].items()
             if record["master"].startswith("sg13g2_fill")]
    assert fills, "the case is filled after routing"
    assert adder_dump["instances"]["fa"]["status"] == "PLACED"
    x0, y0, x1, y1 = adder_dump["instances"]["fa"]["bbox"]
    assert (x0, y0, x1 - x0, y1 - y0) == (19200, 7560, 4800, 3780)


@pytest.mark.openroad
def test_dump_keeps_macro_halo(build_case, kit, tmp_path):
    from sambalpuri_eco.dump import dump_design

    case = build_case("ram")
    config = load_config(write_config(tmp_path / "eco.toml", case, kit, tmp_path / "out"))

    dump_design(config, case.odb, tmp_path / "design.json")
    dump = json.loads((tmp_path / "design.json").read_text())

    memory = dump["instances"]["mem"]
    assert dump["masters"]["eco_ram"]["class"] == "BLOCK"
    assert memory["halo"] == [4800, 3780, 4800, 3780]
    assert memory["bbox"] == [24000, 18900, 52800, 41580]
    assert memory["status"] in ("FIRM", "FIXED", "LOCKED")


@pytest.mark.openroad
def test_digest_is_stable_and_follows_placement(build_case, kit, tmp_path):
    from sambalpuri_eco.dump import dump_design

    start = build_case("ram")
    moved = build_case("ram", variant="moved", edit_def=move_macro)
    config = load_config(write_config(tmp_path / "eco.toml", start, kit, tmp_path / "out"))

    dump_design(config, start.odb, tmp_path / "first.json")
    dump_design(config, start.odb, tmp_path / "second.json")
    dump_design(config, moved.odb, tmp_path / "moved.json")
    first, second, other = (json.loads((tmp_path / f"{name}.json").read_text())["digest"]
                            for name in ("first", "second", "moved"))

    assert first == second
    assert first != other


def move_macro(def_text):
    return def_text.replace("- mem eco_ram + FIXED ( 24000 18900 ) N",
                            "- mem eco_ram + FIXED ( 24960 18900 ) N")
