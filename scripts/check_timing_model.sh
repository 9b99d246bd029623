#!/usr/bin/env bash
# ============================================================================
# check_timing_model.sh - the top's Liberty model against flat timing
# ============================================================================

set -euo pipefail

usage() {
  cat >&2 <<EOF
usage: $0 [--self-test] [-o DIR] [-m MODES] [-c CORNERS] [-t PERCENT] MODEL_DIR TOP.v TOP.spef BANK.v BANK.spef
  MODEL_DIR   hand-off folder of the top, with freight_lsq_MODE_CORNER.lib
              and freight_lsq_MODE_CORNER_early.lib
  -m          modes (default "func half"), -c corners (default "slow fast")
  -t          tolerance in percent of the port's clock period (default 1)
  --self-test also time a copy of the first model with the setup arc of
              op0_valid 50 ps longer, and a copy of the first early view
              with the arcs of squash_valid 50 ps later, which must fail
EOF
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
work=$repo/build/check_timing_model
modes="func half"
corners="slow fast"
tolerance=1
while getopts "o:m:c:t:" option; do
  case $option in
    o) work=$OPTARG ;;
    m) modes=$OPTARG ;;
    c) corners=$OPTARG ;;
    t) tolerance=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 5 ] || usage

model_dir=$(realpath "$1")
top_netlist=$(realpath "$2")
top_spef=$(realpath "$3")
bank_netlist=$(realpath "$4")
bank_spef=$(realpath "$5")
threads=${NUM_CORES:-2}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

fail() {
  echo "check_timing_model: $*" >&2
  echo "check_timing_model: FAIL" >&2
  exit 1
}

command -v sta >/dev/null || fail "no sta on the path"
for input in "$top_netlist" "$top_spef" "$bank_netlist" "$bank_spef" "$repo/constraints/freight_lsq.sdc"; do
  [ -s "$input" ] || fail "no input $input"
done
for mode in $modes; do
  for corner in $corners; do
    [ -s "$model_dir/freight_lsq_${mode}_$corner.lib" ] || fail "no model $model_dir/freight_lsq_${mode}_$corner.lib"
    [ -s "$model_dir/freight_lsq_${mode}_${corner}_early.lib" ] || fail "no early view $model_dir/freight_lsq_${mode}_${corner}_early.lib"
  done
done

if [ -d "$work" ] && [ ! -e "$work/.check_timing_model" ] && [ -n "$(ls -A "$work")" ]; then
  fail "$work holds other files, give an empty or new folder"
fi
rm -rf "$work"
mkdir -p "$work/figures" "$work/logs"
touch "$work/.check_timing_model"

# ============================================================================
# Wrapper of the model, with the top's ports
# ============================================================================

wrapper=$work/freight_lsq_model.v
python3 - "$top_netlist" "$wrapper" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"^module\s+freight_lsq\s*\(", text, re.M)
header = text[start.end():text.index(");", start.end())]
names = [name.strip() for name in header.split(",")]
declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text[start.end():], re.M)
declared = {name: (direction, width or "") for direction, width, name in declarations}
with open(sys.argv[2], "w") as wrapper:
    wrapper.write("// written by scripts/check_timing_model.sh from %s\n" % sys.argv[1])
    wrapper.write("module freight_lsq_model (%s);\n" % ", ".join(names))
    for name in names:
        direction, width = declared[name]
        wrapper.write(f"  {direction} {width}{name};\n")
    wrapper.write("  freight_lsq u_model (%s);\n" % ", ".join(f".{name}({name})" for name in names))
    wrapper.write("endmodule\n")
EOF

# ============================================================================
# Sessions, one side, mode and corner each
# ============================================================================

session() {
  local side=$1 mode=$2 corner=$3 model=$4 output=$5
  local log=$work/logs/$(basename "${output%.csv}").log
  if ! MODEL_CHECK_SIDE=$side MODEL_CHECK_MODE=$mode MODEL_CHECK_CORNER=$corner \
       MODEL_CHECK_SDC=$repo/constraints/freight_lsq.sdc MODEL_CHECK_LIBERTY_DIR=$platform/lib/NLDM \
       MODEL_CHECK_OUTPUT=$output MODEL_CHECK_MODEL=$model MODEL_CHECK_WRAPPER=$wrapper \
       MODEL_CHECK_TOP_NETLIST=$top_netlist MODEL_CHECK_BANK_NETLIST=$bank_netlist \
       MODEL_CHECK_TOP_SPEF=$top_spef MODEL_CHECK_BANK_SPEF=$bank_spef \
       timeout 3600 sta -no_init -no_splash -threads "$threads" -exit "$repo/scripts/check_timing_model.tcl" \
       > "$log" 2>&1; then
    tail -n 5 "$log" >&2
    fail "$side $mode $corner session failed, see $log"
  fi
  grep -q '^check_timing_model: done' "$log" || fail "$side $mode $corner session did not finish, see $log"
  grep -q '^ *time 1ps$' "$log" || fail "$side $mode $corner session is not in ps, see $log"
  if grep -q '^Warning.*\.spef line' "$log"; then
    fail "$side $mode $corner: the SPEF reader dropped parasitics, see $log"
  fi
}

