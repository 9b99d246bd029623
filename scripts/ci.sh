#!/usr/bin/env bash
# ============================================================================
# ci.sh - continuous integration steps and their summary
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
names=()

# Thread counts of the steps that run side by side, 14 cores in all
function_cores=${CI_FUNCTION_CORES:-6}
bank_cores=${CI_BANK_CORES:-4}
flow_cores=${CI_FLOW_CORES:-4}

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" >"$log" 2>&1; then
    echo "passed $((SECONDS - start))" >"$out/$name.status"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "FAILED $((SECONDS - start))" >"$out/$name.status"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log"
  fi
}

power_off() {
  env POWER_BUILD="$out/power" tb/power/run_power_off.sh || return 1
  for seed in 1 2 5 21; do
    env POWER_BUILD="$out/power_random_$seed" tb/power/run_power_off.sh +random_start +seed=$seed || return 1
  done
}

layout() {
  step bank_flow make --no-print-directory -f flow/lsq_bank/Makefile NUM_CORES="$flow_cores" ci
  step bank_early signoff run signoff/lsq_bank.toml -j "$flow_cores" --out "$out/lsq_bank_early" \
    --early build/lsq_bank/results/asap7/lsq_bank/base/3_3_place_gp.odb
  step top_synth make --no-print-directory -f flow/freight_lsq/Makefile NUM_CORES="$flow_cores" BANK_PLACE_STAGE=3_3_place_gp synth
  step top_early signoff run signoff/freight_lsq.toml -j "$flow_cores" --out "$out/freight_lsq_early" \
    --early build/freight_lsq/results/asap7/freight_lsq/base/1_2_yosys.v
}

rm -f "$out"/*.status

# Function checks, the power-off simulation and the flow run side by side
step top_function signoff run signoff/freight_lsq.toml --only lock,design,bench,coverage,mutants -j "$function_cores" --out "$out/freight_lsq" &
step bank_function signoff run signoff/lsq_bank.toml --only lock,design,bench,coverage,mutants -j "$bank_cores" --out "$out/lsq_bank" &
step power_off power_off &
step own_checks env OWN_CHECKS_OUT="$out/own_checks" tests/own_checks/run.sh &
layout &
wait

for name in top_function bank_function power_off own_checks bank_flow bank_early top_synth top_early; do
  if [ -f "$out/$name.status" ] && [ "$(cut -d' ' -f1 "$out/$name.status")" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    names+=("$name")
  fi
done

echo "ci: failed steps: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
