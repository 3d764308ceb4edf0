import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The hold bar counts as the tool's round rank does, with the package of this
# checkout rather than one installed from elsewhere.
sys.path.insert(0, str(ROOT))
from sambalpuri_eco.rounds import counted_hold

VARIANTS = ("start", "baseline", "result")
SLOW = "slow"
NO_BAR = "not run, no bar here"
RECOVERY = 0.80
AREA_GROWTH = 0.03
JUDGE_FIELDS = ("wns", "tns", "setup_count", "hold_wns", "hold_tns", "hold_count", "slew_count", "cap_count",
                "fanout_count")
CHECK_STATUS = {"pass", "fail", "n/a", "error"}
ITEM_STATUS = {"pass", "fail", "n/a", "error"}
LOGIC_CHECKS = ("equiv", "frozen")
OWN_BAR_CHECKS = LOGIC_CHECKS + ("antenna",)
FIGURE = re.compile(r"\s*(?P<value>-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*(?P<unit>[A-Za-z%]*)"
                    r"\s*(?P<bound>\(at (?:least|most)\b)?")


class BarsError(Exception):
    pass


# INPUTS
def read_json(path):
    if not path.is_file():
        raise BarsError(f"{path}: does not exist")
    try:
        return json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise BarsError(f"{path}: cannot be read: {error}")


def entry(table, key, path, kind=dict):
    if not isinstance(table, dict) or key not in table:
        raise BarsError(f"{path}: no {key!r}")
    value = table[key]
    if not isinstance(value, kind) or isinstance(value, bool) and kind is not bool:
        raise BarsError(f"{path}: {key!r} is not a {kind.__name__ if isinstance(kind, type) else 'number'}")
    return value


def read_judge(path):
    data = read_json(path)
    if entry(data, "complete", path, bool) is not True:
        raise BarsError(f"{path}: the judge did not complete every run")
    scenarios = {}
    for run in entry(data, "runs", path, list):
        mode, corner = entry(run, "mode", path, str), entry(run, "corner", path, str)
        figures = entry(run, "figures", path)
        where = f"{path} ({mode}/{corner})"
        if (mode, corner) in scenarios:
            raise BarsError(f"{where}: timed twice")
        scenarios[(mode, corner)] = {key: entry(figures, key, where, (int, float)) for key in JUDGE_FIELDS}
    if not scenarios:
        raise BarsError(f"{path}: no runs")
    return scenarios


def read_signoff(path):
    data = read_json(path)
    checks = entry(data, "checks", path)
    for name, check in checks.items():
        where = f"{path} (check {name})"
        if entry(check, "status", where, str) not in CHECK_STATUS:
            raise BarsError(f"{where}: unknown status {check['status']!r}")
        names = set()
        for item in entry(check, "items", where, list):
            item_name = entry(item, "name", where, str)
            entry(item, "text", where, str)
            if entry(item, "status", where, str) not in ITEM_STATUS:
                raise BarsError(f"{where}: item {item_name} has unknown status {item['status']!r}")
            if item_name in names:
                raise BarsError(f"{where}: item {item_name} is listed twice")
            names.add(item_name)
    return {"path": path, "checks": checks, "figures": entry(data, "figures", path)}


def read_tool(path):
    data = read_json(path)
    unfixable = {}
    for item in entry(data, "violations", path, list):
        kind = entry(item, "kind", path, str)
        if kind == "hold" and item.get("reason") == "unfixable_hold":
            scenario = entry(item, "scenario", path, str)
            mode, colon, corner = scenario.partition(":")
            if not colon:
                raise BarsError(f"{path}: scenario {scenario!r} is not MODE:CORNER")
            unfixable[(mode, corner)] = unfixable.get((mode, corner), 0) + 1
    return unfixable


def read_inputs(build, block):
    inputs = {"judge": {}, "signoff": {}, "drc": {}}
    for variant in VARIANTS:
        name = f"{block}-{variant}"
        inputs["judge"][variant] = read_judge(build / "judge" / name / "judge.json")
        inputs["signoff"][variant] = read_signoff(build / "signoff" / name / "report.json")
        drc = build / "signoff" / f"{name}-drc" / "report.json"
        inputs["drc"][variant] = read_signoff(drc) if drc.exists() else None
    inputs["unfixable"] = read_tool(build / "eco" / block / "result" / "report.json")

    scenarios = inputs["judge"]["start"].keys()
    start_file = build / "judge" / f"{block}-start" / "judge.json"
    for variant in VARIANTS[1:]:
        if inputs["judge"][variant].keys() != scenarios:
            path = build / "judge" / f"{block}-{variant}" / "judge.json"
            raise BarsError(f"{path}: other modes or corners than the start's judge")
    if not any(corner == SLOW for _, corner in scenarios):
        raise BarsError(f"{start_file}: no corner {SLOW}")
    for mode, corner in inputs["unfixable"]:
        if (mode, corner) not in scenarios:
            raise BarsError(f"the tool reports unfixable hold in {mode}:{corner}, which the judge does not time")
    return inputs


