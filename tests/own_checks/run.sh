#!/usr/bin/env bash
# ============================================================================
# run.sh - the own layout checks on good and bad databases
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OWN_CHECKS_OUT:-build/own_checks}
rm -rf "$out"
mkdir -p "$out"
if ! openroad -python -no_init -exit tests/own_checks/make_databases.py "$out" > "$out/make_databases.log" 2>&1; then
  echo "own_checks: FAIL: the test databases could not be written"
  tail -n 20 "$out/make_databases.log"
  exit 1
fi

failed=0

# expect NAME STATUS COMMAND...: the command must exit with STATUS
expect() {
  local name=$1 want=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local got=$?
  if [ "$got" = "$want" ]; then
    echo "own_checks: $name exits $got as expected"
  else
    echo "own_checks: FAIL: $name exits $got, not $want"
    tail -n 20 "$out/$name.log"
    failed=1
  fi
}

expect slvt_within   0 openroad -python -no_init -exit scripts/slvt_share.py "$out/slvt_within.odb"
expect slvt_over     1 openroad -python -no_init -exit scripts/slvt_share.py "$out/slvt_over.odb"
expect slvt_missing  1 openroad -python -no_init -exit scripts/slvt_share.py "$out/none.odb"
expect channels_within 0 openroad -python -no_init -exit scripts/floorplan_report.py "$out/channels_within.odb"
expect channels_over   1 openroad -python -no_init -exit scripts/floorplan_report.py "$out/channels_over.odb"
expect verdict_pass  0 scripts/signoff_verdict.sh tests/own_checks/verdicts/pass
expect verdict_open  1 scripts/signoff_verdict.sh tests/own_checks/verdicts/open
expect verdict_fail  1 scripts/signoff_verdict.sh tests/own_checks/verdicts/fail
expect verdict_none  1 scripts/signoff_verdict.sh tests/own_checks/verdicts/missing

# The failing runs must name their cause
grep -q "SLVT cells, over 32%" "$out/slvt_over.log" || { echo "own_checks: FAIL: slvt_over gives no share"; failed=1; }
grep -q "is 12.500 um, over 12 um" "$out/channels_over.log" || { echo "own_checks: FAIL: channels_over gives no width"; failed=1; }

exit $failed