for mode in $modes; do
  for corner in $corners; do
    session model "$mode" "$corner" "$model_dir/freight_lsq_${mode}_$corner.lib" "$work/figures/model_${mode}_$corner.csv"
    session model "$mode" "$corner" "$model_dir/freight_lsq_${mode}_${corner}_early.lib" "$work/figures/early_${mode}_$corner.csv"
    session flat "$mode" "$corner" "" "$work/figures/flat_${mode}_$corner.csv"
  done
done

# ============================================================================
# Comparison
# ============================================================================

# The earliest outputs are judged on the early view of the corner, and
# setup, hold and the latest outputs on the regular view.
compare() {
  python3 - "$tolerance" "$@" <<'EOF'
import csv
import sys

share = float(sys.argv[1])
flat_file, model_file, label, failure_file, judged = sys.argv[2:7]
judged = judged.split(",")

# The resets are asynchronous inputs, bounded inside the block by a
# set_max_delay that ignores clock latency. A Liberty arc is relative to the
# clock pin and cannot carry that bound, so they are listed, not judged.
ASYNCHRONOUS = {"rst_n", "rst_ring_n"}

COLUMNS = ["port", "direction", "side", "launch", "value_ps", "capture", "period_ps"]


def read(path):
    rows = {}
    with open(path) as figures:
        reader = csv.reader(figures)
        if next(reader, None) != COLUMNS:
            sys.exit(f"{label}: {path} does not begin with {','.join(COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            row = dict(zip(COLUMNS, fields))
            try:
                if len(fields) != len(COLUMNS) or row["direction"] not in ("input", "output") \
                   or row["side"] not in ("max", "min"):
                    raise ValueError
                if row["value_ps"] != "none":
                    float(row["value_ps"])
                    float(row["period_ps"])
                    if not row["launch"] or not row["capture"]:
                        raise ValueError
            except ValueError:
                sys.exit(f"{label}: unparsed line {number} of {path}: {','.join(fields)}")
            key = (row["port"], row["side"], row["launch"])
            if key in rows:
                sys.exit(f"{label}: line {number} of {path} repeats {' '.join(key)}")
            rows[key] = row
    if not rows:
        sys.exit(f"{label}: no figures in {path}")
    return rows


flat = read(flat_file)
model = read(model_file)
kinds = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "out max", ("output", "min"): "out min"}
if not set(judged) <= set(kinds.values()):
    sys.exit(f"{label}: unknown kinds {judged}")
worst = {kind: (0.0, "") for kind in judged}
counts = {kind: 0 for kind in judged}
failures = []
listed = []
for key in sorted(set(flat) | set(model)):
    port, side, launch = key
    row = flat.get(key) or model.get(key)
    kind = kinds[(row["direction"], side)]
    if kind not in judged:
        continue
    where = f"{port} {kind} from {launch or 'none'}"
    if key not in flat or key not in model:
        failures.append((kind, f"{where}: {'flat' if key in flat else 'model'} only"))
        continue
    flat_row, model_row = flat[key], model[key]
    if flat_row["value_ps"] == "none" or model_row["value_ps"] == "none":
        if flat_row["value_ps"] != model_row["value_ps"]:
            failures.append((kind, f"{where}: flat {flat_row['value_ps']}, model {model_row['value_ps']}"))
        continue
    difference = float(model_row["value_ps"]) - float(flat_row["value_ps"])
    if port in ASYNCHRONOUS:
        listed.append(f"{where} {difference:+.1f} ps")
        continue
    counts[kind] += 1
    if abs(difference) > abs(worst[kind][0]):
        worst[kind] = (difference, f"{port} from {launch}")
    limit = share / 100 * float(flat_row["period_ps"])
    if abs(difference) > limit:
        failures.append((kind, f"{where}: flat {flat_row['value_ps']} ps, model {model_row['value_ps']} ps, "
                               f"difference {difference:+.1f} ps, limit {limit:.1f} ps ({flat_row['capture']})"))

print(f"{label}: " + "  ".join(f"{kind} {counts[kind]} figures, worst {worst[kind][0]:+.1f} ps ({worst[kind][1] or '-'})"
                              for kind in judged))
print(f"{label}: not judged: {', '.join(listed) or 'none'}")
by_kind = {}
for kind, failure in failures:
    by_kind.setdefault(kind, []).append(failure)
for kind, items in by_kind.items():
    print(f"{label}: {len(items)} {kind} figures outside the tolerance, such as {items[0]}")
with open(failure_file, "w") as output:
    output.write("".join(failure + "\n" for _, failure in failures))
sys.exit(1 if failures else 0)
EOF
}

