#!/bin/sh
# The bench's runs on the 12-lane build, in poppy, several at a time
# (make bench-lanes12).
# usage: tools/bench_lanes12.sh DIR JOBS RUNS RTL...
#   DIR   run folder, holding tests/cases at 12 lanes; a log per run lands here
#   JOBS  runs at a time, one thread each
#   RUNS  file of plusarg lines, one run per line
#   RTL   the design's files, in compile order
# A run passes only when poppy exits 0 and its log holds the bench's
# "12 lanes:" line and BENCH PASS. The script fails when any run fails, when
# the cases are missing or when RUNS names no run.
set -u
SIM=${SIM:-poppy}
root=$(pwd)

# ONE RUN
# Called by the script itself as: --one PLUSARGS.., with BENCH12_DIR and
# BENCH12_SOURCES in the environment.
if [ "${1:-}" = "--one" ]; then
  shift
  dir=$BENCH12_DIR
  name=$(printf '%s\n' "$*" | sed -n 's/.*+test=\([A-Za-z0-9_]*\).*/\1/p')
  [ -n "$name" ] || { echo "bench-lanes12: no +test= in '$*'"; exit 1; }
  log=$dir/$name.log
  (cd "$dir" && $SIM sim --top ppc_rx_tb --top ppc_rx_lanes12 --threads 1 --build-threads 1 \
    +define+FUNCTIONAL --timescale 1ns/1ps $BENCH12_SOURCES "$@") > "$log" 2>&1
  status=$?
  verdict=PASS
  { [ $status -eq 0 ] && grep -q '^12 lanes:' "$log" && grep -q '^BENCH PASS' "$log"; } || verdict=FAIL
  detail=$(grep -h '^BENCH FAIL\|core cycles,' "$log" | head -2 | cut -c1-160 | tr '\n' ' ')
  echo "bench-lanes12: $name $verdict (exit $status) $detail"
  [ $verdict = PASS ]
  exit $?
fi

# ALL RUNS
[ $# -ge 4 ] || { echo "usage: tools/bench_lanes12.sh DIR JOBS RUNS RTL..."; exit 1; }
dir=$1; jobs=$2; runs=$3; shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

[ -d "$dir/tests/cases" ] || { echo "bench-lanes12: no cases in $dir/tests/cases"; exit 1; }
[ -f "$runs" ] || { echo "bench-lanes12: no run list $runs"; exit 1; }

sources="$root/tb/lanes12.sv $root/tb/ppc_rx_tb.sv"
for file in "$@"; do
  case $file in /*) sources="$sources $file" ;; *) sources="$sources $root/$file" ;; esac
done
for file in sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
  sources="$sources $kit/$file"
done
for file in $sources; do
  [ -f "$file" ] || { echo "bench-lanes12: no file $file"; exit 1; }
done

grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' "$runs" > "$dir/runs.txt"
count=$(wc -l < "$dir/runs.txt")
[ "$count" -gt 0 ] || { echo "bench-lanes12: $runs names no run"; exit 1; }

# Each line is split into its plusargs as the shell splits words.
BENCH12_DIR=$dir BENCH12_SOURCES=$sources SIM=$SIM \
  xargs -P "$jobs" -L 1 sh "$0" --one < "$dir/runs.txt" | sort > "$dir/summary.log"
passed=$(grep -c ' PASS ' "$dir/summary.log")
cat "$dir/summary.log"
echo "bench-lanes12: $passed of $count runs passed at 12 lanes"
[ "$passed" -eq "$count" ]
