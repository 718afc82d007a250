#!/usr/bin/env bash
# Build steps run once
#
# Runs make signoff on a copy of the tracked files, with stand-ins that write
# the flow's outputs at once, and counts the runs of each step. With
# --secondary the copy declares every file secondary again, as the Makefile
# did before, and the check must fail.

set -u
work=${CHECK_WORK:-build/checks/rebuild}
stand_in=$PWD/tests/rebuild/stand_in.sh
runs=$work/runs.txt
status=0

fail() {
  echo "REBUILD FAIL: $1"
  status=1
}

# Copy the tracked files into an empty folder
rm -rf "$work"
mkdir -p "$work/repo"
git ls-files | tar -c -T - | tar -x -C "$work/repo"
if [ "${1:-}" = --secondary ]; then
  sed -i 's/^\.NOTINTERMEDIATE:$/.SECONDARY:/' "$work/repo/Makefile"
fi

# Run make signoff and count the runs of each step
signoff() {
  : > "$runs"
  STAND_IN_LOG=$PWD/$runs make -C "$work/repo" --no-print-directory signoff \
    SYNTH_TOOL="$stand_in synthesis" PNR_TOOL="$stand_in layout" STREAM_TOOL="$stand_in stream" \
    STA="$stand_in timing" OPENROAD="$stand_in timing" TCLSH="$stand_in check" SIGNOFF="$stand_in signoff" \
    OWN_CHECKS="check-flat-timing check-views check-clock check-cells check-utilization" \
    > "$work/make.log" 2>&1 || fail "make signoff failed, log in $work/make.log"
  total=$(wc -l < "$runs")
  layout=$(grep -c '^layout' "$runs")
  repeated=$(sort "$runs" | uniq -d | wc -l)
  echo "rebuild: $1: $total runs, $layout layout stages, $repeated steps run more than once"
  [ "$repeated" -eq 0 ] || { sort "$runs" | uniq -cd | head -n 5; fail "$1: steps run more than once"; }
}

signoff "build from an empty folder"
[ "$layout" -gt 0 ] || fail "no layout stage ran"
stages=$(sort -u "$runs" | grep -c '^layout')

signoff "second run"
[ "$total" -eq 0 ] || fail "the second run redid $total steps"

# Change the top RTL but not its netlist, and drop the timing results
printf '\n' >> "$work/repo/rtl/top/assens_wrap.sv"
rm -rf "$work/repo/build/timing"
signoff "new top RTL with the same netlist"
[ "$layout" -eq 0 ] || fail "$layout layout stages redone for a netlist that did not change"
grep -q '^synthesis assens_tx$' "$runs" || fail "the top was not synthesized again"

# Change the netlists
export STAND_IN_SALT=changed
printf '\n' >> "$work/repo/rtl/assens_pkg.sv"
signoff "new netlists"
[ "$layout" -eq "$stages" ] || fail "$layout layout stages run for new netlists, not all $stages"

signoff "second run"
[ "$total" -eq 0 ] || fail "the second run redid $total steps"

if [ "$status" -eq 0 ]; then
  echo "REBUILD PASS: every step ran once, and only where an input changed"
fi
exit $status
