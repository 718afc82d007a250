#!/usr/bin/env bash
# Unknown-state check after reset

set -u
level=$1
design=$2
tile_netlist=${3:-}
tile_chains=${TILE_CHAINS:-build/tile/scan_chains.txt}
if [ "$design" = rtl ]; then
  view=rtl
else
  view=netlist
fi
work=${CHECK_WORK:-build/checks/xprop-$level-$view}
bench_dir=${BENCH_DIR:-tb}
rtl_root=${XPROP_RTL_ROOT:-.}
period=${DSP_PERIOD_NS:-1.0}
source "$(dirname "$0")/bench.sh"

fail() {
  echo "XPROP FAIL: $level $view, $1"
  exit 1
}

mkdir -p "$work"
echo "xprop: $level $view ($design), dsp_clk $period ns"

# List the sources of the view
if [ "$view" = rtl ]; then
  top=assens_tx
  [ "$level" = tile ] && top=assens_tile
  design_file=${XPROP_DESIGN:-designs/$top.json}
  mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
    "$design_file") || fail "no file list in $design_file"
  [ "$rtl_root" = . ] || sources=("${sources[@]/#/$rtl_root/}")
  models=("${sources[@]}")
else
  [ -f "$design" ] || fail "missing $design"
  sources=("$design")
  if [ "$level" = top ]; then
    [ -f "$tile_netlist" ] || fail "missing tile netlist '$tile_netlist'"
    sources=("$tile_netlist" "$design")
  fi
  models=("${sources[@]}")
fi
[ "$level" = top ] && sources+=("$bench_dir/models/fakeram_256x64.sv" "$bench_dir/models/fakeram_32x46.sv")

# Write models of the cells in use, the RTL's clock gate among them
write_cell_models "${models[@]}"

# Pass the period, and the chain length for the tile bench's scan flush
plusargs=("+period_ns=$period")
if [ "$level" = tile ]; then
  length=0
  if [ "$view" = netlist ]; then
    [ -f "$tile_chains" ] || fail "missing $tile_chains"
    length=$(awk '$1 == "chain" { if ($5 > longest) longest = $5 } END { print longest + 0 }' "$tile_chains")
  fi
  plusargs+=("+chain_length=$length")
fi

# Simulate from an unknown state
bench=xprop_${level}_tb
printf '%s\n' "$work/cells.v" "${sources[@]}" "$bench_dir/xprop/$bench.sv" > "$work/files.f"
run_bench xprop "$bench" '^xprop' 'XPROP RESULT' "${plusargs[@]}"
if [ "$level" = top ]; then
  summary="$cycles dsp_clk cycles checked on err_ready and the APB outputs, $dac_cycles on the DAC ports, $reads reads"
else
  summary="$cycles dsp_clk cycles checked on the DAC outputs, $scan_cycles on scan_out after $length shift cycles"
fi
bench_verdict "XPROP PASS: $level $view, dsp_clk $period ns, $summary, ${elapsed} s" \
  "XPROP FAIL: $level $view, dsp_clk $period ns, checks failed $failures, $summary, ${elapsed} s"
