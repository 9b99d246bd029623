#!/usr/bin/env bash
# ============================================================================
# handoff.sh - hand-off views of both levels
# ============================================================================

set -euo pipefail

usage() {
  cat >&2 <<EOF
usage: $0 [-o DIR] TOP.odb BANK.odb
  -o  output folder (default build/handoff)
  GDS, netlist and SPEF are taken from beside each database (same stem).
  The top's models are written from the flat design, with the bank's
  netlist and SPEF under each bank, and get an early view at every corner
  in func and half.
  Environment: TOP_MODES (func half shift), BANK_MODES (func shift),
  CORNERS (slow typ fast), NUM_CORES (threads a session, default 2).
EOF
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
out=$repo/build/handoff
while getopts "o:" option; do
  case $option in
    o) out=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 2 ] || usage

top_odb=$(realpath "$1")
bank_odb=$(realpath "$2")
top_modes=${TOP_MODES:-func half shift}
bank_modes=${BANK_MODES:-func shift}
corners=${CORNERS:-slow typ fast}
threads=${NUM_CORES:-2}
early_modes="func half"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
python=${PYTHON_EXE:-python3}

fail() {
  echo "handoff: $*" >&2
  echo "handoff: FAIL" >&2
  exit 1
}

command -v openroad >/dev/null || fail "no openroad on the path"
command -v sta >/dev/null || fail "no sta on the path"
for database in "$top_odb" "$bank_odb"; do
  for suffix in odb gds v spef; do
    [ -s "${database%.odb}.$suffix" ] || fail "no ${database%.odb}.$suffix"
  done
done
for sdc in "$repo/constraints/freight_lsq.sdc" "$repo/constraints/lsq_bank.sdc"; do
  [ -s "$sdc" ] || fail "no constraints $sdc"
done

if [ -d "$out" ] && [ ! -e "$out/.handoff" ] && [ -n "$(ls -A "$out")" ]; then
  fail "$out holds other files, give an empty or new folder"
fi
rm -rf "$out"
mkdir -p "$out/freight_lsq" "$out/lsq_bank" "$out/logs"
touch "$out/.handoff"
sources=$out/logs/sources.txt
: > "$sources"

# ============================================================================
# Sessions
# ============================================================================

# One view a session. Several corners in one session give the fast view the
# slow corner's clock-to-output.
view() {
  local cell=$1 database=$2 view=$3 mode=$4 corner=$5 output=$6
  local log=$out/logs/$(basename "${output%.*}")_$view.log
  local source=$database
  [ "$view" = lef ] || source="$database ${database%.odb}.spef"
  shift 6
  if ! env "$@" HANDOFF_ODB="$database" HANDOFF_CELL="$cell" HANDOFF_VIEW="$view" \
       HANDOFF_MODE="$mode" HANDOFF_CORNER="$corner" HANDOFF_OUTPUT="$output" \
       HANDOFF_SDC="$repo/constraints/$cell.sdc" \
       timeout 3600 openroad -no_init -no_splash -threads "$threads" -exit "$repo/scripts/handoff.tcl" \
       > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    fail "$cell $view $mode $corner failed, see $log"
  fi
  grep -q "^wrote $output\$" "$log" && [ -s "$output" ] || fail "$cell $view gave no $output, see $log"
  if grep -q '^\[ERROR' "$log"; then
    fail "$cell $view $mode $corner: $(grep -m1 '^\[ERROR' "$log")"
  fi
  printf '%s,%s\n' "$output" "$source" >> "$sources"
  echo "handoff: wrote $(basename "$output")"
}

