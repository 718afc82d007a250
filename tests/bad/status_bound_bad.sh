#!/usr/bin/env bash
# round_busy bound on a slow status refresh

set -u
work=${CHECK_WORK:-build/checks/status-bound-bad}
design_file=${STATUS_DESIGN:-designs/assens_tx_sources.json}
patch_file=${STATUS_PATCH:-tests/bad/status_refresh_slow.patch}
period_ns=${STATUS_PERIOD_NS:-1.0}
bound_message='FAIL [a-z_]+: .*round_busy first read 0 [0-9]+ dsp_clk cycles after the round.s last edge [0-9]+, over the bound of [0-9]+$'
source "$(dirname "$0")/../../scripts/bench.sh"

fail() {
  echo "STATUS BOUND BAD FAIL: $1"
  exit 1
}

# Patch a copy of the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -s -p1 -d "$work" < "$patch_file" || fail "$patch_file does not apply to rtl/"
echo "status bound: rtl/ with $patch_file in $work/rtl"

# List the patched sources and the bench
mapfile -t sources < <(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(d['files'] + d['bench']['files']))" \
  "$design_file") || fail "no file list in $design_file"
write_cell_models "${sources[@]}"
{
  echo "$work/cells.v"
  for source in "${sources[@]}"; do
    case $source in
      rtl/*) echo "$work/$source" ;;
      *) echo "$source" ;;
    esac
  done
} > "$work/files.f"

# Run the bench on the patched RTL
run="+test=slow_errors +seed=5"
log="$work/run.log"
read -r -a args <<< "$run"
echo "status bound: simulating $run +period_ns=$period_ns, log in $log"
"$simulate" assens_tx_tb "$work/files.f" "$log" "${args[@]}" +period_ns="$period_ns"
exit_code=$?
grep -E 'round_busy|FAIL' "$log"

# Accept a bench failure on the bound alone
bound_failures=$(grep -c -E "$bound_message" "$log")
other_failures=$(grep -E 'FAIL|\$error|Assertion|%Error' "$log" | grep -v -E "$bound_message" | grep -c -v -x 'BENCH FAIL')
[ "$exit_code" -eq 0 ] || fail "the simulator ended with exit $exit_code"
[ "$(tail -n 1 "$log")" = "BENCH FAIL" ] || fail "the bench did not fail on the slow refresh"
[ "$bound_failures" -gt 0 ] || fail "the bench failed, but not on the round_busy bound"
[ "$other_failures" -eq 0 ] || fail "$other_failures failures other than the round_busy bound"
echo "STATUS BOUND BAD PASS: $run fails the round_busy bound $bound_failures times and nothing else"
