#!/usr/bin/env bash
# Top bench with the synchroniser model: every run of designs/assens_tx_sources.json
# again, with each synchroniser's first stage taking one more edge at
# pseudo-random changes of its input, as a flop that settles late does.
#
# Passes when every run ends BENCH PASS, at least one adopt loads on the fourth
# dsp_clk edge after its launch (so the model acted on the adopt path) and no
# adopt exceeds the adopt_cycles limit. With --no-model the sources are built
# without the model: no adopt then loads on the fourth edge and the check must
# fail, which shows that it cannot pass without the late captures.
# SYNC_PERIOD_NS sets the dsp_clk period of the runs (1.0 ns by default).

set -u
model=1
if [ "${1:-}" = --no-model ]; then
  model=0
fi
work=${CHECK_WORK:-build/checks/sync-miss}
design_file=${SYNC_DESIGN:-designs/assens_tx_sources.json}
period_ns=${SYNC_PERIOD_NS:-1.0}
source "$(dirname "$0")/bench.sh"

fail() {
  echo "SYNC FAIL: $1"
  exit 1
}

mkdir -p "$work"
rm -f "$work"/run_*.log

# Sources and runs of the top bench
mapfile -t sources < <(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(d['files'] + d['bench']['files']))" \
  "$design_file") || fail "no file list in $design_file"
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
  "$design_file") || fail "no runs in $design_file"
[ "${#runs[@]}" -gt 0 ] || fail "no runs in $design_file"
write_cell_models "${sources[@]}"
{
  [ "$model" = 1 ] && echo "+define+ASSENS_SYNC_MISS"
  printf '%s\n' "$work/cells.v" "${sources[@]}"
} > "$work/files.f"

# Run each plusargs entry with the period argument last
echo "sync: $(printf '%s' "${#runs[@]}") runs at dsp_clk $period_ns ns, model $([ "$model" = 1 ] && echo on || echo off), logs in $work"
passed=0
for index in "${!runs[@]}"; do
  log="$work/run_$index.log"
  read -r -a args <<< "${runs[$index]}"
  start=$(date +%s.%N)
  "$simulate" assens_tx_tb "$work/files.f" "$log" "${args[@]}" +period_ns="$period_ns"
  wall=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')

  # Report the simulated time and the round closest to its round_busy bound
  simulated=$(sed -nE 's/^\[([0-9.]+) ns\].*/\1/p' "$log" | tail -n 1)
  busy=$(sed -nE 's/.*round_busy: [0-9]+ rounds, worst against its bound ([0-9]+ of [0-9]+).*/\1/p' "$log")
  result=$(tail -n 1 "$log")
  summary="${wall} s, ${simulated:-?} ns simulated, round_busy ${busy:-none}"
  if [ "$result" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "sync: ${runs[$index]}: BENCH PASS, $summary"
  else
    echo "sync: ${runs[$index]}: $result, $summary"
    grep -m 5 "FAIL" "$log"
  fi
done

# Count the adopt loads by edge after the launch, and the largest adopt_cycles
read -r third fourth other worst < <(cat "$work"/run_*.log |
  sed -nE 's/.*launched after edge ([0-9]+), completed after edge ([0-9]+), tiles loaded at edge ([0-9]+), adopt_cycles ([0-9]+).*/\1 \3 \4/p' |
  awk '{ d = $2 - $1; if (d == 3) t++; else if (d == 4) f++; else o++; if ($3 > w) w = $3 }
       END { print t + 0, f + 0, o + 0, w + 0 }')
early=$(cat "$work"/run_*.log | grep -c "completed with pslverr on edge 6")

echo "sync: adopt loads on the 3rd edge after the launch $third, on the 4th $fourth, elsewhere $other, largest adopt_cycles $worst"
echo "sync: refused early accesses completed one edge late: $early"
[ "$passed" -eq "${#runs[@]}" ] || fail "$((${#runs[@]} - passed)) of ${#runs[@]} runs failed"
[ "$((third + fourth))" -gt 0 ] || fail "no adopt was timed"
[ "$fourth" -gt 0 ] || fail "no adopt loaded on the 4th edge: no first stage settled late on the adopt path"
[ "$other" -eq 0 ] || fail "$other adopts loaded outside the 3rd and 4th edges"
[ "$worst" -le 3 ] || fail "adopt_cycles $worst over 3"
echo "SYNC PASS: ${#runs[@]} runs, adopt loads on the 4th edge $fourth of $((third + fourth)), largest adopt_cycles $worst"
