#!/usr/bin/env bash
# ============================================================================
# stage_timing.sh - timing of a flow stage database, every mode and corner
# ============================================================================

set -euo pipefail

usage() {
  cat >&2 <<EOF
usage: $0 [-o DIR] [-b BANK_VIEWS] [-m MODES] [-j SESSIONS] LEVEL STAGE.odb PARASITICS
  LEVEL       lsq_bank or freight_lsq
  STAGE.odb   a stage database of the flow (3_place.odb, 4_cts.odb, 5_1_grt.odb ...)
  PARASITICS  placement   the placement estimate, for stages up to the tree
              guides      the global routes kept in the database, for a
                          global-routed stage whose flow wrote no SPEF
              FILE.spef   the stage's or a routed SPEF; CORNER in the name is
                          replaced by the corner
  -o  output folder (default build/stage_timing/LEVEL)
  -b  the bank's views for the top (default \$BANK_VIEW_DIR)
  -m  modes (default every mode of the level's SDC)
  -j  sessions at once, one thread each (default 6, at most 6)
EOF
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
work=""
bank_views=${BANK_VIEW_DIR:-}
modes=""
sessions=6
while getopts "o:b:m:j:" option; do
  case $option in
    o) work=$OPTARG ;;
    b) bank_views=$OPTARG ;;
    m) modes=$OPTARG ;;
    j) sessions=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 3 ] || usage
level=$1
database=$2
source_name=$3

fail() {
  echo "stage_timing: $*" >&2
  echo "stage_timing: FAIL" >&2
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
liberty_dir=$platform/lib/NLDM
corners="slow fast typ"

case $level in
  lsq_bank)
    all_modes="func shift"
    macro_libs="$liberty_dir/fakeregfile_32x46.lib"
    ;;
  freight_lsq)
    all_modes="func half shift"
    [ -n "$bank_views" ] || fail "the top needs the bank's views (-b or BANK_VIEW_DIR)"
    macro_libs="$liberty_dir/fakeram_256x64.lib"
    ;;
  *)
    usage
    ;;
esac
modes=${modes:-$all_modes}
for mode in $modes; do
  [[ " $all_modes " == *" $mode "* ]] || fail "$level has no mode $mode"
done
[[ $sessions =~ ^[1-6]$ ]] || fail "sessions at once must be 1 to 6, not $sessions"

command -v openroad >/dev/null || fail "no openroad on the path"
[ -d "$liberty_dir" ] || fail "no Liberty folder $liberty_dir"
[ -s "$platform/setRC.tcl" ] || fail "no wire RC file $platform/setRC.tcl"
sdc=$repo/constraints/$level.sdc
for input in "$database" "$sdc" $macro_libs; do
  [ -s "$input" ] || fail "no input $input"
done
database=$(realpath "$database")

# The stage number of the file name tells whether the tree is built.
case $(basename "$database") in
  [123]_*.odb) tree_built=0 ;;
  [456]_*.odb) tree_built=1 ;;
  *)           fail "$(basename "$database") is not a stage database of the flow (N_name.odb)" ;;
esac

# The top's bank clock pins are early by the bank's insertion until the
# tree is built, by the mean register arrival that the bank's views carry
# (with the top's late derate, in stage_timing.tcl) unless the environment
# gives a figure, as in the flow.
bank_insertion=${LSQ_BANK_CLOCK_INSERTION:-}
bank_insertion_views=0
if [ "$level" = freight_lsq ] && [ -z "$bank_insertion" ]; then
  bank_insertion_views=1
  clock_file=$bank_views/lsq_bank_slow_clock.txt
  [ -s "$clock_file" ] || fail "no bank clock figures $clock_file"
  bank_insertion=$(sed -n 's/^clk registers [0-9]* min [0-9.]* mean \([0-9.]*\) max [0-9.]*$/\1/p' "$clock_file")
  [ -n "$bank_insertion" ] || fail "unread bank clock figures in $clock_file"
fi
[ "$level" != freight_lsq ] || [[ $bank_insertion =~ ^[0-9.]+$ ]] || fail "bank insertion '$bank_insertion' is no figure"

# ASAP7 has one RC set, so the flow writes a slow and a fast SPEF alone, and
# the typical corner reads the slow one where no typical one is written.
spef_of() {
  local corner=$1 file
  file=${source_name//CORNER/$corner}
  if [ "$corner" = typ ] && [ ! -e "$file" ]; then
    file=${source_name//CORNER/slow}
  fi
  echo "$file"
}

case $source_name in
  placement | guides)
    parasitics=$source_name
    ;;
  *.spef)
    parasitics=spef
    for corner in $corners; do
      [ -s "$(spef_of "$corner")" ] || fail "no SPEF $(spef_of "$corner")"
    done
    ;;
  *)
    fail "parasitics $source_name are none of placement, guides or a SPEF"
    ;;
esac
if [ "$parasitics" != placement ] && [ "$tree_built" = 0 ]; then
  fail "$(basename "$database") is before the tree, read it with the placement estimate"
