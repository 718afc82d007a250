#!/usr/bin/env bash
# Scan shift check

set -u
level=$1
netlist=$2
tile_netlist=${3:-$netlist}
work=${CHECK_WORK:-build/checks/scan-$level}
bench_dir=${BENCH_DIR:-tb}
tile_chains=${TILE_CHAINS:-build/tile/scan_chains.txt}
top_chains=${TOP_CHAINS:-build/top/scan_chains.txt}
period=${DSP_PERIOD_NS:-1.0}
source "$(dirname "$0")/bench.sh"

fail() {
  echo "SCAN FAIL: $level, $1"
  exit 1
}

# Chain length in a layout report
chain_length() {
  awk -v chain="$2" '$1 == "chain" && $2 == chain { print $5 }' "$1"
}

mkdir -p "$work"
echo "scan: $level netlist $netlist, dsp_clk $period ns"
for file in "$netlist" "$tile_netlist" "$tile_chains"; do
  [ -f "$file" ] || fail "missing $file"
done

# Collect the expected lengths
plusargs=("+period_ns=$period")
if [ "$level" = tile ]; then
  chains=2
  for chain in 0 1; do
    plusargs+=("+length$chain=$(chain_length "$tile_chains" $chain)")
  done
  bench=scan_tile_tb
  sources=("$work/cells.v" "$netlist")
else
  [ -f "$top_chains" ] || fail "missing $top_chains"
  chains=18
  for chain in $(seq 0 15); do
    plusargs+=("+length$chain=$(chain_length "$tile_chains" $((chain % 2)))")
  done
  for chain in 16 17; do
    plusargs+=("+length$chain=$(chain_length "$top_chains" $chain)")
  done
  bench=scan_top_tb
  sources=("$work/cells.v" "$tile_netlist" "$netlist" "$bench_dir/models/fakeram_256x64.sv" "$bench_dir/models/fakeram_32x46.sv")
fi
for plusarg in "${plusargs[@]:1}"; do
  [ -n "${plusarg#*=}" ] || fail "no length for ${plusarg%=*} in the chain reports"
done
echo "scan: expected lengths ${plusargs[*]:1}"

# Write cell models for the netlists
write_cell_models "${sources[@]:1}"

# Simulate the shift
printf '%s\n' "${sources[@]}" "$bench_dir/scan/scan_shift_pkg.sv" "$bench_dir/scan/$bench.sv" > "$work/files.f"
run_bench scan "$bench" '^(SCAN CHAIN|  at |scan: phase)' 'SCAN RESULT' "${plusargs[@]}"

# Sum up the measured lengths
lengths=$(sed -nE 's/^SCAN CHAIN ([0-9]+) PASS: (phase [0-9]+, )?([0-9]+) flops.*/\3 \1/p' "$work/sim.log" | sort -n -k1,1 -k2,2 -u |
  awk '$1 != length_now { if (NR > 1) printf "%s flops (chain %s), ", length_now, list; length_now = $1; list = $2; next }
       { list = list "," $2 } END { if (NR > 0) printf "%s flops (chain %s)", length_now, list }')
summary="dsp_clk $period ns, $chains chains in $checked chain runs, ${lengths:-no chain measured}, $bits bits shifted, $cycles cycles, ${elapsed} s"
bench_verdict "SCAN PASS: $level, $summary" "SCAN FAIL: $level, $failures of $checked chain runs failed, $summary"
