#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh - flat timing of the top with every bank copy
# ============================================================================

set -euo pipefail

usage() {
  cat >&2 <<EOF
usage: $0 [-o DIR] [-s SDC] [-m MODES] [-c CORNERS] [-t TOP_SPEF -b BANK_SPEF] [-p] TOP.odb|TOP.v BANK.odb|BANK.v
  -s  the top's SDC (default constraints/freight_lsq.sdc)
  -m  modes of the top SDC (default "func half shift")
  -c  corners (default "slow fast")
  -t  the top's SPEF, -b the bank's, read under each lsq_bank instance;
      CORNER in either name is replaced by the corner
  -p  propagated clocks (a built clock tree)
EOF
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
work=""
sdc=$repo/constraints/freight_lsq.sdc
modes="func half shift"
corners="slow fast"
top_spef=""
bank_spef=""
propagated=0
while getopts "o:s:m:c:t:b:p" option; do
  case $option in
    o) work=$OPTARG ;;
    s) sdc=$OPTARG ;;
    m) modes=$OPTARG ;;
    c) corners=$OPTARG ;;
    t) top_spef=$OPTARG ;;
    b) bank_spef=$OPTARG ;;
    p) propagated=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 2 ] || usage

threads=${NUM_CORES:-2}
work=${work:-$repo/build/flat_timing}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

fail() {
  echo "flat_timing: $*" >&2
  echo "flat_timing: FAIL" >&2
  exit 1
}

command -v sta >/dev/null || fail "no sta on the path"
[ -d "$platform/lib/NLDM" ] || fail "no Liberty folder $platform/lib/NLDM"
for input in "$@" "$sdc"; do
  [ -s "$input" ] || fail "no input $input"
done
if [ -n "$top_spef$bank_spef" ] && { [ -z "$top_spef" ] || [ -z "$bank_spef" ]; }; then
  fail "give both the top's and the bank's SPEF, or neither"
fi
for corner in $corners; do
  for spef in $top_spef $bank_spef; do
    [ -s "${spef//CORNER/$corner}" ] || fail "no SPEF ${spef//CORNER/$corner}"
  done
done

if [ -d "$work" ] && [ ! -e "$work/.flat_timing" ] && [ -n "$(ls -A "$work")" ]; then
  fail "$work holds other files, give an empty or new folder"
fi
rm -rf "$work"
mkdir -p "$work/netlist" "$work/reports" "$work/logs"
touch "$work/.flat_timing"

# ============================================================================
# Netlists
# ============================================================================

netlists=()
for input in "$@"; do
  case $input in
    *.odb)
      command -v openroad >/dev/null || fail "no openroad on the path"
      netlist=$work/netlist/$(basename "${input%.odb}")_${#netlists[@]}.v
      printf 'read_db {%s}\nwrite_verilog {%s}\n' "$(realpath "$input")" "$netlist" > "$work/netlist/write.tcl"
      timeout 600 openroad -no_init -no_splash -threads 1 -exit "$work/netlist/write.tcl" \
        > "$work/netlist/write.log" 2>&1 || fail "openroad could not write a netlist from $input"
      ;;
    *.v)
      netlist=$(realpath "$input")
      ;;
    *)
      fail "$input is neither a database (.odb) nor a netlist (.v)"
      ;;
  esac
  netlists+=("$netlist")
done

# ============================================================================
# Sessions, one mode and corner each
# ============================================================================

# Several corners in one session mix their clock latencies, so every corner
# and mode is timed in a session of its own.
export FLAT_TOP_NETLIST=${netlists[0]}
export FLAT_BANK_NETLIST=${netlists[1]}
export FLAT_SDC=$(realpath "$sdc")
export FLAT_REPORT_DIR=$work/reports
export FLAT_LIBERTY_DIR=$platform/lib/NLDM
export FLAT_PROPAGATED=$propagated
unset LSQ_SDC_MODE

session() {
  local mode=$1 corner=$2
  SIGNOFF_MODE=$mode FLAT_CORNER=$corner \
    FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_BANK_SPEF=${bank_spef//CORNER/$corner} \
    timeout 1800 sta -no_init -no_splash -threads 1 -exit "$repo/scripts/flat_timing.tcl" \
    > "$work/logs/${mode}_$corner.log" 2>&1
}

start=$SECONDS
running=0
for mode in $modes; do
  for corner in $corners; do
    session "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$threads" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done
done
wait || true

# ============================================================================
# Summary
# ============================================================================

summary=$work/flat_timing.rpt
failed=0
violated=0
{
  echo "Flat timing of ${netlists[0]} with ${netlists[1]} under each bank instance"
  echo "constraints: $FLAT_SDC"
  echo "parasitics: ${top_spef:-none}${bank_spef:+ and $bank_spef}; clocks: $([ $propagated = 1 ] && echo propagated || echo ideal)"
  echo
  printf "%-6s %-6s %12s %14s %12s %14s %13s  %s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
    unconstrained result
} > "$summary"
for mode in $modes; do
  for corner in $corners; do
    log=$work/logs/${mode}_$corner.log
    values=()
    for key in "worst slack max" "tns max" "worst slack min" "tns min"; do
      value=$(sed -n "s/^$key \(-\{0,1\}[0-9][0-9.]*\)\$/\1/p" "$log" 2>/dev/null | tail -n 1 || true)
      values+=("${value:-?}")
    done
    open_ends=$(sed -n 's/^Warning: There are \([0-9]*\) unconstrained endpoints.$/\1/p' \
      "$work/reports/${mode}_$corner.check_setup.rpt" 2>/dev/null || true)
    units=$(sed -n 's/^ *time \(1ps\|1ns\)$/\1/p' "$log" 2>/dev/null || true)
    if [ -f "$log" ] && grep -q "^Error" "$log"; then
      result="FAIL: $(grep -m1 '^Error' "$log")"
      failed=$((failed + 1))
    elif [ ! -f "$log" ] || ! grep -q "^flat_timing: done" "$log" || [ "$units" != 1ps ] \
         || [[ " ${values[*]} " == *" ? "* ]]; then
      result="FAIL: no complete report, see $log"
      failed=$((failed + 1))
    elif awk -v setup="${values[0]}" -v hold="${values[2]}" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then
      result="violated"
      violated=$((violated + 1))
    else
      result="met"
    fi
    printf "%-6s %-6s %9s ps %11s ps %9s ps %11s ps %13s  %s\n" "$mode" "$corner" "${values[@]}" \
      "${open_ends:-0}" "$result" >> "$summary"
  done
done
echo >> "$summary"
echo "$((SECONDS - start)) s; reports under $work/reports" >> "$summary"
cat "$summary"

if [ "$failed" -gt 0 ]; then
  fail "$failed sessions gave no usable report"
fi
if [ "$violated" -gt 0 ] && [ "${FLAT_TIMING_STRICT:-0}" = 1 ]; then
  fail "$violated sessions violate setup or hold"
fi
echo "flat_timing: every session reported, $violated violate setup or hold"
