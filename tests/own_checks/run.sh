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

# Schedule of make signoff: every flow step, signoff run, the hand-off and
# the own checks stand in as tests/own_checks/flow_stub.sh, and make
# signoff runs with its -j3. The Makefile passes; copies in which the bank's
# clock-tree-to-GDS step no longer waits for its placement step, or the
# bank's flow takes NUM_CORES, must fail, as must a missing or unreadable
# call log.
schedule_run() {
  local name=$1 makefile=$2 stub=$PWD/tests/own_checks/flow_stub.sh
  shift 2
  rm -rf "$out/$name.calls" "$out/$name.logs"
  touch "$out/schedule_views.lef"
  FLOW_STUB_LOG="$out/$name.calls" make --no-print-directory -f "$makefile" REPO_DIR="$PWD" \
    SOURCE_DATES_DONE=1 FLOW_MAKE="$stub flow" SIGNOFF="$stub signoff" \
    HANDOFF_SCRIPT="$stub handoff" FINAL_CHECKS="$stub final_checks" \
    SIGNOFF_LOGS="$out/$name.logs" TOP_VIEWS_LEF="$out/schedule_views.lef" \
    BANK_ECO_LEF="$out/$name.eco.lef" HANDOFF_DIR="$out/$name.handoff" "$@" signoff \
    > "$out/$name.make.log" 2>&1
  # make signoff itself fails here, since the stubs give no verdict; the
  # call log is what is checked.
  python3 tests/own_checks/signoff_schedule.py "$out/$name.calls"
}
schedule_bad() {
  local name=$1 pattern=$2
  shift 2
  sed "$pattern" Makefile > "$out/$name.Makefile"
  if cmp -s Makefile "$out/$name.Makefile"; then
    echo "$name: the edit $pattern changed nothing"
    return 0
  fi
  schedule_run "$name" "$out/$name.Makefile" "$@"
}
expect schedule           0 schedule_run schedule Makefile NUM_CORES=4
expect schedule_parallel  1 schedule_bad schedule_parallel 's/^bank-final: bank-place$/bank-final:/'
expect schedule_threads   1 schedule_bad schedule_threads 's/NUM_CORES=$(BANK_CORES)/NUM_CORES=$(NUM_CORES)/' NUM_CORES=4
expect schedule_missing   1 python3 tests/own_checks/signoff_schedule.py "$out/none.calls"
expect schedule_unparsed  1 sh -c "printf 'started something\\n' > '$out/bad.calls' && python3 tests/own_checks/signoff_schedule.py '$out/bad.calls'"

# The failing runs must name their cause
grep -q "SLVT cells, over 32%" "$out/slvt_over.log" || { echo "own_checks: FAIL: slvt_over gives no share"; failed=1; }
grep -q "is 12.500 um, over 12 um" "$out/channels_over.log" || { echo "own_checks: FAIL: channels_over gives no width"; failed=1; }
grep -q "bank.place and bank.final ran at once" "$out/schedule_parallel.log" || { echo "own_checks: FAIL: schedule_parallel names no overlap"; failed=1; }
grep -q "bank.place ran at NUM_CORES=4, not 8" "$out/schedule_threads.log" || { echo "own_checks: FAIL: schedule_threads names no thread count"; failed=1; }

exit $failed