# ITEMS
def figure(item, where):
    match = FIGURE.match(item["text"])
    if not match:
        raise BarsError(f"{where}: item {item['name']} has no leading figure: {item['text']!r}")
    return float(match["value"]), match["unit"], match["bound"] == "(at least"


def item_worse(before, after, where, reference_where):
    """Why a failing item is worse than it was, or None."""
    if before is None:
        return "fails, not in the reference"
    if before["status"] != "fail":
        return "fails, passed in the reference"
    if before["text"] == after["text"]:
        return None
    old, old_unit, _ = figure(before, reference_where)
    new, new_unit, at_least = figure(after, where)
    if old_unit != new_unit:
        raise BarsError(f"{where}: item {after['name']} is given in {new_unit!r} against {old_unit!r}")
    if new < old if at_least else new > old:
        return f"{new:g} against {old:g} {new_unit}".rstrip()
    return None


def check_worse(reference, report, name):
    """The items of a check that are worse in the report than in the reference."""
    where = f"{report['path']} (check {name})"
    if name not in report["checks"]:
        raise BarsError(f"{report['path']}: no check {name}")
    if name not in reference["checks"]:
        raise BarsError(f"{reference['path']}: no check {name}")
    check, earlier = report["checks"][name], reference["checks"][name]
    for source, data in ((report, check), (reference, earlier)):
        if data["status"] == "error" or any(item["status"] == "error" for item in data["items"]):
            raise BarsError(f"{source['path']}: check {name} could not run")
    before = {item["name"]: item for item in earlier["items"]}
    after = {item["name"]: item for item in check["items"]}
    missing = sorted(set(before) - set(after))
    if missing:
        raise BarsError(f"{where}: item {missing[0]} is missing")
    found = []
    for item_name, item in after.items():
        if item["status"] == "fail":
            reason = item_worse(before.get(item_name), item, where, f"{reference['path']} (check {name})")
            if reason:
                found.append(f"{name} {item_name}: {reason} ({item['text']})")
    return found


def check_state(report, name):
    if report is None:
        return "not run"
    check = report["checks"].get(name)
    if check is None:
        return "not run"
    failing = sum(item["status"] == "fail" for item in check["items"])
    if check["status"] == "error":
        return "error"
    return f"fail ({failing})" if failing else check["status"]


# BARS
def clamped(value):
    return min(value, 0.0)


def signoff_figure(report, key):
    value = entry(report["figures"], key, report["path"], (int, float))
    return float(value)


def leading_figure(report, check, item_name):
    where = f"{report['path']} (check {check})"
    items = {item["name"]: item for item in entry(report["checks"], check, report["path"])["items"]}
    if item_name not in items:
        raise BarsError(f"{where}: no item {item_name}")
    return figure(items[item_name], where)[0]


