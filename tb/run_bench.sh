#!/usr/bin/env bash
# ============================================================================
# run_bench.sh - build the testbench with Verilator and run its tests
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
threads=${BENCH_THREADS:-2}
period=${BENCH_PERIOD:-1.111}
rtl=${BENCH_RTL:-$(ls "$root"/rtl/*/*_pkg.sv "$root"/rtl/common/*.sv "$root"/rtl/macros/*.sv \
  "$root"/rtl/bank/*.sv "$root"/rtl/top/*.sv ${BENCH_CELLS:-$root/tb/models/asap7_cells.sv} 2>/dev/null | awk '!seen[$0]++')}

bench="$root/tb/lsq_tb_pkg.sv $root/tb/lsq_tb_cache.sv $root/tb/lsq_tb_ring.sv \
  $root/tb/lsq_tb_fabric.sv $root/tb/freight_lsq_tb.sv"

# Build
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module freight_lsq_tb -Mdir "$build" -o freight_lsq_tb $rtl $bench > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# Runs
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=loadstream" "+test=latency" "+test=random +seed=1" "+test=random +seed=2"
        "+test=modes" "+test=window" "+test=pressure" "+test=resets +verilator+rand+reset+2"
        "+test=ringupdate" "+test=cases")
fi
status=0
cd "$root"
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/freight_lsq_tb" $run +period_ns="$period" > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$build/$name.log" | tail -1)
  printf '%-40s %6.1f s  %s\n' "$name" "$seconds" "$last"
  grep '^FIGURE' "$build/$name.log" || true
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