fi

if [ "$level" = freight_lsq ]; then
  for corner in $corners; do
    [ -s "$bank_views/lsq_bank_$corner.lib" ] || fail "no bank view $bank_views/lsq_bank_$corner.lib"
  done
fi

work=${work:-$repo/build/stage_timing/$level}
if [ -d "$work" ] && [ ! -e "$work/.stage_timing" ] && [ -n "$(ls -A "$work")" ]; then
  fail "$work holds other files, give an empty or new folder"
fi
rm -rf "$work"
mkdir -p "$work/logs" "$work/reports"
touch "$work/.stage_timing"

# ============================================================================
# Sessions, one mode and corner each
# ============================================================================

# Several corners in one session mix their clock latencies, so every corner
# and mode is timed in a session of its own.
export STAGE_LEVEL=$level
export STAGE_ODB=$database
export STAGE_PARASITICS=$parasitics
export STAGE_SDC=$sdc
export STAGE_REPORT_DIR=$work/reports
export STAGE_PLATFORM_DIR=$platform
export STAGE_LIBERTY_DIR=$liberty_dir
export STAGE_TREE_BUILT=$tree_built
export STAGE_BANK_INSERTION=$bank_insertion
export STAGE_BANK_INSERTION_VIEWS=$bank_insertion_views
unset LSQ_SDC_MODE

session() {
  local mode=$1 corner=$2 libs=$macro_libs spef="" status=0
  [ "$level" = freight_lsq ] && libs="$libs $(realpath "$bank_views/lsq_bank_$corner.lib")"
  [ "$parasitics" = spef ] && spef=$(realpath "$(spef_of "$corner")")
  SIGNOFF_MODE=$mode STAGE_CORNER=$corner STAGE_MACRO_LIBS=$libs STAGE_SPEF=$spef \
    timeout 3600 openroad -no_init -no_splash -threads 1 -exit "$repo/scripts/stage_timing.tcl" \
    > "$work/logs/${mode}_$corner.log" 2>&1 || status=$?
  echo "$status" > "$work/logs/${mode}_$corner.status"
}

start=$SECONDS
running=0
for corner in $corners; do
  for mode in $modes; do
    session "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$sessions" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done
done
wait || true

# ============================================================================
# Summary
# ============================================================================

number='-\{0,1\}[0-9][0-9]*\.[0-9]'
count='[0-9][0-9]*'

# Each figure is taken from its line of the session log, and a line that is
# missing or does not parse fails the session.
figure() {
  local log=$1 pattern=$2 value
  value=$(sed -n "s/^stage_timing: $pattern\$/\1/p" "$log" | tail -n 1)
  [ -n "$value" ] || return 1
  echo "$value"
}

check_session() {
  local mode=$1 corner=$2 log status stem listed counted wires
  log=$work/logs/${mode}_$corner.log
  stem=$work/reports/${mode}_$corner
  [ -s "$log" ] || { echo "no log"; return; }
  if grep -q '^Error\|\[ERROR' "$log"; then
    grep -m 1 '^Error\|\[ERROR' "$log"
    return
  fi
  status=$(cat "$work/logs/${mode}_$corner.status" 2>/dev/null || echo none)
  [ "$status" = 0 ] || { echo "session ended with status $status"; return; }
  if grep -q '^Warning.*\.spef line' "$log"; then
    echo "$(grep -c '^Warning.*\.spef line' "$log") warnings from the SPEF reader"
    return
  fi
  grep -q '^ *time 1ps$' "$log" || { echo "time unit is not 1ps"; return; }
  if [ "$tree_built" = 1 ]; then
    wires="each with wire capacitance"
  else
    wires=ideal
  fi
  grep -q "^stage_timing: clock nets [0-9]*, $wires\$" "$log" || { echo "no clock wire check"; return; }
  grep -q '^stage_timing: done$' "$log" || { echo "no end of report"; return; }
  for report in setup hold; do
    [ -s "$stem.$report.rpt" ] || { echo "no $report report"; return; }
  done

  # The electrical report lists violators alone, so it is empty on a clean
  # stage and must list as many as the session counted.
  [ -e "$stem.electrical.rpt" ] || { echo "no electrical report"; return; }
  listed=$(grep -c 'VIOLATED' "$stem.electrical.rpt" || true)
  counted=$(sed -n "s/^stage_timing: misses slew \($count\) cap \($count\) fanout \($count\)\$/\1 + \2 + \3/p" "$log")
  [ -n "$counted" ] || { echo "no misses line"; return; }
  [ "$listed" -eq $((counted)) ] || { echo "electrical report lists $listed violators, the session counted $((counted))"; return; }
  grep -q '^Startpoint\|^No paths found' "$stem.setup.rpt" || { echo "setup report holds no paths section"; return; }
  grep -q '^Startpoint\|^No paths found' "$stem.hold.rpt" || { echo "hold report holds no paths section"; return; }
  if [ "$parasitics" != placement ]; then
    [ -s "$stem.annotation.rpt" ] || { echo "no annotation report"; return; }
  fi
  echo ok
}

