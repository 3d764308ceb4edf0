import json
from pathlib import Path

from .plan.bound import group_name, setup_bounds
from .rounds import RECOVERY, SUMMARY_KEYS, counted_hold, negative, round_entry

REASONS = ("unfixable_hold", "no_room", "dont_touch", "port_buffer", "area_budget", "setup_trade", "port_skew",
           "clock_slew", "round_limit", "regressed", "no_candidate", "out_of_reach")
KIND_ORDER = {"hold": 0, "slew": 1, "cap": 2, "fanout": 3, "setup": 4, "antenna": 5, "open": 6}


def name_of(scenario):
    return scenario if isinstance(scenario, str) else scenario.name


# VIOLATIONS

def collect_violations(timers):
    violations = []
    for check in ("hold", "setup"):
        for scenario, items in timers.endpoints(check, 0.0).items():
            for pin, slack in items:
                if slack < 0:
                    violations.append({"kind": check, "scenario": name_of(scenario), "pin": pin,
                                       "slack_ns": round(float(slack), 4)})
    for scenario, items in timers.electrical().items():
        for item in items:
            violations.append({"kind": item["kind"], "scenario": name_of(scenario), "pin": item["pin"],
                               "net": item.get("net"), "value": item.get("value"), "limit": item.get("limit")})
    violations.sort(key=lambda item: (KIND_ORDER.get(item["kind"], 9), item["scenario"], item["pin"]))
    return violations


def attach_bounds(violations, timers, design, library, config, libraries=None, changes=()):
    """Gives every setup violation at a slow corner its endpoint's bound and its capture group."""
    roles = {corner.name: corner.role for corner in config.corners}
    slow = {scenario.name for scenario in timers.scenarios if roles.get(scenario.corner) == "slow"}
    chosen = [item for item in violations if item["kind"] == "setup" and item["scenario"] in slow]
    if not chosen:
        return violations
    bounds = setup_bounds(timers, design, library, config, [item["pin"] for item in chosen],
                          libraries=libraries, changes=changes)
    for item in chosen:
        bound = bounds.get(item["pin"])
        if bound is not None:
            item["bound"] = bound.figures()
            item["group"] = group_name(bound.capture)
    return violations


def antenna_violations(nets):
    """Antenna violations that apply left on dont-touch nets, whose diodes it refused."""
    return [{"kind": "antenna", "scenario": "", "pin": net, "net": net, "reason": "dont_touch"} for net in nets]


def unreached_pins(directory):
    """Pins that apply's router left off their nets' wires, as apply.json in directory lists them."""
    path = Path(directory) / "apply.json"
    if not path.is_file():
        return []
    return list(json.loads(path.read_text())["unreached_pins"])


def open_violations(pins):
    violations = []
    for item in pins:
        net, pin = item.split(" ", 1)
        violations.append({"kind": "open", "scenario": "", "pin": pin, "net": net})
    return violations


def unresolved_index(unresolved):
    exact = {}
    by_pin = {}
    for item in unresolved:
        scenario = item.get("scenario")
        if scenario is None and "mode" in item:
            scenario = f"{item['mode']}:{item['corner']}"
        key = (item["kind"], name_of(scenario) if scenario else None, item["pin"])
        exact[key] = item
        by_pin.setdefault((item["kind"], item["pin"]), item)
    return exact, by_pin


def target_pins(targets):
    found = set()
    for target in targets:
        kind, _, _, pin = target.split(":", 3)
        found.add((kind, pin))
    return found


def assign_reasons(violations, unresolved, regressed, stop_reason):
    exact, by_pin = unresolved_index(unresolved)
    regressed_pins = target_pins(regressed)
    for violation in violations:
        item = exact.get((violation["kind"], violation["scenario"], violation["pin"]))
        item = item or by_pin.get((violation["kind"], violation["pin"]))
        if item is not None:
            violation["reason"] = item["reason"] if item["reason"] in REASONS else "no_candidate"
            figures = dict(item.get("figures") or {})
            if item["reason"] not in REASONS:
                figures["planner_reason"] = item["reason"]
            if figures:
                violation["figures"] = figures
        elif (violation["kind"], violation["pin"]) in regressed_pins:
            violation["reason"] = "regressed"
        elif stop_reason == "nothing_left":
            violation["reason"] = "no_candidate"
        else:
            violation["reason"] = "round_limit"
        if violation.get("bound") and violation["bound"]["slack"] < 0:
            violation["reason"] = "out_of_reach"
    return violations


# BARS

