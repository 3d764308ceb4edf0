#!/usr/bin/env bash
# Usage: scripts/stream_gds.sh DESIGN SIZE VARIANT
set -euo pipefail

design=$1
size=$2
variant=$3
root=$(cd "$(dirname "$0")/.." && pwd)
top=$("$root/scripts/block.py" "$design" top)
nickname=$("$root/scripts/block.py" --size "$size" "$design" nickname)
flow=$root/$("$root/scripts/block.py" --size "$size" "$design" flow_dir)
eco=$root/build/eco/$design-$size/$variant
odb=$eco/design.odb
objects=$flow/objects/ihp-sg13g2/$nickname/base
out=$eco/design.gds
[[ -f $odb ]] || { echo "stream_gds: $odb does not exist" >&2; exit 1; }
[[ -f $objects/klayout.lyt ]] || { echo "stream_gds: the flow's $objects/klayout.lyt does not exist" >&2; exit 1; }

# DEF
# The flow's layer technology names its LEFs relative to the DEF's folder, so
# the DEF goes to a folder as deep as the flow's own results.
def_dir=$flow/results/ihp-sg13g2/$nickname/eco-$variant
mkdir -p "$def_dir"
echo "read_db {$odb}
write_def {$def_dir/6_final.def}" | openroad -no_init -no_splash -exit /dev/stdin > "$def_dir/write_def.log" 2>&1

# MERGE
macros=$(sed -n 's/^ *\(RM_IHPSG13_[A-Za-z0-9_]*\) .*/\1/p' "$eco/design.v" | sort -u)
gds="$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"
for macro in $macros; do
  gds="$gds $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$macro.gds"
done
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name="$top" -rd in_def="$def_dir/6_final.def" -rd in_files="$gds" -rd seal_file="" \
  -rd out_file="$out" -rd tech_file="$objects/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > "$def_dir/merge.log" 2>&1 || {
    tail -n 20 "$def_dir/merge.log" >&2
    echo "stream_gds: the merge failed" >&2
    exit 1
  }
# The SRAMs' empty bit-cell views are expected; any other warning (a lost via) is not.
# No grep -q here: it closes the pipe early, and under pipefail the first
# grep's broken pipe then hides the match in a long log.
warnings=$(grep -i "warn" "$def_dir/merge.log" | grep -v "Matches GDS_ALLOW_EMPTY" || true)
if [[ -n $warnings ]]; then
  head -n 5 <<< "$warnings" >&2
  echo "stream_gds: the merge warned $(wc -l <<< "$warnings") times; see $def_dir/merge.log" >&2
  exit 1
fi
echo "stream_gds: $out"
