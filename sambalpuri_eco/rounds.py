import json
import time
from dataclasses import dataclass, field
from pathlib import Path

RECOVERY = 0.8
HOLD_NOISE_PS = 1.0
AREA_NOISE_UM2 = 1.0
SUMMARY_KEYS = ("wns", "tns", "hold_wns", "hold_tns", "setup_count", "hold_count", "slew_count", "cap_count",
                "fanout_count")


@dataclass
class Figures:
    summaries: dict
    area_um2: float
    router: int = 0
    antenna: int = 0
    placement_ok: bool = True
    hold_endpoints: dict | None = None  # scenario name: endpoints that fail hold


@dataclass
class Score:
    violations: int
    shortfall_ps: float
    area_over_um2: float
    route_excess: int
    detail: dict = field(default_factory=dict)
    hold_tns_ps: float = 0.0  # margins, compared only on a tie of the bars
    setup_tns_ps: float = 0.0
    area_um2: float = 0.0
    setup_count: int = 0  # failing setup endpoints at the slow corners, summed over the modes

    @property
    def bars_met(self):
        return self.violations == 0 and self.shortfall_ps <= 0 and self.area_over_um2 <= 0 and self.route_excess == 0

    def as_dict(self):
        return {"violations": self.violations, "shortfall_ps": round(self.shortfall_ps, 3),
                "area_over_um2": round(self.area_over_um2, 3), "route_excess": self.route_excess,
                "bars_met": self.bars_met, "hold_tns_ps": round(self.hold_tns_ps, 3),
                "setup_tns_ps": round(self.setup_tns_ps, 3), "setup_count": self.setup_count, "detail": self.detail}


@dataclass
class Round:
    index: int
    figures: Figures
    score: Score
    edits: int
    seconds: float
    changes_length: int
    directory: Path | None
    odb: Path | None
    spefs: dict
    accepted: bool = False
    note: str = ""
    targets: list = field(default_factory=list)


def negative(value):
    return min(0.0, float(value or 0.0))


# COUNTED HOLD VIOLATIONS
# The rank of rounds, the report's bars and make bars count hold alike.
def counted_hold(counts, excused):
    """Per scenario, the hold violations that count: the scenario's count less
    those of its violations that the tool reports unfixable_hold, never below zero."""
    return {scenario: max(0, int(count) - int(excused.get(scenario, 0))) for scenario, count in counts.items()}


def unfixable_endpoints(unresolved):
    """Endpoints that the planner proved unfixable; the report gives each of
    their hold violations, in every scenario, the reason unfixable_hold."""
    return {item["pin"] for item in unresolved if item["kind"] == "hold" and item["reason"] == "unfixable_hold"}


