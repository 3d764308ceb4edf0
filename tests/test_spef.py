import re

import pytest

from conftest import CASES, run_cli, run_openroad, write_config
from test_inputs import assert_bad_input

UNSCALED = {"max": 1.0, "nom": 1.0, "min": 1.0}


def extract(case, kit, directory):
    spef = directory / f"{case.name}.spef"
    run_openroad(CASES / "extract.tcl", directory, {
        "SPEF_ODB": str(case.odb), "SPEF_RULES": str(kit.rules), "SPEF_OUT": str(spef)},
        log_name="extract.log")
    return spef


def scale_spef(source, target, factor):
    """Scales every capacitance: the total of each net and each line of its CAP section."""
    lines = []
    section = None
    for line in source.read_text().splitlines():
        words = line.split()
        if line.startswith("*D_NET"):
            words[2] = f"{float(words[2]) * factor:.6g}"
            line = " ".join(words)
        elif line.startswith("*"):
            section = words[0]
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words)
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return target


UNITS_PF = {"PF": 1.0, "FF": 1e-3}


def net_totals(spef):
    """Total capacitance of each net in pF, by name; the unit line may carry a scale."""
    names = {}
    totals = {}
    unit = 1.0
    for line in spef.read_text().splitlines():
        if line.startswith("*C_UNIT"):
            _, value, name = line.split()
            unit = float(value) * UNITS_PF[name.upper()]
        match = re.match(r"(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
        if line.startswith("*D_NET"):
            _, name, total = line.split()
            totals[names.get(name, name)] = float(total) * unit
    return totals


def spread_cells(def_text):
    return (def_text
            .replace("- n1 sg13g2_nand2_1 + PLACED ( 28800 7560 ) FS ;", "- n1 sg13g2_nand2_1 + PLACED ( 52800 26460 ) N ;")
            .replace("- r1 sg13g2_dfrbpq_1 + PLACED ( 28800 3780 ) N ;", "- r1 sg13g2_dfrbpq_1 + PLACED ( 40320 30240 ) FS ;"))


@pytest.fixture(scope="module")
def spefs(build_case, kit, tmp_path_factory):
    directory = tmp_path_factory.mktemp("spef")
    start = build_case("adder")
    spread = build_case("adder", variant="spread", edit_def=spread_cells)
    own = extract(start, kit, directory)
    other = extract(spread, kit, directory / "spread")
    return {"start": start, "own": own, "scaled": scale_spef(own, directory / "scaled.spef", 1.14),
            "other": other}


def spef_config(tmp_path, case, kit, slow_spef, fast_spef, cap_scale=None):
    corners = [
        {"name": "slow", "role": "slow", "rc": "max", "liberty": kit.corner_liberty("slow"), "spef": slow_spef},
        {"name": "fast", "role": "fast", "rc": "min", "liberty": kit.corner_liberty("fast"), "spef": fast_spef},
    ]
    return write_config(tmp_path / "eco.toml", case, kit, tmp_path / "out", corners=corners,
                        sections={"extraction": {"cap_scale": cap_scale or UNSCALED}})


@pytest.mark.openroad
def test_premise_the_scaled_spef_moves_some_net_past_the_floor(spefs):
    own = net_totals(spefs["own"])
    scaled = net_totals(spefs["scaled"])
    other = net_totals(spefs["other"])

    assert set(own) == set(scaled) == set(other)
    assert max(scaled[net] - own[net] for net in own) > 0.0005 * 1.2
    assert max(abs(other[net] - own[net]) for net in own) > 0.0005 * 1.2


@pytest.mark.openroad
def test_own_extraction_passes_check(spefs, kit, tmp_path):
    config = spef_config(tmp_path, spefs["start"], kit, spefs["own"], spefs["own"])

    result = run_cli("check", config)

    assert result.returncode == 0, result.stderr


@pytest.mark.openroad
def test_spef_with_the_corner_scale_passes_check(spefs, kit, tmp_path):
    slow = scale_spef(spefs["own"], tmp_path / "slow.spef", 1.12)
    fast = scale_spef(spefs["own"], tmp_path / "fast.spef", 0.88)
    config = spef_config(tmp_path, spefs["start"], kit, slow, fast, cap_scale={"max": 1.12, "nom": 1.0, "min": 0.88})

    result = run_cli("check", config)

    assert result.returncode == 0, result.stderr


@pytest.mark.openroad
def test_spef_scaled_by_114_is_refused(spefs, kit, tmp_path):
    config = spef_config(tmp_path, spefs["start"], kit, spefs["scaled"], spefs["own"])

    assert_bad_input(run_cli("check", config), tmp_path / "out", spefs["scaled"])


@pytest.mark.openroad
def test_spef_of_another_routing_is_refused(spefs, kit, tmp_path):
    config = spef_config(tmp_path, spefs["start"], kit, spefs["own"], spefs["other"])

    assert_bad_input(run_cli("check", config), tmp_path / "out", spefs["other"])


@pytest.mark.openroad
def test_spef_of_another_design_is_refused(spefs, build_case, kit, tmp_path):
    ram_spef = extract(build_case("ram"), kit, tmp_path / "ram")
    config = spef_config(tmp_path, spefs["start"], kit, ram_spef, spefs["own"])

    assert_bad_input(run_cli("check", config), tmp_path / "out", ram_spef)


@pytest.mark.openroad
def test_spef_is_refused_by_analyze_too(spefs, kit, tmp_path):
    config = spef_config(tmp_path, spefs["start"], kit, spefs["own"], spefs["scaled"])

    assert_bad_input(run_cli("analyze", config), tmp_path / "out", spefs["scaled"])


# COMPARISON AND SCALING

def comparison_faults(given, ours):
    from sambalpuri_eco.errors import InputError
    from sambalpuri_eco.extract import compare_spef

    try:
        return compare_spef(given, ours, 2.0)
    except InputError as error:
        return [error.fault]


@pytest.mark.openroad
def test_compare_spef_accepts_the_same_extraction(spefs):
    assert not comparison_faults(spefs["own"], spefs["own"])


@pytest.mark.openroad
def test_compare_spef_refuses_a_scaled_spef(spefs):
    assert comparison_faults(spefs["scaled"], spefs["own"])


@pytest.mark.openroad
def test_compare_spef_refuses_another_routing(spefs):
    assert comparison_faults(spefs["other"], spefs["own"])


@pytest.mark.openroad
def test_extraction_scales_capacitance_per_corner(spefs, kit, tmp_path):
    from sambalpuri_eco.config import load_config
    from sambalpuri_eco.extract import extract as extract_corners

    config = load_config(write_config(tmp_path / "eco.toml", spefs["start"], kit, tmp_path / "out"))

    written = extract_corners(config, spefs["start"].odb, tmp_path / "spef")

    own = net_totals(spefs["own"])
    for corner, factor in (("slow", 1.12), ("fast", 0.88)):
        totals = net_totals(written[corner])
        assert set(totals) == set(own)
        for net, value in own.items():
            assert totals[net] == pytest.approx(value * factor, rel=0.01, abs=1e-6), f"{corner} {net}"
