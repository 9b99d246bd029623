#!/usr/bin/env bash
# ============================================================================
# run_power_off.sh - build and run the east pair power-off bench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${POWER_BUILD:-$root/build/power}
cells=${POWER_CELLS:-$root/tb/models/asap7_cells.sv}
mkdir -p "$build"

rtl="$root/rtl/common/lsq_pkg.sv $root/rtl/top/lsq_top_pkg.sv"
for file in "$root"/rtl/common/*.sv "$root"/rtl/macros/*.sv "$root"/rtl/bank/*.sv "$root"/rtl/top/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) rtl="$rtl $file" ;;
  esac
done

# State elements of the elaborated design
yosys -q -l "$build/yosys.log" -p "read_slang $rtl $cells --top freight_lsq; proc; opt_clean; json -o $build/design.json" \
  > /dev/null 2>&1 || { tail -20 "$build/yosys.log"; echo "POWER FAIL (yosys)"; exit 1; }
python3 "$root/tb/power/power_state.py" "$build/design.json" "$build/power_state.svh" \
  || { echo "POWER FAIL (state list)"; exit 1; }

# Build
# The bank is renamed in a run-time copy so that the supply shell stands in
# its place.
sed -E 's/^module lsq_bank([[:space:](]|$)/module lsq_bank_core\1/' "$root/rtl/bank/lsq_bank.sv" > "$build/lsq_bank_core.sv"
grep -q '^module lsq_bank_core' "$build/lsq_bank_core.sv" || { echo "POWER FAIL (bank rename)"; exit 1; }
sim_rtl=$(echo "$rtl" | sed "s#$root/rtl/bank/lsq_bank.sv#$build/lsq_bank_core.sv#")
# shellcheck disable=SC2086
iverilog -g2012 -I "$build" -s freight_lsq_power_tb -o "$build/power_tb.vvp" \
  $sim_rtl $cells "$root/tb/power/lsq_bank_shell.sv" "$root/tb/power/freight_lsq_power_tb.sv" \
  > "$build/iverilog.log" 2>&1 || {
  grep -v "sorry: constant selects" "$build/iverilog.log" | tail -20
  echo "POWER FAIL (build)"
  exit 1
}

# Run
log="$build/power_off${1:+_$(echo "$*" | tr -d '+' | tr ' =' ',-')}.log"
start=$(date +%s)
timeout 300 vvp -n "$build/power_tb.vvp" "$@" > "$log" 2>&1 || true
grep -E "^(ERROR|checked| *[0-9.]+ ns)" "$log" | head -40 || true
last=$(grep -E "^POWER (PASS|FAIL)" "$log" | tail -1 || true)
echo "${last:-POWER FAIL (no verdict, see $log)} in $(( $(date +%s) - start )) s"
[ "$last" = "POWER PASS" ]
