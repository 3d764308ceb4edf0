#!/usr/bin/env bash
# Usage: scripts/ci_test.sh [DESIGN [SIZE]]
set -euo pipefail
cd "$(dirname "$0")/.."
design=${1:-fft2}
size=${2:-ci}
name=$design-$size
log=build/ci/$name
mkdir -p "$log"
period=$(scripts/block.py --size "$size" "$design" period)
crossings=$(scripts/block.py "$design" crossing_pairs)
rm -f "$log"/*.status
begin=$SECONDS

source scripts/steps.sh

# Steps off the critical path run at a lower priority, so that the flow and
# the fix keep the cores on a shared machine.
aside() {
  nice -n 5 "$@"
}

# The judge's six OpenSTA runs are single-threaded and independent.
export JUDGE_JOBS=6

# SOURCES
step manifest make check-manifest

# BESIDE THE FLOW
# The unit tests, the reduced benches of every block and the reduced
# reset-skew sweep of both FFT drops do not need the start.
step unit aside python3 -m pytest -q -p no:cacheprovider tests &
step bench-fft aside blocks/fft/tb/run_bench.sh --drop 1 ci &
step bench-fft2 aside blocks/fft/tb/run_bench.sh --drop 2 ci &
step bench-ldpc aside blocks/ldpc/tb/run_bench.sh ci &
step reset-skew aside make reset-skew-ci &

# START
# Placement at 4 cores, routing at all of them.
step start env PLACE_CORES=4 make start DESIGN="$design" SIZE="$size"
if [[ $(cat "$log/start.status") != pass ]]; then
  wait
  echo "the $name start did not build; the remaining steps need it"
  summary "ci $name" || true
  exit 1
fi

# TOOL AND JUDGE
# The critical path is the fix, its judgement and the bars. signoff's gate
# simulation of the result runs beside its judgement. The baseline
# and its judgement, the start's judgement, the crossing hold check and the
# planted faults run beside it. The fix runs as the stock flow's eco stage.
# The reduced start meets every bar after two rounds and still fails setup,
# so the third round is a closure round.
step eco-config make eco-config DESIGN="$design" SIZE="$size" ECO_ROUNDS=3
step result make flow-eco DESIGN="$design" SIZE="$size" &
result=$!
{
  step baseline make baseline DESIGN="$design" SIZE="$size"
  step judge-baseline make judge DESIGN="$design" SIZE="$size" VARIANT=baseline
} &
step judge-start aside make judge DESIGN="$design" SIZE="$size" VARIANT=start &
if [[ -n $crossings ]]; then
  step crossings aside scripts/check_crossings.sh "$design" "$size" "$period" &
else
  echo "crossings: $design lists no clock crossing; the crossing hold check is not run"
fi
step faults aside python3 scripts/faults.py run --jobs 4 &
wait "$result"
step dont-touch make dont-touch DESIGN="$design" SIZE="$size" VARIANT=result &
step gatesim aside make gatesim DESIGN="$design" SIZE="$size" VARIANT=result &
step judge-result make judge DESIGN="$design" SIZE="$size" VARIANT=result
wait

# BARS
step bars make bars DESIGN="$design" SIZE="$size"

summary "ci $name"
