import json

import pytest

from conftest import write_config
from layouts import ROW_HEIGHT, SITE_WIDTH, Layout, plain_config
from sambalpuri_eco.config import load_config
from sambalpuri_eco.design import Design
from sambalpuri_eco.sites import SiteMap

# The macro sits 120 sites in and 12 rows up; its halo reaches 84 sites and 10 rows out,
# so the rows below the halo end at y = 11340 and its pin D lies 37.8 um above them.
MACRO_X = 2400 + 120 * SITE_WIDTH
MACRO_Y = 3780 + 12 * ROW_HEIGHT
HALO = [84 * SITE_WIDTH, 10 * ROW_HEIGHT, 84 * SITE_WIDTH, 10 * ROW_HEIGHT]
HALO_BOX = [MACRO_X - HALO[0], MACRO_Y - HALO[1], MACRO_X + 28800 + HALO[2], MACRO_Y + 22680 + HALO[3]]
PIN_D = (MACRO_X + 9600, MACRO_Y)
BUFFER_SITES = 4


def macro_layout(cut=True):
    layout = Layout(sites=300, rows=40)
    layout.macro("mem", "eco_ram", MACRO_X, MACRO_Y, HALO)
    if cut:
        layout.cut_rows(HALO_BOX)
    return layout


def site_map(layout, tmp_path, **limits):
    return SiteMap(Design.from_dump(layout.dump()), plain_config(tmp_path, **limits))


def row_index(layout, y, x):
    for index, row in enumerate(layout.rows):
        x0, y0 = row["origin"]
        if y0 == y and x0 <= x < x0 + row["sites"] * SITE_WIDTH:
            return index
    raise AssertionError(f"no row at ({x}, {y})")


def run_states(layout, tmp_path, x, y, width):
    """States before any search: find may reserve the run it returns."""
    sites = site_map(layout, tmp_path)
    index = row_index(layout, y, x)
    first = (x - layout.rows[index]["origin"][0]) // SITE_WIDTH
    return [sites.state(index, first + step) for step in range(width)]


def outside(box, x, y, width):
    return x + width * SITE_WIDTH <= box[0] or x >= box[2] or y + ROW_HEIGHT <= box[1] or y >= box[3]


# STATES

def test_site_states_free_fill_taken(tmp_path):
    layout = Layout(sites=60, rows=4)
    layout.add("u1", "sg13g2_buf_4", 1, 10)
    layout.fill(1, 20, 6)
    sites = site_map(layout, tmp_path)

    assert [sites.state(1, site) for site in range(10, 18)] == ["taken"] * 8
    assert [sites.state(1, site) for site in range(20, 26)] == ["fill"] * 6
    assert sites.state(1, 9) == "free"
    assert sites.state(1, 18) == "free"
    assert sites.state(0, 10) == "free"


def test_macro_halo_and_hard_blockage_are_taken(tmp_path):
    layout = macro_layout(cut=False)
    layout.blockage([2400, 3780 + 30 * ROW_HEIGHT, 2400 + 10 * SITE_WIDTH, 3780 + 31 * ROW_HEIGHT])
    sites = site_map(layout, tmp_path)

    halo_first_site = (HALO_BOX[0] - 2400) // SITE_WIDTH
    halo_last_site = (HALO_BOX[2] - 2400) // SITE_WIDTH - 1
    halo_first_row = (HALO_BOX[1] - 3780) // ROW_HEIGHT
    assert sites.state(halo_first_row, halo_first_site) == "taken"
    assert sites.state(halo_first_row, halo_last_site) == "taken"
    assert sites.state(12, 140) == "taken"
    assert sites.state(halo_first_row - 1, halo_first_site) == "free"
    assert sites.state(halo_first_row, halo_first_site - 1) == "free"
    assert sites.state(30, 0) == "taken"
    assert sites.state(30, 10) == "free"


# SEARCH BESIDE A MACRO

def test_target_in_the_halo_finds_the_nearest_row_site_outside(tmp_path):
    layout = macro_layout(cut=True)
    sites = site_map(layout, tmp_path)

    found = sites.find(PIN_D, BUFFER_SITES, radius_um=20, limit_um=60)

    assert found is not None
    x, y, orient = found
    assert y == HALO_BOX[1] - ROW_HEIGHT
    assert abs(x - PIN_D[0]) <= (BUFFER_SITES + 1) * SITE_WIDTH
    assert outside(HALO_BOX, x, y, BUFFER_SITES)
    assert orient == layout.rows[row_index(layout, y, x)]["orient"]


def test_radius_counts_from_the_nearest_row_site(tmp_path):
    layout = macro_layout(cut=True)
    sites = site_map(layout, tmp_path)

    # The pin is 37.8 um from every row: a radius and limit of 10 um still reach the site below.
    found = sites.find(PIN_D, BUFFER_SITES, radius_um=10, limit_um=10)

    assert found is not None
    x, y, _ = found
    assert y == HALO_BOX[1] - ROW_HEIGHT
    assert abs(x - PIN_D[0]) <= (BUFFER_SITES + 1) * SITE_WIDTH


