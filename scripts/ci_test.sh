#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
log=build/ci
mkdir -p "$log"
period=$(sed -n 's/^FFT_PERIOD_NS *?*= *//p' blocks/fft/flow/ci.mk)
rm -f "$log"/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name ($(( SECONDS - start )) s)"
    echo pass > "$log/$name.status"
  else
    echo "FAIL $name ($(( SECONDS - start )) s); last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log"
    echo fail > "$log/$name.status"
  fi
}

count() {
  grep -l "^$1$" "$log"/*.status 2>/dev/null | wc -l
}

# SOURCES
step manifest make check-manifest
step unit python3 -m pytest -q -p no:cacheprovider tests
step bench blocks/fft/tb/run_bench.sh ci

# REDUCED START
step start make start BLOCK=ci
if [[ $(cat "$log/start.status") != pass ]]; then
  echo "the reduced start did not build; the remaining steps need it"
  echo "$(count pass) passed, $(count fail) failed"
  exit 1
fi

# TOOL AND JUDGE
# The baseline, the fix, the start's judgement and the planted faults do not
# depend on one another, so they run side by side.
step eco-config make eco-config BLOCK=ci ECO_ROUNDS=2
step baseline make baseline BLOCK=ci &
step result make result BLOCK=ci &
step judge-start make judge BLOCK=ci VARIANT=start &
step crossings scripts/check_crossings.sh ci "$period" &
step faults python3 scripts/faults.py run --jobs 4 &
wait
step judge-baseline make judge BLOCK=ci VARIANT=baseline &
step judge-result make judge BLOCK=ci VARIANT=result &
wait

echo "$(count pass) passed, $(count fail) failed"
[[ $(count fail) -eq 0 ]]