def bar_figures(config, start, final, violations, area, baseline_route):
    bars = []
    counts, unfixable = {}, {}
    for item in violations:
        if item["kind"] == "hold":
            counts[item["scenario"]] = counts.get(item["scenario"], 0) + 1
            if item.get("reason") == "unfixable_hold":
                unfixable[item["scenario"]] = unfixable.get(item["scenario"], 0) + 1
    hold_left = sum(counted_hold(counts, unfixable).values())
    bars.append({"bar": "hold, every mode and corner", "figure": hold_left, "target": 0, "met": hold_left == 0})
    electrical = [item for item in violations if item["kind"] in ("slew", "cap")]
    bars.append({"bar": "max transition and capacitance, every corner", "figure": len(electrical), "target": 0,
                 "met": not electrical})
    for mode in config.modes:
        for corner in config.corners_of_role("slow"):
            name = f"{mode.name}:{corner.name}"
            if name not in start or name not in final:
                continue
            first = -negative(start[name]["tns"])
            now = -negative(final[name]["tns"])
            recovered = 100.0 if first == 0 else 100.0 * (first - now) / first
            bars.append({"bar": f"setup TNS recovery, {name}", "figure": round(recovered, 1),
                         "target": RECOVERY * 100.0, "met": now <= first * (1.0 - RECOVERY) + 1e-9})
    for name in sorted(final):
        if name in start:
            first = negative(start[name]["wns"])
            now = negative(final[name]["wns"])
            bars.append({"bar": f"setup WNS, {name}", "figure": round(now, 4), "target": round(first, 4),
                         "met": now >= first - 1e-9})
    if area is not None:
        limit = area["start_um2"] * (1.0 + config.area_growth_pct / 100.0)
        bars.append({"bar": "standard-cell area", "figure": round(area["final_um2"], 1), "target": round(limit, 1),
                     "met": area["final_um2"] <= limit})
    if baseline_route is not None:
        router, antenna = baseline_route["final"]
        base_router, base_antenna = baseline_route["baseline"]
        bars.append({"bar": "router violations", "figure": router, "target": base_router, "met": router <= base_router})
        bars.append({"bar": "antenna violations", "figure": antenna, "target": base_antenna,
                     "met": antenna <= base_antenna})
    return bars


# WRITERS

def summaries_by_name(summaries):
    return {name_of(key): {item: value.get(item) for item in SUMMARY_KEYS} for key, value in summaries.items()}


def write_reports(out_dir, config, command, final, violations, start=None, rounds=None, status=None,
                  area=None, baseline_route=None, final_round=None, notes=(), planning=None):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    final = summaries_by_name(final)
    start = summaries_by_name(start) if start is not None else None
    bars = bar_figures(config, start, final, violations, area, baseline_route) if start is not None else []

    # pins left open, from the result's own apply run
    applied = out_dir / "work" / "apply" if command == "apply" else None
    entries = []
    for record in rounds or []:
        entry = round_entry(record)
        pins = unreached_pins(record.directory) if record.directory is not None else []
        if pins:
            entry["unreached_pins"] = pins
        if record.index == final_round and record.index > 0:
            applied = record.directory
        entries.append(entry)
    if applied is not None:
        violations = violations + open_violations(unreached_pins(applied))

    counts = {}
    for item in violations:
        counts[item["kind"]] = counts.get(item["kind"], 0) + 1
    reasons = {}
    for item in violations:
        if item.get("reason"):
            reasons[item["reason"]] = reasons.get(item["reason"], 0) + 1
    report = {
        "top": config.top,
        "command": command,
        "status": status,
        "final_round": final_round,
        "scenarios": final,
        "start": start,
        "bars": bars,
        "counts": counts,
        "reasons": reasons,
        "violations": violations,
        "rounds": entries,
        "notes": list(notes),
    }
    if area is not None:
        report["area"] = area
    if planning is not None:
        report["planning"] = planning
    (out_dir / "report.json").write_text(json.dumps(report, indent=2) + "\n")
    (out_dir / "report.md").write_text(markdown(report))
    if rounds is not None:
        (out_dir / "rounds.json").write_text(json.dumps(report["rounds"], indent=2) + "\n")
    return report


def number(value, digits=3):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(cell).replace("|", "\\|") for cell in row) + " |")
    return "\n".join(lines) + "\n"


