# Bench runs of the scan and unknown-state checks

simulate=${SIMULATE:-tools/simulate.sh}
lib_dir=${CELL_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}

# Write models of the library cells that the given sources use
write_cell_models() {
  python3 scripts/cell_models.py --lib-dir "$lib_dir" --output "$work/cells.v" "$@" || fail "no cell models"
}

# Simulate a bench on $work/files.f with the given plusargs, show the log
# lines that match a pattern, and take the variables of the line that
# begins with the result tag. Sets status and elapsed as well.
run_bench() {
  local prefix=$1 bench=$2 pattern=$3 tag=$4
  shift 4
  echo "$prefix: simulating $bench, log in $work/sim.log"
  local start=$SECONDS
  "$simulate" "$bench" "$work/files.f" "$work/sim.log" "$@"
  status=$?
  elapsed=$((SECONDS - start))
  grep -E "$pattern" "$work/sim.log"

  local result
  result=$(grep "^$tag" "$work/sim.log")
  [ -n "$result" ] || { tail -n 20 "$work/sim.log"; fail "the simulation ended without a result (exit $status)"; }
  eval "$(echo "$result" | sed "s/^$tag //")"
}

# Print the pass line where the simulation ended well and no check failed,
# else print the fail line and stop
bench_verdict() {
  if [ "$status" -eq 0 ] && [ "$failures" -eq 0 ]; then
    echo "$1"
  else
    echo "$2"
    exit 1
  fi
}
