#!/usr/bin/env bash
# Bad inputs for the flat-timing, view, clock and cell-share checks.
#
# Copies the timing results of the build, changes one figure for each check
# so that it breaks that check's limit, and runs the check on the copy, which
# must fail for that reason. The good results are left as they are.

set -u
good=${TIMING_BUILD:-build/timing}
bad=${BAD_TIMING_BUILD:-build/checks/timing-bad}
tclsh=${TCLSH:-tclsh}
status=0

[ -d "$good" ] || { echo "timing bad inputs: no $good (run the checks first)"; exit 1; }

# Add an amount to one column of the row that starts with a key, in a copy
bump() {
  local file=$1 key=$2 column=$3 amount=$4
  awk -F'\t' -v OFS='\t' -v key="$key" -v column="$column" -v amount="$amount" '
    $1 == key { $column = sprintf("%.10g", $column + amount); found = 1 }
    { print }
    END { if (!found) exit 3 }' "$file" > "$file.new" || { echo "timing bad inputs: no row $key in $file"; exit 1; }
  mv "$file.new" "$file"
}

# Run one check on a fresh copy with one change; it must fail with the pattern
expect() {
  local name=$1 script=$2 pattern=$3
  shift 3
  rm -rf "$bad"
  mkdir -p "$(dirname "$bad")"
  cp -r "$good" "$bad"
  "$@"
  TIMING_BUILD=$bad scripts/expect_failure.sh "$pattern" "$bad.$name.log" "$tclsh" "scripts/timing/$script" \
    || status=1
}

# A model slack 25 ps away from the flat one on a port of the block
expect flat check_flat.tcl 'slacks differ by over' \
  bump "$bad/model_func_SS/ports.tsv" 'apb_paddr[10]' 2 25
# A tile view 25 ps away from the layout on one arc
expect views check_views.tcl 'arcs differ by over' \
  bump "$bad/tile_model_SS/ports.tsv" 'cap_data[0]' 2 25
# The block's latest flop 120 ps later than measured
expect clock check_clock.tcl 'block insertion .* over' \
  bump "$bad/flat_func_SS/clock.tsv" block_dsp_clk 7 120
# 3,000 more SLVT cells in the tile
expect cells check_cells.tcl 'SLVT share .* over' \
  bump "$bad/layout/tile.tsv" SL 2 3000

rm -rf "$bad"
exit $status
