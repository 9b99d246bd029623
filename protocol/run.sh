#!/usr/bin/env bash
# ============================================================================
# run.sh - check the Murphi protocol models with rumur
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/protocol}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-1200}

command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
command -v cc > /dev/null || { echo "cc not found"; exit 1; }
mkdir -p "$build"

# Each run is a model with some constants set, named NAME: FILE CONSTANT=VALUE ...
runs=(
  "message_safety:lsq_message.m"
  "message_liveness:lsq_message.m MARKED_DATA=false CHECK_LIVENESS=true"
  "pipeline_waits:lsq_pipeline.m"
  "pipeline_banks:lsq_pipeline.m LOW_BYTE_STORES=false OTHER_BANK_OPS=true"
  "pipeline_reports:lsq_pipeline.m WINDOW=3 LOW_BYTE_STORES=false"
  "pipeline_waits_liveness:lsq_pipeline.m MARKED_DATA=false CHECK_LIVENESS=true"
  "pipeline_banks_liveness:lsq_pipeline.m LOW_BYTE_STORES=false OTHER_BANK_OPS=true MARKED_DATA=false CHECK_LIVENESS=true"
  "pipeline_reports_liveness:lsq_pipeline.m WINDOW=3 LOW_BYTE_STORES=false MARKED_DATA=false CHECK_LIVENESS=true"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

status=0
for run in "${runs[@]}"; do
  name=${run%%:*}
  spec=${run#*:}
  read -r -a words <<< "$spec"
  model=${words[0]}
  source="$build/$name.m"
  cp "$root/protocol/$model" "$source"

  # Constants
  for setting in "${words[@]:1}"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -Eq "^  $constant +:" "$source" || { echo "$name: no constant $constant in $model"; exit 1; }
    sed -i -E "s/^(  $constant +: ).*;/\1$value;/" "$source"
  done

  # Verifier
  rumur --deadlock-detection stuck --threads "$threads" --pack-state off \
    --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 || {
    cat "$build/$name.rumur.log"; echo "$name: rumur failed"; status=1; continue; }
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 || {
    tail -20 "$build/$name.cc.log"; echo "$name: compile failed"; status=1; continue; }

  # Check
  start=$(date +%s)
  set +e
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | awk '{print $1}' || true)
  if [ $code -eq 0 ] && grep -q "No error found" "$build/$name.log" && [ -n "$states" ]; then
    verdict=pass
  else
    verdict=FAIL
    status=1
    grep -v "states explored in" "$build/$name.log" | grep -A3 "error trace for" | head -4 || true
    [ $code -eq 124 ] && echo "$name: timed out after $limit s"
  fi
  printf '%-28s %-5s %10s states %5d s\n' "$name" "$verdict" "${states:-?}" "$seconds"
done

if [ $status -eq 0 ]; then
  echo "MODEL PASS"
else
  echo "MODEL FAIL"
fi
exit $status
