#!/bin/sh
# ============================================================================
# bank_abstract.sh - bank views for the top, one session each
# ============================================================================

set -eu

if [ $# -ne 3 ]; then
  echo "usage: $0 BANK_ODB BANK_SDC VIEW_DIR" >&2
  exit 2
fi

script_dir=$(cd "$(dirname "$0")" && pwd)
export BANK_ODB=$(realpath "$1")
export BANK_SDC=$(realpath "$2")
export BANK_VIEW_DIR=$3
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${NUM_CORES:-4}
mkdir -p "$BANK_VIEW_DIR"
rm -f "$BANK_VIEW_DIR/bank_source.txt"

# Several corners in one session give the fast view the slow corner's
# clock-to-output, so every view gets a session of its own.
for view in lef slow fast typ; do
  export BANK_VIEW=$view
  log=$BANK_VIEW_DIR/bank_abstract_$view.log
  if ! openroad -no_init -no_splash -threads "$threads" -exit \
       "$script_dir/bank_abstract.tcl" > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    echo "bank view $view failed, see $log" >&2
    exit 1
  fi
  grep '^wrote\|^view\|^dropped\|^obstructions' "$log" || true
done

# Database the views were made from, which the top's stages are checked
# against
stat -c '%n %s %Y' "$BANK_ODB" > "$BANK_VIEW_DIR/bank_source.txt"
