#!/usr/bin/env bash
# Usage: scripts/check_crossings.sh BLOCK PERIOD
set -euo pipefail

block=$1
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$root/build/flow/$block/results/ihp-sg13g2/fft_$block/base/1_2_yosys.v
if [[ ! -f $netlist ]]; then
  echo "check_crossings: $netlist does not exist" >&2
  exit 1
fi
macros=$(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u)
liberty="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $macros; do
  liberty="$liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

CHECK_LIBERTY=$liberty CHECK_NETLIST=$netlist CHECK_TOP=fft_top FFT_PERIOD_NS=$2 \
  CHECK_SDC=$root/blocks/fft/sdc/fft_func.sdc \
  CHECK_PAIRS="hclk:clk clk:hclk clk:hclk_div2" \
  sta -no_init -exit "$root/judge/crossing_hold.tcl"