def bars(inputs, drc_required):
    judge, signoff, drc, unfixable = inputs["judge"], inputs["signoff"], inputs["drc"], inputs["unfixable"]
    rows, notes = [], []

    def row(bar, where, figures, verdict):
        rows.append([bar, where, *figures, verdict])

    def met(flag):
        return "met" if flag else "not met"

    scenarios = list(judge["start"])

    # HOLD, SLEW AND CAPACITANCE
    for scenario in scenarios:
        counts = [judge[variant][scenario]["hold_count"] for variant in VARIANTS]
        excused = unfixable.get(scenario, 0)
        result = f"{counts[2]} ({excused} unfixable)" if excused else str(counts[2])
        left = counted_hold({scenario: counts[2]}, unfixable)[scenario]
        row("hold", "/".join(scenario), [str(counts[0]), str(counts[1]), result], met(left == 0))
    for scenario in scenarios:
        figures = [(judge[variant][scenario]["slew_count"], judge[variant][scenario]["cap_count"])
                   for variant in VARIANTS]
        row("slew / capacitance", "/".join(scenario), [f"{slew} / {cap}" for slew, cap in figures],
            met(figures[2] == (0, 0)))

    # SETUP
    for scenario in scenarios:
        if scenario[1] != SLOW:
            continue
        start, baseline, result = (judge[variant][scenario]["tns"] for variant in VARIANTS)
        if start < 0:
            recovered = (start - clamped(result)) / start
            text = f"{result:.3f} ({100 * recovered:.0f}%)"
            flag = recovered >= RECOVERY - 1e-9
        else:
            text, flag = f"{result:.3f}", result >= 0
        row("slow TNS, 80% recovered", "/".join(scenario), [f"{start:.3f}", f"{baseline:.3f}", text], met(flag))
    for scenario in scenarios:
        values = [judge[variant][scenario]["wns"] for variant in VARIANTS]
        row("WNS no worse than start", "/".join(scenario), [f"{value:.3f}" for value in values],
            met(clamped(values[2]) >= clamped(values[0]) - 1e-9))

    # AREA
    start_area, baseline_area, result_area = (signoff_figure(signoff[variant], "cell_area_um2") for variant in VARIANTS)
    growth = result_area / start_area - 1.0
    row("cell area, +3% at most", "um2", [f"{start_area:,.0f}", f"{baseline_area:,.0f}",
                                         f"{result_area:,.0f} ({100 * growth:+.1f}%)"],
        met(growth <= AREA_GROWTH + 1e-12))

    # ROUTER AND ANTENNA
    router = [signoff_figure(signoff[variant], "router_violations") for variant in VARIANTS]
    row("router violations", "signoff", [f"{value:g}" for value in router], met(router[2] <= router[1]))
    antenna = [leading_figure(signoff[variant], "antenna", "nets") for variant in VARIANTS]
    row("antenna violations", "nets", [f"{value:g}" for value in antenna], met(antenna[2] <= antenna[1]))

    # LOGIC
    states = [", ".join(check_state(signoff[variant], name) for name in LOGIC_CHECKS) for variant in VARIANTS]
    for name in LOGIC_CHECKS:
        if name not in signoff["result"]["checks"]:
            raise BarsError(f"{signoff['result']['path']}: no check {name}")
    logic = all(signoff["result"]["checks"][name]["status"] == "pass" for name in LOGIC_CHECKS)
    row("logic", " and ".join(LOGIC_CHECKS), states, met(logic))

    # OTHER CHECKS
    names = sorted(set(signoff["baseline"]["checks"]) | set(signoff["result"]["checks"]))
    for name in names:
        if name in OWN_BAR_CHECKS:
            continue
        worse = check_worse(signoff["baseline"], signoff["result"], name)
        notes += worse
        row("check no worse than baseline", name, [check_state(signoff[variant], name) for variant in VARIANTS],
            met(not worse))

    # DRC
    states = [check_state(drc[variant], "drc") for variant in VARIANTS]
    for variant in VARIANTS:
        if drc[variant] is not None and "drc" not in drc[variant]["checks"]:
            raise BarsError(f"{drc[variant]['path']}: no check drc")
    if drc["baseline"] is None or drc["result"] is None:
        verdict = "not run" if drc_required else NO_BAR
    else:
        worse = check_worse(drc["baseline"], drc["result"], "drc")
        notes += worse
        verdict = met(not worse)
    row("DRC no worse than baseline", "kit deck", states, verdict)
    return rows, notes


# REPORT
def table(rows):
    header = ["bar", "where", *VARIANTS, "verdict"]
    widths = [max(len(line[column]) for line in [header, *rows]) for column in range(len(header))]

    def line(cells):
        return "| " + " | ".join(cell.ljust(width) for cell, width in zip(cells, widths)) + " |"

    rule = "|" + "|".join("-" * (width + 2) for width in widths) + "|"
    return "\n".join([line(header), rule, *(line(cells) for cells in rows)])


def name(text):
    if not re.fullmatch(r"[A-Za-z0-9_.]+", text):
        raise argparse.ArgumentTypeError(f"{text!r} is not a name")
    return text


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Judge the ECO result of a block against the specification's bars.")
    parser.add_argument("--design", default="fft", type=name)
    parser.add_argument("--size", "--block", required=True, type=name)
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder with judge/, signoff/ and eco/")
    options = parser.parse_args(arguments)

    block = f"{options.design}-{options.size}"
    drc_required = (ROOT / "signoff" / f"{block}-decks.toml").is_file()
    try:
        rows, notes = bars(read_inputs(options.build, block), drc_required)
    except BarsError as error:
        print(f"bars: error: {error}", file=sys.stderr)
        return 2

    print(table(rows))
    if notes:
        print("\nItems worse than the baseline:")
        for note in notes:
            print(f"- {note}")
    missed = [f"{cells[0]} {cells[1]}" for cells in rows if cells[-1] in ("not met", "not run")]
    judged = [cells for cells in rows if cells[-1] != NO_BAR]
    print(f"\nbars {block}: {len(judged) - len(missed)} of {len(judged)} met"
          + (f"; missed: {', '.join(missed)}" if missed else ""))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
