#!/usr/bin/env bash
# Usage: scripts/release.sh [DESIGN [SIZE]]
#
# Every result of a design at one size from committed files, in one
# command: the stock flow's start, the no-edit baseline, the tool's result,
# signoff and the OpenSTA judge on all three, the kit's main DRC rules on all
# three, the layout dont-touch check of the result, and the bars. Each step's
# log is build/release/DESIGN-SIZE/STEP.log. What goes to the terminal is kept
# in release.out there, and the exit status in exit_status. The fix's round
# limit is ECO_ROUNDS (7) and its time limit ECO_TIME (minutes, 240), set
# high so that the round limit or the stop rule ends a release run.
#
# Exit status: 0 when every step passed and every bar is met, 1 otherwise.
set -euo pipefail
cd "$(dirname "$0")/.."
design=${1:-fft}
size=${2:-full}
name=$design-$size
eco_time=${ECO_TIME:-240}
eco_rounds=${ECO_ROUNDS:-7}
log=build/release/$name
# The tool runs from this checkout, whatever copy of the package is installed.
export PYTHONPATH=$PWD${PYTHONPATH:+:$PYTHONPATH}
mkdir -p "$log"

# RECORD
# The script runs again under tee. An exec into a process substitution would
# not serve, because the bare wait below then waits for tee too.
if [[ -z ${RELEASE_RECORDED:-} ]]; then
  rm -f "$log/exit_status"
  set +e
  RELEASE_RECORDED=1 bash "$PWD/scripts/release.sh" "$design" "$size" 2>&1 | tee "$log/release.out"
  status=${PIPESTATUS[0]}
  echo "release $name: exit status $status" | tee -a "$log/release.out"
  echo "$status" > "$log/exit_status"
  exit "$status"
fi
rm -f "$log"/*.status
begin=$SECONDS

source scripts/steps.sh

passed() {
  [[ -f $log/$1.status && $(cat "$log/$1.status") == pass ]]
}

finish() {
  wait
  summary "release $name"
}

# SOURCES AND START
echo "$(sambalpuri-eco --version) from $PWD, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
step manifest make check-manifest
step start make start DESIGN="$design" SIZE="$size"
if ! passed manifest || ! passed start; then
  finish || true
  exit 1
fi

# BASELINE, RESULT AND THE START'S CHECKS
# The fix has a time limit, so it runs with the baseline done and only the
# start's judge and DRC beside it, at a lower priority.
step eco-config make eco-config DESIGN="$design" SIZE="$size" ECO_TIME="$eco_time" ECO_ROUNDS="$eco_rounds"
step judge-start nice -n 5 make judge DESIGN="$design" SIZE="$size" VARIANT=start &
step drc-start nice -n 5 make drc DESIGN="$design" SIZE="$size" VARIANT=start &
step baseline make baseline DESIGN="$design" SIZE="$size"
step judge-baseline nice -n 5 make judge DESIGN="$design" SIZE="$size" VARIANT=baseline &
step drc-baseline nice -n 5 make drc DESIGN="$design" SIZE="$size" VARIANT=baseline &
step result make result DESIGN="$design" SIZE="$size"

# THE RESULT'S CHECKS
if passed result; then
  step judge-result env JUDGE_JOBS=6 make judge DESIGN="$design" SIZE="$size" VARIANT=result &
  step drc-result make drc DESIGN="$design" SIZE="$size" VARIANT=result &
  step dont-touch make dont-touch DESIGN="$design" SIZE="$size" VARIANT=result &
fi
wait

# BARS
step bars make bars DESIGN="$design" SIZE="$size"
cat "$log/bars.log"
finish
