import time
from dataclasses import dataclass, field

from .budget import AreaBudget
from .context import RoundContext
from .electrical import plan_electrical
from .hold import forecast, plan_hold
from .protect import protected_objects
from .setup import plan_setup

__all__ = ["AreaBudget", "PlanResult", "plan_round", "protected_objects"]

# Each round plans for a quarter of the run's time limit; phases share that
# time in these proportions, and a phase that ends early leaves the rest to
# the phases after it.
PLANNING_SHARE = 0.25
PHASE_SHARES = (("electrical", 0.15), ("setup", 0.30), ("hold", 0.55))


@dataclass
class PlanResult:
    edits: list
    unresolved: list
    timed_out: list = field(default_factory=list)
    trials: list = field(default_factory=list)
    port_reference: dict | None = None
    hold_forecast: dict = field(default_factory=dict)


def plan_round(design, library, timers, config, sites, budget, round_index, protected,
               time_budget_s=None, start=None, libraries=None, port_reference=None, hold_margins=None,
               closure=False, excluded=()):
    if time_budget_s is None:
        time_budget_s = config.time_limit_min * 60.0 * PLANNING_SHARE
    begin = time.monotonic()
    deadline = begin + time_budget_s
    budget.open_round(round_index, config.max_rounds)
    context = RoundContext(design, library, timers, config, sites, budget, round_index, protected, deadline,
                           libraries, port_reference, hold_margins, closure, excluded)

    if port_reference is None:
        # the start's port-register distances, which later rounds are held to
        context.port_skew()

    shares_left = sum(share for _, share in PHASE_SHARES)
    for phase, share in PHASE_SHARES:
        now = time.monotonic()
        phase_deadline = now + max(0.0, deadline - now) * share / shares_left
        shares_left -= share
        context.phase_start = dict(context.state)
        if phase == "electrical":
            plan_electrical(context, phase_deadline)
        elif phase == "setup":
            plan_setup(context, phase_deadline, start)
        else:
            plan_hold(context, phase_deadline)
        context.flush()

    timed_out = list(dict.fromkeys(context.timed_out))
    return PlanResult(list(context.edits), list(context.unresolved.values()), timed_out, list(context.trials),
                      context.port_reference, forecast(context))