# The top's model is written from the flat design, with the bank's netlist
# and SPEF under each bank, because the bank's own views take its input
# constraints at an ideal edge. The same session takes the earliest and
# latest arrival at each output, to which output_arcs.py moves the model's
# output arcs in the regular view and the early view.
flat_sources="${top_odb%.odb}.v ${top_odb%.odb}.spef ${bank_odb%.odb}.v ${bank_odb%.odb}.spef"
flat() {
  local mode=$1 corner=$2 output=$3 early=$4
  local name=$(basename "${output%.lib}")
  local model=$out/logs/${name}_written.lib
  local figures=$out/logs/${name}_arrivals.csv
  local log=$out/logs/${name}_lib.log
  if ! env HANDOFF_MODE="$mode" HANDOFF_CORNER="$corner" HANDOFF_MODEL="$model" HANDOFF_FIGURES="$figures" \
       HANDOFF_SDC="$repo/constraints/freight_lsq.sdc" \
       HANDOFF_TOP_NETLIST="${top_odb%.odb}.v" HANDOFF_TOP_SPEF="${top_odb%.odb}.spef" \
       HANDOFF_BANK_NETLIST="${bank_odb%.odb}.v" HANDOFF_BANK_SPEF="${bank_odb%.odb}.spef" \
       timeout 3600 sta -no_init -no_splash -threads "$threads" -exit "$repo/scripts/handoff_flat.tcl" \
       > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    fail "freight_lsq lib $mode $corner failed, see $log"
  fi
  grep -q "^wrote $model\$" "$log" && [ -s "$model" ] || fail "freight_lsq lib $mode $corner gave no model, see $log"
  grep -q "^wrote $figures\$" "$log" && [ -s "$figures" ] || fail "freight_lsq lib $mode $corner gave no arrivals, see $log"
  grep -q '^ *time 1ps$' "$log" || fail "freight_lsq lib $mode $corner is not in ps, see $log"
  grep -q '^ *capacitance 1fF$' "$log" || fail "freight_lsq lib $mode $corner is not in fF, see $log"
  if grep -q '^Warning.*\.spef line' "$log"; then
    fail "freight_lsq lib $mode $corner: the SPEF reader dropped parasitics, see $log"
  fi

  local side target
  for side in latest earliest; do
    target=$output
    if [ "$side" = earliest ]; then
      [ -n "$early" ] || continue
      target=$early
    fi
    $python "$repo/scripts/output_arcs.py" --side "$side" --library "$(basename "${target%.lib}")" \
      "$model" "$figures" "$target" >> "$log" 2>&1 \
      || { tail -n 5 "$log" >&2; fail "$(basename "$target") not written, see $log"; }
    grep -q "^wrote $target\$" "$log" && [ -s "$target" ] || fail "no $target, see $log"
    printf '%s,%s\n' "$target" "$flat_sources" >> "$sources"
    echo "handoff: wrote $(basename "$target")"
  done
}

# Generated-file note on the first line of a Liberty or SDC file
stamp() {
  local file=$1 note=$2
  case $file in
    *.lib) sed -i "0,/^  comment .*;/s||  comment : \"$note\";|" "$file" ;;
    *.sdc) sed -i "1i # $note" "$file" ;;
  esac
}

copy() {
  local source=$1 target=$2 database=$3
  cp "$source" "$target"
  printf '%s,%s\n' "$target" "$database" >> "$sources"
}

# ============================================================================
# Bank, then the top
# ============================================================================

