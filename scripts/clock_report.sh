#!/usr/bin/env bash
# ============================================================================
# clock_report.sh - core clock figures of the bank or the flat top
# ============================================================================

set -uo pipefail

usage() {
  cat >&2 <<'EOF'
usage: clock_report.sh --level bank|top --corner slow|fast|typ [options]
  --netlist FILE --spef FILE             the level's netlist and parasitics
  --bank-netlist FILE --bank-spef FILE   the bank's, for every bank of the top
  --odb FILE [--bank-odb FILE]           databases instead, with the placement
                                         estimate (needs --work)
  --work DIR                             folder for netlists exported from --odb
  --mode NAME                            SDC mode (default func)
  --sdc FILE                             default constraints/LEVEL.sdc
  --bank-sdc FILE                        default constraints/lsq_bank.sdc
  --clock-layer LAYER                    clock wire estimate for --odb (default M5)
  --skew-limit PS --insertion-limit PS   default 100 and 595
EOF
  exit 2
}

script_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(cd "$script_dir/.." && pwd)

level=""
corner=""
mode=func
netlist=""
spef=""
bank_netlist=""
bank_spef=""
odb=""
bank_odb=""
work=""
sdc=""
bank_sdc=$repo_dir/constraints/lsq_bank.sdc
clock_layer=M5
skew_limit=100
insertion_limit=595

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --level)           level=$2 ;;
    --corner)          corner=$2 ;;
    --mode)            mode=$2 ;;
    --netlist)         netlist=$2 ;;
    --spef)            spef=$2 ;;
    --bank-netlist)    bank_netlist=$2 ;;
    --bank-spef)       bank_spef=$2 ;;
    --odb)             odb=$2 ;;
    --bank-odb)        bank_odb=$2 ;;
    --work)            work=$2 ;;
    --sdc)             sdc=$2 ;;
    --bank-sdc)        bank_sdc=$2 ;;
    --clock-layer)     clock_layer=$2 ;;
    --skew-limit)      skew_limit=$2 ;;
    --insertion-limit) insertion_limit=$2 ;;
    *)                 usage ;;
  esac
  shift 2
done

case $level in
  bank) cell=lsq_bank ;;
  top)  cell=freight_lsq ;;
  *)    usage ;;
esac
[ -n "$corner" ] || usage
[ -n "$sdc" ] || sdc=$repo_dir/constraints/$cell.sdc

export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${NUM_CORES:-4}

# The export needs a database, so it runs in openroad. The report links
# netlists without a technology, so it runs in sta.
run_step() {
  local tool=sta
  [ "$CLOCK_STEP" = export ] && tool=openroad
  $tool -no_init -no_splash -threads "$threads" -exit "$script_dir/clock_report.tcl"
}

# Databases are exported to netlists and estimated SPEFs first.
export_odb() {
  local database=$1 name=$2 design_sdc=$3
  if [ ! -r "$database" ]; then
    echo "FAIL: cannot read $database" >&2
    exit 2
  fi
  CLOCK_STEP=export CLOCK_LEVEL=$level CLOCK_ODB=$database CLOCK_CELL=$name \
  CLOCK_SDC=$design_sdc CLOCK_WIRE_LAYER=$clock_layer \
  CLOCK_NETLIST=$work/$name.v CLOCK_SPEF=$work/$name.spef \
  CLOCK_BANK_LIB=${CLOCK_BANK_LIB:-} \
    run_step > "$work/export_$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -s "$work/$name.v" ] || [ ! -s "$work/$name.spef" ]; then
    tail -n 5 "$work/export_$name.log" >&2
    echo "FAIL: export of $database failed, see $work/export_$name.log" >&2
    exit 2
  fi
}

if [ -n "$odb" ]; then
  [ -n "$work" ] || usage
  mkdir -p "$work"
  if [ "$level" = top ]; then
    [ -n "$bank_odb" ] || usage
    export_odb "$bank_odb" lsq_bank "$bank_sdc"
    bank_netlist=$work/lsq_bank.v
    bank_spef=$work/lsq_bank.spef
  fi
  export_odb "$odb" "$cell" "$sdc"
  netlist=$work/$cell.v
  spef=$work/$cell.spef
fi

export CLOCK_STEP=report CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_MODE=$mode \
       CLOCK_SDC=$sdc CLOCK_NETLIST=$netlist CLOCK_SPEF=$spef \
       CLOCK_BANK_NETLIST=$bank_netlist CLOCK_BANK_SPEF=$bank_spef \
       CLOCK_SKEW_LIMIT=$skew_limit CLOCK_INSERTION_LIMIT=$insertion_limit

# Only the verdict line counts. A session that ends without one has failed,
# and so does one whose SPEF reader dropped a node or a net, since the
# timer then leaves those wires out without an error.
output=$(run_step 2>&1)
status=$?
printf '%s\n' "$output" | grep -v '^\[WARNING\|^\[INFO\|^Warning'
spef_warnings=$(printf '%s\n' "$output" | grep -c '^Warning.*\.spef line')
if [ "$spef_warnings" -gt 0 ]; then
  printf '%s\n' "$output" | grep '^Warning.*\.spef line' | head -n 3
  echo "FAIL: $spef_warnings warnings from the SPEF reader"
  exit 2
fi
verdict=$(printf '%s\n' "$output" | grep '^PASS:\|^FAIL:' | tail -n 1)
case $verdict in
  PASS:*) [ $status -eq 0 ] && exit 0 ;;
  FAIL:*) [ $status -ne 0 ] && exit $status ;;
esac
echo "FAIL: the clock report ended without a verdict (status $status)"
exit 2
