#!/usr/bin/env bash
# ============================================================================
# ci.sh - continuous integration steps and their summary
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log"
  fi
}

# Function checks
step top_function  signoff run signoff/freight_lsq.toml --only lock,design,bench,coverage,mutants -j "$cores" --out "$out/freight_lsq"
step bank_function signoff run signoff/lsq_bank.toml --only lock,design,bench,coverage,mutants -j "$cores" --out "$out/lsq_bank"

# Four-state power-off simulation of the east pair
step power_off env POWER_BUILD="$out/power" tb/power/run_power_off.sh

# Bank flow through global placement, with its gates
step bank_flow make --no-print-directory -f flow/lsq_bank/Makefile NUM_CORES="$cores" ci

# The top's synthesis on views of the globally placed bank
step top_synth make --no-print-directory -f flow/freight_lsq/Makefile NUM_CORES="$cores" BANK_PLACE_STAGE=3_3_place_gp synth

# Constraints and taps before routing
step bank_early signoff run signoff/lsq_bank.toml -j "$cores" --out "$out/lsq_bank_early" \
  --early build/lsq_bank/results/asap7/lsq_bank/base/3_3_place_gp.odb
step top_early  signoff run signoff/freight_lsq.toml -j "$cores" --out "$out/freight_lsq_early" \
  --early build/freight_lsq/results/asap7/freight_lsq/base/1_2_yosys.v

echo "ci: failed steps: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
