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

# Source dates: a file of unchanged content gets its recorded date back, a
# changed one keeps its own; an unreadable record or a missing folder fails
source_dates_test() {
  local repo="$out/source_dates_repo" record="$out/source_dates_repo.txt"
  rm -rf "$repo" "$record"
  mkdir -p "$repo"
  git -C "$repo" init -q && printf 'a\n' > "$repo/same" && printf 'b\n' > "$repo/changed" &&
    git -C "$repo" add same changed || return 1
  touch -d '2026-01-01 00:00:00' "$repo/same" "$repo/changed"
  python3 scripts/source_dates.py "$repo" "$record" || return 1
  touch "$repo/same"
  printf 'c\n' > "$repo/changed"
  python3 scripts/source_dates.py "$repo" "$record" || return 1
  # Whole dates in seconds: a day of the year alone matches on the same day
  # of a later year.
  local old_date; old_date=$(date -d '2026-01-01 00:00:00' +%s)
  [ "$(date -r "$repo/same" +%s)" = "$old_date" ] || { echo "same: not restored"; return 1; }
  [ "$(date -r "$repo/changed" +%s)" != "$old_date" ] || { echo "changed: given the old date"; return 1; }
  grep -q " changed\$" "$record" || return 1
  echo "source dates: restored and kept as expected"
}
expect source_dates        0 source_dates_test
expect source_dates_record 1 sh -c "printf 'no date here\\n' > '$out/bad_record.txt' && python3 scripts/source_dates.py . '$out/bad_record.txt'"
expect source_dates_nodir  1 python3 scripts/source_dates.py /nonexistent "$out/nodir.txt"

# The failing runs must name their cause
grep -q "SLVT cells, over 32%" "$out/slvt_over.log" || { echo "own_checks: FAIL: slvt_over gives no share"; failed=1; }
grep -q "is 12.500 um, over 12 um" "$out/channels_over.log" || { echo "own_checks: FAIL: channels_over gives no width"; failed=1; }

exit $failed
