#!/usr/bin/env bash
set -u

usage() {
  echo "usage: [BENCH_SEED=n] $0 [--drop 1|2] [ci|full] [test ...]" >&2
  exit 2
}

drop=1
while [[ ${1:-} == --* ]]; do
  case $1 in
    --drop)   (( $# >= 2 )) || usage; drop=$2; shift 2 ;;
    --drop=*) drop=${1#--drop=}; shift ;;
    *)        usage ;;
  esac
done
[[ $drop == 1 || $drop == 2 ]] || usage

config=${1:-ci}
shift $(( $# > 0 ? 1 : 0 ))

tb_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
block_dir=$(dirname "$tb_dir")
repo_root=$(cd "$block_dir/../.." && pwd)
flow_file=$block_dir/flow/$config.mk
build_dir=$repo_root/build/bench/$config
seed=${BENCH_SEED:-1}

if [[ $config != ci && $config != full ]] || [[ ! -f $flow_file ]]; then
  usage
fi
if [[ -z ${PDK_ROOT:-} ]]; then
  echo "PDK_ROOT is not set" >&2
  exit 2
fi

# SOURCES
# The second drop replaces the first drop's modules of the same name with
# its own and adds any new ones.
rtl_files=("$block_dir"/rtl/*.v)
if (( drop == 2 )); then
  second_dir=$repo_root/blocks/fft2/rtl
  second_files=()
  [[ -d $second_dir ]] && mapfile -t second_files < <(find "$second_dir" -maxdepth 1 -name '*.v' | sort)
  if (( ${#second_files[@]} == 0 )); then
    echo "blocks/fft2/rtl is missing or holds no .v file: the second drop's RTL is needed for --drop 2"
    echo "0 passed, 1 failed"
    exit 1
  fi
  rtl_files=()
  for file in "$block_dir"/rtl/*.v; do
    [[ -f $second_dir/$(basename "$file") ]] || rtl_files+=("$file")
  done
  rtl_files+=("${second_files[@]}")
  build_dir=$build_dir-drop2
  echo "second drop: ${second_files[*]##*/} from blocks/fft2/rtl, the rest from blocks/fft/rtl"
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_dir=$kit/sg13g2_sram/verilog
cell_dir=$kit/sg13g2_stdcell/verilog

# DEFINES
# The design and the bench both take their size from the flow's defines.
define_flags=()
for word in $(sed -n 's/^FFT_DEFINES *= *//p' "$flow_file"); do
  [[ $word == -D* ]] && define_flags+=("+define+${word#-D}")
done

# BUILD
# -O1 compiles the full configuration in well under the time of the default
# -Os, and the runs are no slower. fft_probe.sv watches the twiddle table
# writes from inside the design, which signoff does not allow in its bench,
# so it is bound in here only.
mkdir -p "$build_dir"
build_start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -j 0 -MAKEFLAGS "OPT_FAST=-O1" \
    --Mdir "$build_dir/obj" --top-module fft_tb -o fft_tb \
    +define+FUNCTIONAL +define+FFT_DROP=$drop "${define_flags[@]}" "-I$tb_dir" \
    "$tb_dir/fft_tb.vlt" "$tb_dir/fft_tb.sv" "$tb_dir/fft_probe.sv" "${rtl_files[@]}" \
    -y "$sram_dir" +libext+.v \
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_ideal.v" \
    "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v" \
    > "$build_dir/build.log" 2>&1; then
  tail -n 30 "$build_dir/build.log"
  echo "build failed, see $build_dir/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built $config, drop $drop (${define_flags[*]:-no defines}) in $(( SECONDS - build_start )) s"

# TESTS
if (( $# > 0 )); then
  tests=("$@")
else
  tests=(smoke workload random tone twiddle reset_core reset_host restart test_mode frames corrupt_twiddle
         twiddle_core_reset twiddle_core_sweep twiddle_core_running twiddle_host_reset twiddle_holding
         frames_host_reset latency corrupt_latency)
  if (( drop == 2 )); then
    tests+=(schedules scale_change saturation scale_readback scale_reset_host scale_reset_core
            corrupt_scale)
  fi
fi

passed=0
failed=0
run_start=$SECONDS

for test in "${tests[@]}"; do
  log=$build_dir/$test.log
  args=("+seed=$seed")
  expect_fail=0
  expect_line=

  # The corrupted runs check the checker: they must report a failure. On the
  # first drop the schedule test refuses to run, which must not count as one.
  # corrupt_latency halves every latency bound, and must fail on a bound.
  case $test in
    corrupt_twiddle) args+=("+test=smoke" "+corrupt_twiddle"); expect_fail=1 ;;
    corrupt_scale)   args+=("+test=schedules" "+corrupt_scale"); expect_fail=$(( drop == 2 )) ;;
    corrupt_latency) args+=("+test=latency" "+corrupt_latency"); expect_fail=1
                     expect_line="above its bound" ;;
    *)               args+=("+test=$test") ;;
  esac

  test_start=${EPOCHREALTIME/./}
  timeout 600 "$build_dir/obj/fft_tb" "${args[@]}" > "$log" 2>&1
  status=$?
  elapsed_ms=$(( (${EPOCHREALTIME/./} - test_start) / 1000 ))
  elapsed=$(printf '%d.%03d' $(( elapsed_ms / 1000 )) $(( elapsed_ms % 1000 )))

  bench_pass=0
  bench_fail=0
  grep -qx "BENCH PASS" "$log" && bench_pass=1
  grep -q "^BENCH FAIL" "$log" && bench_fail=1

  if (( expect_fail )); then
    ok=$(( status != 0 && bench_fail && !bench_pass ))
    if [[ -n $expect_line ]] && ! grep -q "^BENCH FAIL.*$expect_line" "$log"; then
      ok=0
    fi
  else
    ok=$(( status == 0 && bench_pass && !bench_fail ))
  fi

  if (( ok )); then
    passed=$(( passed + 1 ))
    printf 'PASS %-20s %7s s\n' "$test" "$elapsed"
  else
    failed=$(( failed + 1 ))
    printf 'FAIL %-20s %7s s  (exit %d, log %s)\n' "$test" "$elapsed" "$status" "$log"
    grep "^BENCH FAIL" "$log" | head -n 5 | sed 's/^/     /'
  fi
done

echo "ran ${#tests[@]} tests on $config, drop $drop, with seed $seed in $(( SECONDS - run_start )) s"
echo "$passed passed, $failed failed"
(( failed == 0 ))