summary=$work/stage_timing.rpt
failed=0
{
  echo "Stage timing of $database ($level)"
  echo "constraints: $sdc, modes $modes"
  echo "parasitics: $parasitics$([ "$parasitics" = spef ] && echo " ($source_name)"); clocks: $([ "$tree_built" = 1 ] && echo propagated || echo ideal)"
  [ "$level" = freight_lsq ] && echo "bank views: $(realpath "$bank_views")"
  echo
  printf "%-6s %-6s %12s %8s %12s %8s %6s %6s %6s %14s  %s\n" mode corner "setup WNS" "failing" "hold WNS" \
    "failing" slew cap fanout "clock pin slew" result
} > "$summary"
for mode in $modes; do
  for corner in $corners; do
    log=$work/logs/${mode}_$corner.log
    result=$(check_session "$mode" "$corner")
    setup="?" setup_ends="?" hold="?" hold_ends="?" slew="?" cap="?" fanout="?" clock="-"
    if [ "$result" = ok ]; then
      line=$(grep '^stage_timing: setup worst' "$log" | tail -n 1)
      setup=$(sed -n "s/^stage_timing: setup worst \($number\) ps, $count failing endpoints\$/\1/p" <<< "$line")
      setup_ends=$(sed -n "s/^stage_timing: setup worst $number ps, \($count\) failing endpoints\$/\1/p" <<< "$line")
      line=$(grep '^stage_timing: hold worst' "$log" | tail -n 1)
      hold=$(sed -n "s/^stage_timing: hold worst \($number\) ps, $count failing endpoints\$/\1/p" <<< "$line")
      hold_ends=$(sed -n "s/^stage_timing: hold worst $number ps, \($count\) failing endpoints\$/\1/p" <<< "$line")
      line=$(grep '^stage_timing: misses' "$log" | tail -n 1)
      read -r slew cap fanout < <(sed -n "s/^stage_timing: misses slew \($count\) cap \($count\) fanout \($count\)\$/\1 \2 \3/p" \
        <<< "$line") || true
      if [ "$corner" = typ ] && [ "$tree_built" = 1 ]; then
        clock=$(figure "$log" "clock pin slew worst \($number\) ps at .*, $count of $count pins over 60 ps" || true)
        clock=${clock:+$clock ps}
      fi
      for value in "$setup" "$setup_ends" "$hold" "$hold_ends" "$slew" "$cap" "$fanout" "${clock:-}"; do
        [ -n "$value" ] || result="a figure line did not parse, see $log"
      done
    fi
    [ "$result" = ok ] || failed=$((failed + 1))
    [ "$result" = ok ] && result=read || result="FAIL: $result"
    printf "%-6s %-6s %9s ps %8s %9s ps %8s %6s %6s %6s %14s  %s\n" "$mode" "$corner" "${setup:-?}" "${setup_ends:-?}" \
      "${hold:-?}" "${hold_ends:-?}" "${slew:-?}" "${cap:-?}" "${fanout:-?}" "${clock:-?}" "$result" >> "$summary"
  done
done
echo >> "$summary"
for mode in $modes; do
  line=$(grep '^stage_timing: clock pin slew worst' "$work/logs/${mode}_typ.log" 2>/dev/null | tail -n 1 || true)
  [ -z "$line" ] || echo "clock pins, $mode typ: ${line#stage_timing: clock pin slew }" >> "$summary"
done
echo "$((SECONDS - start)) s, $sessions sessions at once; logs under $work/logs, reports under $work/reports" >> "$summary"

# Summary lines
# Every row of the table must read back as figures, so that a change of
# the session's output cannot pass as a blank or shifted column.
row="^[a-z]* *\(slow\|fast\|typ\) *$number ps *$count *$number ps *$count *$count *$count *$count *\(-\|$number ps\)  read$"
rows=0
while IFS= read -r line; do
  case $line in
    "clock pins, "*)
      grep -q "^clock pins, [a-z]* typ: worst $number ps at [^ ]*, $count of $count pins over 60 ps\$" <<< "$line" \
        || { cat "$summary"; fail "summary line did not parse: $line"; }
      ;;
    "mode "* | "Stage timing of "* | "constraints: "* | "parasitics: "* | "bank views: "* | "" | *" s, "*" sessions at once;"*) ;;
    *"  FAIL: "*) ;;
    *)
      grep -q "$row" <<< "$line" || { cat "$summary"; fail "summary line did not parse: $line"; }
      rows=$((rows + 1))
      ;;
  esac
done < "$summary"
cat "$summary"

if [ "$failed" -gt 0 ]; then
  fail "$failed of $(( $(wc -w <<< "$modes") * 3 )) sessions gave no complete report"
fi
[ "$rows" -eq $(( $(wc -w <<< "$modes") * 3 )) ] || fail "$rows summary rows for $(( $(wc -w <<< "$modes") * 3 )) sessions"
echo "stage_timing: every session reported"