report=$work/check_timing_model.rpt
failed=0
{
  echo "Model against flat timing, model minus flat, tolerance $tolerance% of the port's clock period"
  echo "model: $model_dir"
  echo "flat: $top_netlist and $bank_netlist under each bank, $top_spef and $bank_spef"
  echo "judged: the earliest outputs on the early view of each corner, setup, hold and the latest outputs on the regular view"
} > "$report"
for mode in $modes; do
  for corner in $corners; do
    flat=$work/figures/flat_${mode}_$corner.csv
    compare "$flat" "$work/figures/model_${mode}_$corner.csv" "$mode $corner" \
      "$work/figures/outside_${mode}_$corner.txt" "setup,hold,out max" >> "$report" 2>&1 || failed=$((failed + 1))
    compare "$flat" "$work/figures/early_${mode}_$corner.csv" "$mode $corner early" \
      "$work/figures/outside_early_${mode}_$corner.txt" "out min" >> "$report" 2>&1 || failed=$((failed + 1))
  done
done

# ============================================================================
# Self-test: one arc altered
# ============================================================================

# The setup arc of op0_valid is made 50 ps longer in a copy of the first
# model, and that port must then fail.
if [ "$self_test" = 1 ]; then
  mode=${modes%% *}
  corner=${corners%% *}
  pin=op0_valid
  altered=$work/freight_lsq_${mode}_${corner}_altered.lib
  python3 - "$model_dir/freight_lsq_${mode}_$corner.lib" "$altered" "$pin" <<'EOF' || fail "self-test could not alter the model"
import re
import sys

text = open(sys.argv[1]).read()
start = text.index(f'pin("{sys.argv[3]}")')
match = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)',
                   re.S).search(text, start)
if match is None or "pin(" in text[start + 5:match.start()]:
    sys.exit(f"no scalar setup arc of {sys.argv[3]}")
value = float(match.group(1)) + 50
open(sys.argv[2], "w").write(text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):])
EOF
  echo "self-test: setup arc of $pin in $(basename "$altered") made 50 ps longer" >> "$report"
  session model "$mode" "$corner" "$altered" "$work/figures/altered_${mode}_$corner.csv"
  compare "$work/figures/flat_${mode}_$corner.csv" "$work/figures/altered_${mode}_$corner.csv" \
    "altered $mode $corner" "$work/figures/outside_altered.txt" "setup,hold,out max" >> "$report" || true
  if grep -q "^$pin setup from " "$work/figures/outside_altered.txt" \
     && ! grep -q "^$pin setup from " "$work/figures/outside_${mode}_$corner.txt"; then
    grep "^$pin setup from " "$work/figures/outside_altered.txt" | sed 's/^/self-test: /' >> "$report"
    echo "self-test: the altered arc failed, as it must" >> "$report"
  else
    cat "$report"
    fail "self-test: the altered arc of $pin was not caught"
  fi
fi

# ============================================================================
# Self-test: one early arc altered
# ============================================================================

# Both clock-to-output tables of squash_valid are made 50 ps later in a copy
# of the first early view, and that port must then fail.
if [ "$self_test" = 1 ]; then
  mode=${modes%% *}
  corner=${corners%% *}
  pin=squash_valid
  altered=$work/freight_lsq_${mode}_${corner}_early_altered.lib
  python3 - "$model_dir/freight_lsq_${mode}_${corner}_early.lib" "$altered" "$pin" <<'EOF' || fail "self-test could not alter the early view"
import re
import sys

text = open(sys.argv[1]).read()
start = text.index(f'pin("{sys.argv[3]}")')
end = text.index("pin(", start + 5)
tables = list(re.compile(r'(cell_rise|cell_fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', re.S)
              .finditer(text, start, end))
if len(tables) != 2:
    sys.exit(f"{len(tables)} delay tables of {sys.argv[3]}, not 2")
for match in reversed(tables):
    values = ",".join(f"{float(value) + 50:.5f}" for value in match.group(2).split(","))
    text = text[:match.start(2)] + values + text[match.end(2):]
open(sys.argv[2], "w").write(text)
EOF
  echo "self-test: both delay tables of $pin in $(basename "$altered") made 50 ps later" >> "$report"
  session model "$mode" "$corner" "$altered" "$work/figures/altered_early_${mode}_$corner.csv"
  compare "$work/figures/flat_${mode}_$corner.csv" "$work/figures/altered_early_${mode}_$corner.csv" \
    "altered $mode $corner early" "$work/figures/outside_altered_early.txt" "out min" >> "$report" || true
  if grep -q "^$pin out min from " "$work/figures/outside_altered_early.txt" \
     && ! grep -q "^$pin out min from " "$work/figures/outside_early_${mode}_$corner.txt"; then
    grep "^$pin out min from " "$work/figures/outside_altered_early.txt" | sed 's/^/self-test: /' >> "$report"
    echo "self-test: the altered early arc failed, as it must" >> "$report"
  else
    cat "$report"
    fail "self-test: the altered early arc of $pin was not caught"
  fi
fi

cat "$report"
[ "$failed" -eq 0 ] || fail "$failed comparisons failed, outside $tolerance% of the period or unread"
echo "check_timing_model: PASS"
