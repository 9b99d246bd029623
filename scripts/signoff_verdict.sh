#!/usr/bin/env bash
# ============================================================================
# signoff_verdict.sh - verdict of each level's signoff run
# ============================================================================
# Usage: signoff_verdict.sh LOG_STEM...   (reads STEM.log and STEM.status)

set -uo pipefail

if [ $# -eq 0 ]; then
  echo "signoff_verdict: no level named" >&2
  exit 2
fi

failed=0
for stem in "$@"; do
  level=$(basename "$stem")
  if [ ! -f "$stem.status" ] || [ ! -f "$stem.log" ]; then
    echo "signoff_verdict: $level FAIL, its signoff run did not run or left no log"
    failed=1
    continue
  fi
  status=$(cat "$stem.status")
  verdict=$(grep -v '^[[:space:]]*$' "$stem.log" | tail -n 1)
  case "$verdict" in
    "SIGNOFF PASS" | "SIGNOFF PASS "*) passed=1 ;;
    *) passed=0 ;;
  esac
  if [ "$status" = 0 ] && [ "$passed" = 1 ]; then
    echo "signoff_verdict: $level SIGNOFF PASS"
  else
    echo "signoff_verdict: $level FAIL, exit status $status, last line: ${verdict:-none}"
    failed=1
  fi
done
exit $failed
