#!/usr/bin/env bash
# ============================================================================
# check_clamps.sh - run the clamp check on a top-level database
# ============================================================================
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/check_clamps.sh TOP.odb"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)

# A crash while reading the database ends without a verdict, which fails.
output=$(timeout 600 openroad -python -no_init -exit "$root/scripts/check_clamps.py" "$1" 2>&1)
status=$?
echo "$output" | grep -v -E '^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program)'
verdict=$(echo "$output" | grep -E '^CLAMPS (PASS|FAIL)' | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "CLAMPS PASS" ]; then
  [ -n "$verdict" ] || echo "CLAMPS FAIL (no verdict, status $status)"
  exit 1
fi