class RoundController:
    def __init__(self, config, changes, start, baseline=None, started=None, clock=time.monotonic):
        self.config = config
        self.changes = changes
        self.clock = clock
        self.started = clock() if started is None else started
        self.start = start
        self.baseline_router = start.router if baseline is None else baseline.router
        self.baseline_antenna = start.antenna if baseline is None else baseline.antenna
        self.area_limit_um2 = start.area_um2 * (1.0 + config.area_growth_pct / 100.0)
        self.noise_ps = config.tns_noise_ps * len(config.modes)
        self.rounds = []
        self.best = None
        self.rejections_in_row = 0
        self.nothing_planned = False
        self.regressed = set()
        self.excused = set()

    # SCORING

    def excuse(self, endpoints):
        """Takes the latest planning's unfixable endpoints, and counts the best
        round again with them, so that both sides of the next comparison
        leave out the same endpoints."""
        self.excused = set(endpoints)
        if self.best is not None:
            self.best.score = self.score(self.best.figures)

    def score(self, figures):
        summaries = {self.scenario_name(key): value for key, value in figures.summaries.items()}
        start = {self.scenario_name(key): value for key, value in self.start.summaries.items()}
        failing = figures.hold_endpoints or {}
        unfixable = {name: len(self.excused.intersection(failing.get(name, ()))) for name in summaries}
        counts = {name: int(summary.get("hold_count", 0)) for name, summary in summaries.items()}
        hold = sum(counted_hold(counts, unfixable).values())
        electrical = sum(int(summary.get("slew_count", 0)) + int(summary.get("cap_count", 0))
                         for summary in summaries.values())
        if not figures.placement_ok:
            electrical += 1

        hold_tns = sum(-negative(summary.get("hold_tns")) for summary in summaries.values()) * 1000.0

        # setup shortfall
        tns_short = {}
        setup_tns = 0.0
        setup_count = 0
        for mode in self.config.modes:
            for corner in self.config.corners_of_role("slow"):
                name = f"{mode.name}:{corner.name}"
                if name not in summaries or name not in start:
                    continue
                allowed = -negative(start[name]["tns"]) * (1.0 - RECOVERY)
                remaining = -negative(summaries[name]["tns"])
                setup_tns += remaining * 1000.0
                setup_count += int(summaries[name].get("setup_count") or 0)
                tns_short[name] = round(max(0.0, remaining - allowed) * 1000.0, 3)
        wns_short = {}
        for name, summary in summaries.items():
            if name in start:
                wns_short[name] = round(max(0.0, negative(start[name]["wns"]) - negative(summary["wns"])) * 1000.0, 3)

        area_over = max(0.0, figures.area_um2 - self.area_limit_um2)
        route_excess = (max(0, figures.router - self.baseline_router)
                        + max(0, figures.antenna - self.baseline_antenna))
        detail = {
            "hold_violations": hold,
            "hold_unfixable": sum(counts.values()) - hold,
            "electrical_violations": electrical,
            "tns_shortfall_ps": tns_short,
            "wns_shortfall_ps": {name: value for name, value in wns_short.items() if value > 0},
            "area_um2": round(figures.area_um2, 3),
            "area_limit_um2": round(self.area_limit_um2, 3),
            "router_violations": figures.router,
            "antenna_violations": figures.antenna,
            "placement_ok": figures.placement_ok,
        }
        return Score(hold + electrical, sum(tns_short.values()) + sum(wns_short.values()), area_over, route_excess,
                     detail, hold_tns, setup_tns, figures.area_um2, setup_count)

    def bars_tie(self, first, second):
        return (first.violations == second.violations
                and abs(first.shortfall_ps - second.shortfall_ps) <= self.noise_ps
                and abs(first.area_over_um2 - second.area_over_um2) <= 1e-6
                and first.route_excess == second.route_excess)

    def better(self, first, second):
        if first.violations != second.violations:
            return first.violations < second.violations
        if abs(first.shortfall_ps - second.shortfall_ps) > self.noise_ps:
            return first.shortfall_ps < second.shortfall_ps
        if abs(first.area_over_um2 - second.area_over_um2) > 1e-6:
            return first.area_over_um2 < second.area_over_um2
        if first.route_excess != second.route_excess:
            return first.route_excess < second.route_excess

        # margins on a tie of the bars
        if abs(first.hold_tns_ps - second.hold_tns_ps) > HOLD_NOISE_PS:
            return first.hold_tns_ps < second.hold_tns_ps
        if abs(first.setup_tns_ps - second.setup_tns_ps) > self.noise_ps:
            return first.setup_tns_ps < second.setup_tns_ps
        return first.area_um2 < second.area_um2 - AREA_NOISE_UM2

    def closure_rank(self, first, second):
        """Closure's verdict on a round against the best when both meet every
        bar: (accepted, what decided it)."""
        if abs(first.setup_tns_ps - second.setup_tns_ps) > self.noise_ps:
            return first.setup_tns_ps < second.setup_tns_ps, "slow setup TNS"
        return first.setup_count < second.setup_count, "failing slow setup endpoints"

    def closing(self):
        # Closure rounds go on past the bars unless the run keeps release 2.0's stop.
        return self.best.score.bars_met and not self.config.stop_at_bars

    @staticmethod
    def scenario_name(key):
        return key if isinstance(key, str) else key.name

    # JUDGEMENT

    def record_start(self, odb, spefs, seconds=0.0, directory=None):
        record = Round(0, self.start, self.score(self.start), 0, seconds, len(self.changes), directory, odb, dict(spefs),
                       accepted=True, note="start")
        self.rounds.append(record)
        self.best = record
        self.write_round(record)
        return record

    def judge(self, index, figures, edits, seconds, directory, odb, spefs, targets=(), files=()):
        score = self.score(figures)
        record = Round(index, figures, score, edits, seconds, len(self.changes), directory, odb, dict(spefs),
                       targets=list(targets))
        if score.bars_met and self.closing():
            record.accepted, decided = self.closure_rank(score, self.best.score)
            verdict = "ranks better" if record.accepted else "ranks no better"
            record.note = "%s than round %d on %s" % (verdict, self.best.index, decided)
        elif self.better(score, self.best.score):
            record.accepted = True
            record.note = "ranks better than round %d" % self.best.index
            if self.bars_tie(score, self.best.score):
                record.note += " on the margins"  # the bars tie
        elif score.bars_met and self.best.score.bars_met:
            # Both rounds meet every bar, so a move in WNS or area alone is no reason to reject.
            record.accepted = True
            record.note = "meets every bar"
        else:
            record.note = "ranks no better than round %d" % self.best.index

        if record.accepted:
            self.best = record
            self.rejections_in_row = 0
        else:
            self.rejections_in_row += 1
            self.regressed.update(record.targets)
            self.changes.cut(self.best.changes_length)
            self.discard([odb, *spefs.values(), *files])
        self.rounds.append(record)
        self.write_round(record)
        return record

    def reject(self, index, figures, edits, seconds, directory, note, targets=(), files=()):
        record = Round(index, figures, self.score(figures) if figures else None, edits, seconds, len(self.changes),
                       directory, None, {}, accepted=False, note=note, targets=list(targets))
        self.rejections_in_row += 1
        self.regressed.update(record.targets)
        self.changes.cut(self.best.changes_length)
        self.discard(files)
        self.rounds.append(record)
        self.write_round(record)
        return record

    @staticmethod
    def discard(files):
        # A rejected round's database and parasitics are never taken up again, and at full size
        # they fill the disk.
        for path in files:
            if path is not None and Path(path).is_file():
                Path(path).unlink()

    def write_round(self, record):
        if record.directory is None:
            return
        Path(record.directory).mkdir(parents=True, exist_ok=True)
        (Path(record.directory) / "round.json").write_text(json.dumps(round_entry(record), indent=2) + "\n")

    # STOP RULES

    def elapsed(self):
        return self.clock() - self.started

    def pace(self):
        return max((record.seconds for record in self.rounds if record.index > 0), default=0.0)

    def stop_reason(self):
        if self.nothing_planned:
            return "nothing_left"
        if self.best.score.bars_met and (self.config.stop_at_bars or self.best.score.setup_count == 0):
            return "nothing_left"
        if self.rejections_in_row >= 2:
            return "rejected_twice"
        if sum(1 for record in self.rounds if record.index > 0) >= self.config.max_rounds:
            return "round_limit"
        if self.elapsed() + self.pace() > self.config.time_limit_min * 60.0:
            return "time_limit"
        return None

    def next_index(self):
        return max(record.index for record in self.rounds) + 1


def round_entry(record):
    entry = {
        "round": record.index,
        "accepted": record.accepted,
        "note": record.note,
        "edits": record.edits,
        "changes_length": record.changes_length,
        "seconds": round(record.seconds, 1),
    }
    if record.figures is not None:
        entry["area_um2"] = round(record.figures.area_um2, 3)
        entry["router_violations"] = record.figures.router
        entry["antenna_violations"] = record.figures.antenna
        entry["placement_ok"] = record.figures.placement_ok
        entry["scenarios"] = {
            RoundController.scenario_name(key): {name: summary.get(name) for name in SUMMARY_KEYS}
            for key, summary in record.figures.summaries.items()
        }
    if record.score is not None:
        entry["score"] = record.score.as_dict()
    if record.odb is not None:
        entry["odb"] = str(record.odb)
        entry["spef"] = {name: str(path) for name, path in record.spefs.items()}
    return entry
