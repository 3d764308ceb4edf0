#!/usr/bin/env bash
# Usage: scripts/flow.sh BLOCK [FLOW_VARIANT] [PERIOD_NS]
set -euo pipefail

block=${1:?block name (full or ci)}
variant=${2:-base}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flow/$block
results=$work/results/ihp-sg13g2/fft_$block/$variant
cores=${NUM_CORES:-$(nproc)}
place_cores=${PLACE_CORES:-$cores}
period_args=()
if [[ $# -ge 3 ]]; then
  period_args=(FFT_PERIOD_NS="$3")
fi

# INPUT DIGEST
# The stage reruns when the content of its inputs changes. Dates are not
# used, because a fresh checkout dates every file anew while build/ may
# already hold the results.
digest=$(cd "$root" && cat blocks/fft/rtl/*.v blocks/fft/sdc/*.sdc blocks/fft/flow/* \
  <(echo "$block $variant ${period_args[*]:-}") | sha256sum | cut -d' ' -f1)
stamp=$results/inputs.sha256
if [[ -f $results/6_final.odb && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "flow $block/$variant: up to date ($digest)"
  exit 0
fi

# STOCK FLOW
rm -rf "$work"/{results,logs,reports,objects}/ihp-sg13g2/fft_"$block"/"$variant"
mkdir -p "$work"
export TMPDIR=/tmp
start=$(date +%s)
flow() {
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/blocks/fft/flow/config.mk" \
    FFT_VARIANT="$block" FLOW_VARIANT="$variant" WORK_HOME="$work" "${period_args[@]}" "$@"
}

# Global placement of a small block spends most of its time waiting on its
# own threads when the machine is shared, so PLACE_CORES can give the stages
# up to placement fewer cores. On the reduced block 4 and 15 cores give the
# same final layout.
{ flow NUM_CORES="$place_cores" place && flow NUM_CORES="$cores"; } > "$work/$variant.log" 2>&1 || {
  echo "flow $block/$variant failed; see $work/$variant.log" >&2
  tail -n 20 "$work/$variant.log" >&2
  exit 1
}
echo "$digest" > "$stamp"
echo "flow $block/$variant: done in $(( $(date +%s) - start )) s"