def violation_figures(item):
    if item["kind"] in ("hold", "setup"):
        text = f"slack {number(item['slack_ns'], 4)} ns"
        if item.get("bound"):
            text += f", bound {number(item['bound']['slack'], 4)} ns ({item['bound']['limit']})"
    elif item["kind"] == "antenna":
        text = "diodes refused on a dont-touch net"
    elif item["kind"] == "open":
        text = f"no wire of net {item['net']} reaches the pin"
    else:
        text = f"{number(item.get('value'), 4)} over limit {number(item.get('limit'), 4)}"
    figures = item.get("figures")
    if figures:
        text += "; " + json.dumps(figures, separators=(", ", ": "))
    return text


def group_rows(violations):
    groups = {}
    for item in violations:
        if item.get("bound"):
            groups.setdefault((item["group"], item["scenario"]), []).append(item)
    rows = []
    for (group, scenario), items in groups.items():
        slack = min(item["slack_ns"] for item in items)
        bound = min(item["bound"]["slack"] for item in items)
        rows.append([group, scenario, len(items), number(slack, 4), number(bound, 4),
                     sum(1 for item in items if item["bound"]["slack"] < 0)])
    rows.sort(key=lambda row: (float(row[4]), row[0], row[1]))
    return rows


def markdown(report):
    lines = [f"# sambalpuri-eco {report['command']} report for {report['top']}", ""]
    if report["status"]:
        lines.append(f"The run stopped with status `{report['status']}`"
                     + (f" and its outputs are those of round {report['final_round']}." if report["final_round"] is not None
                        else "."))
        lines.append("")
    planning = report.get("planning")
    if planning:
        lines += [f"Hold was planned to a guard band of {planning['hold_guard_ps']:g} ps at every endpoint, and to "
                  f"{planning['macro_pin_hold_margin_ps']:g} ps more at every macro input pin.", ""]
    for note in report["notes"]:
        lines += [note, ""]

    lines += ["## Scenarios", ""]
    rows = []
    for name, summary in sorted(report["scenarios"].items()):
        first = (report["start"] or {}).get(name, {})
        rows.append([name, number(first.get("wns")), number(summary["wns"]), number(first.get("tns")),
                     number(summary["tns"]), number(summary["hold_wns"]), summary["hold_count"],
                     summary["slew_count"], summary["cap_count"], summary["fanout_count"]])
    lines.append(table(["scenario", "start WNS", "WNS", "start TNS", "TNS", "hold WNS", "hold", "slew", "cap",
                        "fanout"], rows))

    if report["bars"]:
        lines += ["## Bars", ""]
        lines.append(table(["bar", "figure", "target", "met"],
                           [[bar["bar"], bar["figure"], bar["target"], "yes" if bar["met"] else "no"]
                            for bar in report["bars"]]))

    if report["rounds"]:
        lines += ["## Rounds", ""]
        rows = []
        for entry in report["rounds"]:
            scenarios = entry.get("scenarios", {})
            worst_wns = min((value["wns"] for value in scenarios.values() if value.get("wns") is not None),
                            default=None)
            total_tns = sum(value["tns"] for value in scenarios.values() if value.get("tns") is not None)
            hold = sum(value.get("hold_count") or 0 for value in scenarios.values())
            electrical = sum((value.get("slew_count") or 0) + (value.get("cap_count") or 0)
                             for value in scenarios.values())
            opens = "".join(f"; pin {item['pin']} of net {item['net']} left open"
                            for item in open_violations(entry.get("unreached_pins", [])))
            rows.append([entry["round"], entry["edits"], number(worst_wns), number(total_tns) if scenarios else "-",
                         hold, electrical, number(entry.get("area_um2"), 1), entry.get("router_violations", "-"),
                         entry.get("antenna_violations", "-"), number(entry["seconds"], 0),
                         "accepted" if entry["accepted"] else "rejected", entry["note"] + opens])
        lines.append(table(["round", "edits", "worst WNS", "TNS sum", "hold", "slew+cap", "area um2", "router",
                            "antenna", "seconds", "decision", "note"], rows))

    lines += ["## Violations left", ""]
    if report["violations"]:
        if report["reasons"]:
            lines.append(table(["reason", "count"], sorted(report["reasons"].items())))
        groups = group_rows(report["violations"])
        if groups:
            lines += ["Setup endpoints at the slow corners by capture group. A bound below zero is out of reach "
                      "of the tool's moves.", ""]
            lines.append(table(["group", "scenario", "endpoints", "worst slack", "worst bound", "out of reach"],
                               groups))
        rows = [[item["kind"], item["scenario"], item["pin"], violation_figures(item), item.get("reason") or "-"]
                for item in report["violations"]]
        lines.append(table(["kind", "scenario", "pin", "figures", "reason"], rows))
    else:
        lines += ["None.", ""]
    return "\n".join(lines)