def test_config_limits_are_the_default_search(tmp_path):
    layout = macro_layout(cut=True)
    sites = site_map(layout, tmp_path, search_radius_um=5.0, search_limit_um=10.0)

    found = sites.find(PIN_D, BUFFER_SITES)

    assert found is not None
    assert found[1] == HALO_BOX[1] - ROW_HEIGHT


def test_rows_under_the_halo_are_never_chosen(tmp_path):
    layout = macro_layout(cut=False)
    sites = site_map(layout, tmp_path)

    found = sites.find(PIN_D, BUFFER_SITES, radius_um=20, limit_um=60)

    assert found is not None
    x, y, _ = found
    assert outside(HALO_BOX, x, y, BUFFER_SITES)
    assert y == HALO_BOX[1] - ROW_HEIGHT
    assert abs(x - PIN_D[0]) <= (BUFFER_SITES + 1) * SITE_WIDTH


def test_nothing_past_the_limit(tmp_path):
    layout = macro_layout(cut=True)
    # Both rows below the halo are blocked: the nearest free sites are about 50 um to the
    # side of the nearest row site, left of the halo.
    layout.blockage([2400, 3780, 2400 + 300 * SITE_WIDTH, 3780 + 2 * ROW_HEIGHT])
    sites = site_map(layout, tmp_path)

    assert sites.find(PIN_D, BUFFER_SITES, radius_um=20, limit_um=40) is None

    found = sites.find(PIN_D, BUFFER_SITES, radius_um=20, limit_um=60)
    assert found is not None
    x, y, _ = found
    assert outside(HALO_BOX, x, y, BUFFER_SITES)
    assert y >= 3780 + 2 * ROW_HEIGHT
    assert all(state in ("free", "fill") for state in run_states(layout, tmp_path, x, y, BUFFER_SITES))


def test_fill_sites_can_be_chosen(tmp_path):
    layout = macro_layout(cut=True)
    below = HALO_BOX[1] - ROW_HEIGHT
    row = row_index(layout, below, PIN_D[0])
    layout.fill(row, 0, layout.rows[row]["sites"])
    sites = site_map(layout, tmp_path)

    found = sites.find(PIN_D, BUFFER_SITES, radius_um=20, limit_um=60)

    assert found is not None
    x, y, _ = found
    assert y == below
    assert abs(x - PIN_D[0]) <= (BUFFER_SITES + 1) * SITE_WIDTH
    assert set(run_states(layout, tmp_path, x, y, BUFFER_SITES)) == {"fill"}


def test_search_skips_taken_sites_beside_the_target(tmp_path):
    layout = Layout(sites=80, rows=6)
    for site in range(0, 80, 8):
        layout.add(f"u{site}", "sg13g2_buf_4", 2, site)
    layout.add("free_gap_filler", "sg13g2_buf_2", 1, 40)
    sites = site_map(layout, tmp_path)
    target = layout.site_xy(2, 41)

    found = sites.find(target, BUFFER_SITES, radius_um=20, limit_um=60)

    assert found is not None
    x, y, _ = found
    assert all(state in ("free", "fill") for state in run_states(layout, tmp_path, x, y, BUFFER_SITES))
    assert abs(y - target[1]) == ROW_HEIGHT


# SEARCH ON A ROUTED CASE

@pytest.mark.openroad
def test_site_beside_the_ram_pin_in_a_routed_case(build_case, kit, tmp_path):
    from sambalpuri_eco.dump import dump_design

    case = build_case("ram")
    config = load_config(write_config(tmp_path / "eco.toml", case, kit, tmp_path / "out"))
    dump_design(config, case.odb, tmp_path / "design.json")
    design = Design.from_dump(json.loads((tmp_path / "design.json").read_text()))
    sites = SiteMap(design, config)

    found = sites.find((24000 + 9600, 18900), BUFFER_SITES, radius_um=5, limit_um=10)

    assert found is not None
    x, y, _ = found
    assert outside([19200, 15120, 57600, 45360], x, y, BUFFER_SITES)
    assert y in (7560, 11340)
    assert abs(x - 33600) <= 20 * SITE_WIDTH


@pytest.mark.openroad
def test_fill_of_a_routed_case_is_marked_fill(build_case, kit, tmp_path):
    from sambalpuri_eco.dump import dump_design

    case = build_case("adder")
    config = load_config(write_config(tmp_path / "eco.toml", case, kit, tmp_path / "out"))
    dump_design(config, case.odb, tmp_path / "design.json")
    dump = json.loads((tmp_path / "design.json").read_text())
    sites = SiteMap(Design.from_dump(dump), config)

    filler = next(record for record in dump["instances"].values()
                  if record["master"].startswith("sg13g2_fill"))
    x, y = filler["bbox"][:2]
    row = next(index for index, record in enumerate(dump["rows"])
               if record["origin"][1] == y and record["origin"][0] <= x)
    site = (x - dump["rows"][row]["origin"][0]) // dump["rows"][row]["step"]
    assert sites.state(row, site) == "fill"
    fa_x, fa_y = dump["instances"]["fa"]["bbox"][:2]
    fa_row = next(index for index, record in enumerate(dump["rows"]) if record["origin"][1] == fa_y)
    assert sites.state(fa_row, (fa_x - dump["rows"][fa_row]["origin"][0]) // 480) == "taken"
