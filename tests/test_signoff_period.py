import importlib.util
import json
import re
import shutil
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = re.compile(r"([A-Za-z0-9_.]+)-([A-Za-z0-9_.]+)\.toml")

spec = importlib.util.spec_from_file_location("block_script", ROOT / "scripts" / "block.py")
block_script = importlib.util.module_from_spec(spec)
spec.loader.exec_module(block_script)


def read_toml(path, faults):
    try:
        return tomllib.loads(path.read_text())
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        faults.append(f"{path}: cannot be read ({error})")
        return None


def same_period(value, period):
    return isinstance(value, (str, int, float)) and not isinstance(value, bool) \
        and re.fullmatch(r"\d+(\.\d+)?", str(value)) is not None and float(value) == float(period)


def period_faults(root):
    """Each way in which signoff's files under root leave a block's frozen flow period."""
    faults = []
    signoff = root / "signoff"
    blocks = root / "blocks"
    configs = {}

    # SIGNOFF/DESIGN-SIZE.TOML
    for path in sorted(signoff.glob("*.toml")):
        match = CONFIG.fullmatch(path.name)
        if match and not path.name.endswith(".limits.toml"):
            configs[match.groups()] = path
    if not configs:
        faults.append(f"{signoff}: no DESIGN-SIZE.toml")

    # EVERY SIZE OF EVERY BLOCK HAS ONE
    designs = sorted(folder.name for folder in blocks.iterdir() if (folder / "block.toml").is_file()) \
        if blocks.is_dir() else []
    if not designs:
        faults.append(f"{blocks}: no block description")
    loaded = {}
    for design in designs:
        try:
            loaded[design] = block_script.load(design, blocks)
        except block_script.BlockError as error:
            faults.append(str(error))
            continue
        for size in loaded[design].sizes:
            if (design, size) not in configs:
                faults.append(f"{design} size {size}: no signoff/{design}-{size}.toml")

    for (design, size), path in configs.items():
        if design not in loaded or size not in loaded[design].sizes:
            faults.append(f"{path}: no block {design} of size {size}")
            continue
        try:
            period = loaded[design].period(size)
        except block_script.BlockError as error:
            faults.append(str(error))
            continue
        data = read_toml(path, faults)
        if data is None:
            continue

        # THE CONFIGURATION'S DEFAULT
        settings = data.get("vars")
        value = settings.get("period") if isinstance(settings, dict) else None
        if value is None:
            faults.append(f"{path}: sets no [vars] period (the flow's is {period} ns)")
        elif not same_period(value, period):
            faults.append(f"{path}: [vars] period is {value!r}, the flow's is {period} ns")

        # THE DESIGN FILE'S TARGET
        # period_ns is the bench's clock and is left alone.
        design_file = root / str(data.get("design"))
        try:
            clocks = json.loads(design_file.read_text())["clocks"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            faults.append(f"{path}: design file {design_file} gives no clocks ({error})")
            continue
        if not isinstance(clocks, list) or not clocks:
            faults.append(f"{design_file}: no clocks")
            continue
        for clock in clocks:
            target = clock.get("target_ns") if isinstance(clock, dict) else None
            if not same_period(target, period):
                port = clock.get("port") if isinstance(clock, dict) else clock
                faults.append(f"{design_file}: clock {port} target_ns is {target!r}, the flow's period is {period} ns")

    # NO OTHER FILE SETS IT
    # Included files add up in signoff, so a second setting would be a clash
    # or a second place to keep in step.
    for path in sorted(signoff.rglob("*.toml")):
        if path in configs.values():
            continue
        data = read_toml(path, faults)
        if data is not None and isinstance(data.get("vars"), dict) and "period" in data["vars"]:
            faults.append(f"{path}: sets [vars] period, which only signoff/DESIGN-SIZE.toml may")
    return faults


def test_signoff_periods_follow_the_flow():
    assert period_faults(ROOT) == []


# BAD INPUTS
def project_copy(tmp_path):
    """signoff/ copied, blocks/ linked, so that one file can be spoiled."""
    shutil.copytree(ROOT / "signoff", tmp_path / "signoff")
    (tmp_path / "blocks").symlink_to(ROOT / "blocks")
    return tmp_path


def replace(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def test_the_copy_passes(tmp_path):
    assert period_faults(project_copy(tmp_path)) == []


def test_wrong_period(tmp_path):
    root = project_copy(tmp_path)
    replace(root / "signoff" / "ldpc-full.toml", 'period = "5.6"', 'period = "10.0"')
    faults = period_faults(root)
    assert len(faults) == 1, faults
    assert "ldpc-full.toml: [vars] period is '10.0', the flow's is 5.6 ns" in faults[0]


def test_missing_period(tmp_path):
    root = project_copy(tmp_path)
    path = root / "signoff" / "fft2-ci.toml"
    path.write_text(re.sub(r"^period = .*\n", "", path.read_text(), flags=re.M))
    faults = period_faults(root)
    assert len(faults) == 1 and "fft2-ci.toml: sets no [vars] period (the flow's is 6.6 ns)" in faults[0], faults


def test_period_set_elsewhere(tmp_path):
    root = project_copy(tmp_path)
    with open(root / "signoff" / "variants" / "fft-ci-start.toml", "a") as file:
        file.write('\n[vars]\nperiod = "7.6"\n')
    faults = period_faults(root)
    assert len(faults) == 1 and "fft-ci-start.toml: sets [vars] period" in faults[0], faults


def test_wrong_target(tmp_path):
    root = project_copy(tmp_path)
    design = json.loads((ROOT / "blocks" / "fft" / "design-full.json").read_text())
    design["clocks"][1]["target_ns"] = 10.0
    (root / "fft-full.json").write_text(json.dumps(design))
    replace(root / "signoff" / "fft-full.toml", 'design = "blocks/fft/design-full.json"', 'design = "fft-full.json"')
    faults = period_faults(root)
    assert len(faults) == 1 and "clock hclk target_ns is 10.0, the flow's period is 9.6 ns" in faults[0], faults


def test_missing_configuration(tmp_path):
    root = project_copy(tmp_path)
    (root / "signoff" / "ldpc-full.toml").unlink()
    assert period_faults(root) == ["ldpc size full: no signoff/ldpc-full.toml"]


def test_configuration_without_block(tmp_path):
    root = project_copy(tmp_path)
    shutil.copy(root / "signoff" / "ldpc-ci.toml", root / "signoff" / "ldpc-tiny.toml")
    faults = period_faults(root)
    assert len(faults) == 1 and "ldpc-tiny.toml: no block ldpc of size tiny" in faults[0], faults