level() {
  local cell=$1 database=$2 modes=$3
  local stem=${database%.odb}
  local dir=$out/$cell
  local generator="written by scripts/handoff.sh from $database"

  view "$cell" "$database" lef - - "$dir/$cell.lef"
  $python "$repo/scripts/pin_table.py" --check "$dir/$cell.lef" > "$out/logs/${cell}_pins.log" 2>&1 \
    || { tail -n 5 "$out/logs/${cell}_pins.log" >&2; fail "pins of $dir/$cell.lef"; }

  # The top's SDC view reads the bank's views of the same mode, or of func
  # for a mode that the bank does not have.
  for mode in $modes; do
    local bank_mode=func
    [[ " $bank_modes " == *" $mode "* ]] && bank_mode=$mode
    for corner in $corners; do
      local lib=$dir/${cell}_${mode}_$corner.lib
      if [ "$cell" = lsq_bank ]; then
        view "$cell" "$database" lib "$mode" "$corner" "$lib"
        stamp "$lib" "$generator, mode $mode, corner $corner"
        continue
      fi
      local early=""
      [[ " $early_modes " == *" $mode "* ]] && early=${lib%.lib}_early.lib
      flat "$mode" "$corner" "$lib" "$early"
      stamp "$lib" "written by scripts/handoff.sh from $flat_sources, mode $mode, corner $corner, latest outputs"
      if [ -n "$early" ]; then
        stamp "$early" "written by scripts/handoff.sh from $flat_sources, mode $mode, corner $corner, earliest outputs"
      fi
    done
    view "$cell" "$database" sdc "$mode" slow "$dir/${cell}_$mode.sdc" \
      HANDOFF_LIB_lsq_bank="$out/lsq_bank/lsq_bank_${bank_mode}_slow.lib"
    stamp "$dir/${cell}_$mode.sdc" "$generator, mode $mode"
  done

  copy "$stem.gds" "$dir/$cell.gds" "$database"
  copy "$stem.v" "$dir/$cell.v" "$database"

  # The kit has one set of extraction rules, so every corner's SPEF is the
  # flow's one extraction.
  local first=""
  for corner in $corners; do
    if [ -z "$first" ]; then
      first=$dir/${cell}_$corner.spef
      copy "$stem.spef" "$first" "$database"
    else
      ln "$first" "$dir/${cell}_$corner.spef"
      printf '%s,%s\n' "$dir/${cell}_$corner.spef" "$database" >> "$sources"
    fi
  done
}

level lsq_bank "$bank_odb" "$bank_modes"
level freight_lsq "$top_odb" "$top_modes"
copy "$repo/upf/freight_lsq.upf" "$out/freight_lsq/freight_lsq.upf" "$repo/upf/freight_lsq.upf"

# The top's GDS must hold the banks' layout, not an empty cell. The kit's
# fake SRAMs have no layout, so their cells are empty at both levels.
$python - "$out/freight_lsq/freight_lsq.gds" "$out/lsq_bank/lsq_bank.gds" > "$out/logs/freight_lsq_gds.log" 2>&1 <<'EOF' \
  || { cat "$out/logs/freight_lsq_gds.log" >&2; fail "top GDS check"; }
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()
if [cell.name for cell in top] != ["freight_lsq"]:
    sys.exit(f"top cells {[cell.name for cell in top]}, not freight_lsq")
for name in ("lsq_bank", "fakeram_256x64", "fakeregfile_32x46"):
    if not layout.has_cell(name):
        sys.exit(f"no cell {name} in the top's GDS")
    cell = layout.cell(layout.cell_by_name(name))
    layers = sum(not cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())
    if name == "lsq_bank" and layers == 0:
        sys.exit(f"cell {name} is empty in the top's GDS")
    print(f"{name}: shapes on {layers} layers")
instances = sum(1 for inst in top[0].each_inst() if layout.cell(inst.cell_index).name == "lsq_bank")
if instances != 4:
    sys.exit(f"{instances} lsq_bank instances in the top's GDS, not 4")
print("lsq_bank instances: 4")

# The bank in the top must be the bank handed off: the same shapes in the
# bank cell itself and the same instances of each cell under it.
def fingerprint(owner):
    cell = owner.cell(owner.cell_by_name("lsq_bank"))
    shapes = {}
    for layer in owner.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = owner.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for inst in cell.each_inst():
        name = owner.cell(inst.cell_index).name
        children[name] = children.get(name, 0) + inst.size()
    return shapes, children


bank = db.Layout()
bank.read(sys.argv[2])
inside, alone = fingerprint(layout), fingerprint(bank)
if inside != alone:
    sys.exit(f"the top's lsq_bank differs from {sys.argv[2]}")
print(f"lsq_bank in the top matches {sys.argv[2]}: {sum(alone[0].values())} shapes, "
      f"{sum(alone[1].values())} instances")
EOF

# ============================================================================
# Manifest
# ============================================================================

manifest=$out/manifest.csv
{
  echo "# written by scripts/handoff.sh"
  echo "file,bytes,sha256,source"
  while IFS=, read -r file database; do
    printf '%s,%s,%s,%s\n' "${file#$out/}" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$database"
  done < "$sources"
} > "$manifest"
echo "handoff: $(($(wc -l < "$manifest") - 2)) files in $out, listed in $manifest"
