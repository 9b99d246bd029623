#!/usr/bin/env bash
# ============================================================================
# final_checks.sh - project checks of the final layouts of both levels
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=${FINAL_CHECKS_OUT:-build/final_checks}
handoff=${HANDOFF_DIR:-build/handoff}
bank_variant=${FINAL_BANK_VARIANT:-eco_slew}
top_variant=${FINAL_TOP_VARIANT:-eco_drc}
bank_results=build/lsq_bank/results/asap7/lsq_bank/$bank_variant
top_results=build/freight_lsq/results/asap7/freight_lsq/$top_variant
bank_odb=$bank_results/6_final.odb
top_odb=$top_results/6_final.odb

# The flow's extraction; the kit has one set of RC rules for every corner.
bank_spef=$bank_results/6_final.spef
top_spef=$top_results/6_final.spef
mkdir -p "$out"
passed=0
failed=0
names=()

check() {
  local name=$1
  shift
  local log="$out/$name.log"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "final: $name passed"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "final: $name FAILED; last lines of $log:"
    tail -n 15 "$log"
  fi
}

for file in "$bank_odb" "$top_odb" "$bank_spef" "$top_spef"; do
  if [ ! -f "$file" ]; then
    echo "final: $file is missing"
    exit 1
  fi
done

# Scan chains
check scan_bank scripts/scan_sim.sh -o "$out/scan_bank" bank "$bank_odb"
check scan_top  scripts/scan_sim.sh -o "$out/scan_top" top "$top_odb" "$bank_odb"

# Clock tree, flat from the clk port
for corner in slow fast; do
  check "clock_bank_$corner" scripts/clock_report.sh --level bank --corner "$corner" \
    --netlist "$bank_results/6_final.v" --spef "$bank_spef"
  check "clock_top_$corner" scripts/clock_report.sh --level top --corner "$corner" \
    --netlist "$top_results/6_final.v" --spef "$top_spef" \
    --bank-netlist "$bank_results/6_final.v" --bank-spef "$bank_spef"
done

# Flat timing across the hierarchy, every mode and corner
check flat_timing env FLAT_TIMING_STRICT=1 scripts/flat_timing.sh -o "$out/flat_timing" -p \
  -t "$top_spef" -b "$bank_spef" "$top_odb" "$bank_odb"

# Threshold voltages, utilization and channels
check slvt_share openroad -python -no_init -exit scripts/slvt_share.py "$bank_odb" "$top_odb"
check floorplan_bank openroad -python -no_init -exit scripts/floorplan_report.py "$bank_odb"
check floorplan_top openroad -python -no_init -exit scripts/floorplan_report.py "$top_odb"

# Isolation of the switched pair
check clamps scripts/check_clamps.sh "$top_odb"
check upf_names python3 scripts/check_upf.py upf/freight_lsq.upf "$top_results/6_final.v" \
  "$bank_results/6_final.v" "$top_results/6_final.def"
check power_off_zero env POWER_BUILD="$out/power_zero" tb/power/run_power_off.sh
for seed in 1 2; do
  check "power_off_random_$seed" env POWER_BUILD="$out/power_random_$seed" \
    tb/power/run_power_off.sh +random_start +seed=$seed
done

# The top's timing model, from make handoff, against flat timing
check timing_model scripts/check_timing_model.sh -o "$out/timing_model" "$handoff/freight_lsq" \
  "$top_results/6_final.v" "$top_spef" "$bank_results/6_final.v" "$bank_spef"

echo "final: failed checks: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
