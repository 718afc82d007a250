#!/usr/bin/env bash
# Hand-off folder check

set -u
handoff=${1:-build/handoff}
work=${CHECK_WORK:-build/checks/handoff}
signoff_home=${SIGNOFF_HOME:-/opt/signoff}
here=$(cd "$(dirname "$0")" && pwd)

# Hide the sign-off installation in a mount namespace of this check alone,
# so that a view that still needs its procedures fails here as it would at the chip
if [ -z "${HANDOFF_HIDDEN:-}" ]; then
  exec unshare -m sh -c 'mount -t tmpfs tmpfs "$0" && HANDOFF_HIDDEN=1 exec "$@"' "$signoff_home" "$0" "$@"
fi
if [ -n "$(ls -A "$signoff_home" 2>/dev/null)" ]; then
  echo "FAIL hand-off: cannot hide $signoff_home"
  exit 1
fi
echo "check of $handoff, with $signoff_home hidden"

failures=0
mkdir -p "$work"

# Run a session, keep its log and count it as failed on a nonzero exit or on
# a warning or error about the constraints
run() {
  local label=$1 log=$work/$1.log
  shift
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(  |(PASS|FAIL) |outline|pins on|supply|assens_[a-z]+ (setup|hold))' "$log"
  local complaints
  complaints=$(grep -E '^(Warning|Error|\[WARNING|\[ERROR).*\.sdc' "$log" | head -n 5)
  if [ -n "$complaints" ]; then
    echo "$complaints"
    echo "FAIL $label: the constraints did not read cleanly (log in $log)"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ]; then
    grep -v -E '^(Warning|\[WARNING)' "$log" | tail -n 5
    echo "FAIL $label: exit $status (log in $log)"
    failures=$((failures + 1))
  else
    echo "pass $label"
  fi
}

for cell in assens_tx assens_tile; do
  case $cell in
    assens_tx) def=${HANDOFF_TOP_DEF:-build/top/final/assens_tx.def} ;;
    *) def=${HANDOFF_TILE_DEF:-build/tile/final/assens_tile.def} ;;
  esac
  for corner in SS TT FF; do
    # Abstract, view and functional constraints as the chip reads them
    layout_def=-
    [ "$corner" = SS ] && layout_def=$def
    echo "$cell at $corner: abstract, timing view and port timing"
    run "${cell}_$corner" env HANDOFF_DIR="$handoff" HANDOFF_CELL=$cell TIMING_CORNER=$corner HANDOFF_MODE=func \
      HANDOFF_DEF="$layout_def" TIMING_OUT="$work/${cell}_$corner" \
      openroad -no_splash -threads 4 -exit "$here/integrate.tcl"

    # Every constraint file of the corner in plain sta
    for mode in func shift; do
      sdc=$handoff/$cell/$cell.$mode.$corner.sdc
      run "${cell}_${mode}_${corner}_sdc" env HANDOFF_CELL=$cell TIMING_CORNER=$corner SDC_CONTEXT=view \
        BLOCK_LIB="$handoff/$cell/${cell}_$corner.lib" BLOCK_NETLIST="$handoff/$cell/$cell.v" SDC_FILES="$sdc" \
        TIMING_OUT="$work/${cell}_${mode}_${corner}_sdc" sta -no_splash -threads 4 -exit "$here/read_sdc.tcl"
    done
  done
done

# Exceptions inside the block, on its netlist
for mode in func shift; do
  run "assens_tx_${mode}_inner_sdc" env HANDOFF_CELL=assens_tx TIMING_CORNER=SS SDC_CONTEXT=netlist \
    TILE_LIB="$handoff/assens_tile/assens_tile_SS.lib" BLOCK_NETLIST="$handoff/assens_tx/assens_tx.v" \
    SDC_FILES="$handoff/assens_tx/assens_tx.$mode.SS.sdc $handoff/assens_tx/assens_tx.$mode.inner.sdc" \
    TIMING_OUT="$work/assens_tx_${mode}_inner_sdc" sta -no_splash -threads 4 -exit "$here/read_sdc.tcl"
done

if [ "$failures" -gt 0 ]; then
  echo "FAIL hand-off: $failures sessions failed"
  exit 1
fi
echo "PASS hand-off"
