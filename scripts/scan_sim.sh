#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh - scan shift simulation of the stitched netlists
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 [-o DIR] bank BANK.odb|BANK.v" >&2
  echo "       $0 [-o DIR] top TOP.odb|TOP.v BANK.odb|BANK.v" >&2
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
work=""
while getopts "o:" option; do
  case $option in
    o) work=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || usage
level=$1
shift
case $level in
  bank) [ $# -eq 1 ] || usage; top_module=lsq_bank ;;
  top)  [ $# -eq 2 ] || usage; top_module=freight_lsq ;;
  *)    usage ;;
esac

simulator=${SCAN_SIMULATOR:-verilator}
seeds=${SCAN_SEEDS:-"1 2"}
threads=${NUM_CORES:-2}
work=$(realpath -m "${work:-$repo/build/scan/$level}")
liberty=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
macro_models=("$repo"/rtl/macros/*.sv)

fail() {
  echo "scan_sim: $*" >&2
  echo "scan_sim: FAIL" >&2
  exit 1
}

for tool in python3 $simulator; do
  command -v "$tool" >/dev/null || fail "no $tool on the path"
done
[ -d "$liberty" ] || fail "no Liberty folder $liberty"
for input in "$@"; do
  [ -s "$input" ] || fail "no input $input"
done

if [ -d "$work" ] && [ ! -e "$work/.scan_sim" ] && [ -n "$(ls -A "$work")" ]; then
  fail "$work holds other files, give an empty or new folder"
fi
rm -rf "$work"
mkdir -p "$work/netlist" "$work/bench"
touch "$work/.scan_sim"
start=$SECONDS

# ============================================================================
# Netlists
# ============================================================================

netlists=()
for input in "$@"; do
  case $input in
    *.odb)
      command -v openroad >/dev/null || fail "no openroad on the path"
      netlist=$work/netlist/$(basename "${input%.odb}")_$(( ${#netlists[@]} )).v
      printf 'read_db {%s}\nwrite_verilog {%s}\n' "$(realpath "$input")" "$netlist" > "$work/netlist/write.tcl"
      timeout 600 openroad -no_init -no_splash -threads "$threads" -exit "$work/netlist/write.tcl" \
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
# Models and testbench
# ============================================================================

# Event simulators race on the zero-delay clock tree, so Icarus gets a
# clock-to-output delay. Verilator orders clock and data by itself.
delay=""
if [ "$simulator" = iverilog ]; then
  delay=0.010
fi
python3 "$repo/tb/scan/scan_models.py" --liberty "$liberty" --clock-to-output "$delay" \
  --macros fakeram_256x64 fakeregfile_32x46 lsq_bank \
  --output "$work/cells.v" "${netlists[@]}" || fail "no cell models"

python3 "$repo/tb/scan/scan_bench.py" prepare --top $top_module --directory "$work/bench" \
  --models "$work/cells.v" "${macro_models[@]}" --netlists "${netlists[@]}" | tee "$work/trace.log" \
  || fail "the chains could not be traced"

sources=("$work/cells.v" "${macro_models[@]}" "${netlists[@]}" "$work/bench/scan_shift_tb.v")

# ============================================================================
# Simulation
# ============================================================================

records=()
case $simulator in
  verilator)
    # Two-state: each run starts from its own random state, and the check
    # counts a bit that differs between runs as unknown.
    timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module scan_shift_tb \
      -j "$threads" --build-jobs "$threads" -Mdir "$work/obj" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${sources[@]}" > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
    runs=()
    for seed in $seeds; do
      run=$work/run_$seed
      mkdir -p "$run"
      cp "$work"/bench/stimulus_*.mem "$run/"
      (cd "$run" && timeout 900 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        > sim.log 2>&1) &
      runs+=($!)
      records+=("$run/scan_out.txt")
    done
    for run in "${runs[@]}"; do
      wait "$run" || fail "a simulation run failed, see $work/run_*/sim.log"
    done
    ;;
  iverilog)
    timeout 1800 iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb "${sources[@]}" \
      > "$work/build.log" 2>&1 || fail "iverilog build failed, see $work/build.log"
    run=$work/run_4state
    mkdir -p "$run"
    cp "$work"/bench/stimulus_*.mem "$run/"
    (cd "$run" && timeout 3600 vvp -n "$work/sim.vvp" > sim.log 2>&1) || fail "vvp failed, see $run/sim.log"
    records+=("$run/scan_out.txt")
    ;;
  *)
    fail "SCAN_SIMULATOR is $simulator, not verilator or iverilog"
    ;;
esac

# ============================================================================
# Verdict
# ============================================================================

echo "scan_sim: $level, ${#netlists[@]} netlists, $simulator, $((SECONDS - start)) s"
if python3 "$repo/tb/scan/scan_bench.py" check --directory "$work/bench" "${records[@]}" | tee "$work/scan_sim.rpt"; then
  echo "scan_sim: PASS"
else
  fail "a chain failed, see $work/scan_sim.rpt"
fi
