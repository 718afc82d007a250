#!/usr/bin/env bash
# Mutants on the top bench: the REVISION mutants on rtl/ by default, or those
# of another source copy (release 1.3's automatic adoption) by its settings

set -u
work=${CHECK_WORK:-build/checks/revision-mutants}
design_file=${MUTANT_DESIGN:-designs/assens_tx_sources.json}
patch_dir=${MUTANT_PATCHES:-tests/mutants/revision}
jobs=${MUTANT_JOBS:-4}
period=${DSP_PERIOD_NS:-1.0}
source_dir=${MUTANT_SOURCE:-.}
# A kill whose first failure line matches this counts as named in the summary
named_pattern=${MUTANT_NAMED-revision|0x02c}
named_text=${MUTANT_NAMED_TEXT:-first on a REVISION access}
source "$(dirname "$0")/bench.sh"

# Keep every job on the same few CPUs. The simulator starts more threads than
# it is given while it builds, so a thread count alone does not bound the load.
cpus=${MUTANT_CPUS:-$(python3 -c "import os, sys; print(','.join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))" "$jobs")}
pin=()
command -v taskset > /dev/null && pin=(taskset -c "$cpus")

fail() {
  echo "MUTANTS FAIL: $1"
  exit 1
}

# Pick the mutants, all of them unless names are given
patches=()
if [ "$#" -gt 0 ]; then
  for name in "$@"; do
    patches+=("$patch_dir/${name%.patch}.patch")
  done
else
  patches=("$patch_dir"/*.patch)
fi
for patch in "${patches[@]}"; do
  [ -f "$patch" ] || fail "missing $patch"
done

[ -d "$source_dir/rtl" ] || fail "no $source_dir/rtl"

rm -rf "$work"
mkdir -p "$work"

# Read the sources and runs of the top bench, with the RTL taken relative to
# the source copy
mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$design_file") || fail "no file list in $design_file"
mapfile -t bench_files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" \
  "$design_file") || fail "no bench files in $design_file"
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
  "$design_file") || fail "no runs in $design_file"
[ "${#runs[@]}" -gt 0 ] || fail "no runs in $design_file"
prefix=
[ "$source_dir" = . ] || prefix="${source_dir%/}/"
relative=()
for source_file in "${sources[@]}"; do
  case "$source_file" in
    "${prefix}"rtl/*) relative+=("${source_file#"$prefix"}") ;;
    *) fail "$source_file lies outside ${prefix}rtl/" ;;
  esac
done
write_cell_models "${sources[@]}"

# Write the file list of one copy of rtl/
file_list() {
  printf '%s\n' "$work/cells.v"
  printf "$1/%s\n" "${relative[@]}"
  printf '%s\n' "${bench_files[@]}"
}

# Run the bench on one copy and note each run's result. Every mutant takes all
# runs unless MUTANT_STOP=first, which ends it at the run that kills it.
run_unit() {
  local name=$1 root=$2 first=$3 last=$4 index log result line
  local start=$SECONDS
  file_list "$root" > "$work/$name/files.f"
  for ((index = first; index <= last; index++)); do
    log="$work/$name/run_$index.log"
    read -r -a args <<< "${runs[$index]}"
    SIM_THREADS=1 "${pin[@]}" "$simulate" assens_tx_tb "$work/$name/files.f" "$log" "${args[@]}" +period_ns="$period" \
      --build-threads 1
    result=$(tail -n 1 "$log")
    if [ "$result" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "mutants: $name: ${runs[$index]}: BENCH PASS"
      echo pass > "$work/$name/result_$index"
    elif grep -q "BENCH FAIL" "$log"; then
      line=$(grep -m 1 -E "\] FAIL " "$log" | sed -E 's/^\[[^]]*\] FAIL //')
      echo "mutants: $name: ${runs[$index]}: BENCH FAIL: ${line:-no FAIL line}"
      printf 'fail %s\n' "${line:-no FAIL line}" > "$work/$name/result_$index"
      [ "${MUTANT_STOP:-all}" = first ] && break
    else
      echo "mutants: $name: ${runs[$index]}: no verdict, last line '$result'"
      printf 'error %s\n' "$result" > "$work/$name/result_$index"
    fi
  done
  echo "mutants: $name done in $((SECONDS - start)) s"
}

# Patch a copy of the source copy's rtl/ for each mutant. A patch that does
# not apply stops the check.
names=()
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  mkdir -p "$work/$name/src"
  cp -r "$source_dir/rtl" "$work/$name/src/"
  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$work/$name/src" < "$patch" > "$work/$name/patch.log" 2>&1; then
    cat "$work/$name/patch.log"
    fail "$patch does not apply to ${prefix}rtl/"
  fi
  if diff -r -q "$source_dir/rtl" "$work/$name/src/rtl" > /dev/null; then
    fail "$patch changes nothing"
  fi
  names+=("$name")
done
echo "mutants: ${#names[@]} mutants from $patch_dir on ${prefix}rtl/, ${#runs[@]} runs of $design_file, dsp_clk ${period} ns, $jobs jobs on CPUs ${cpus}, logs in $work"

# Queue the clean runs one by one, then the mutants
units=()
for index in "${!runs[@]}"; do
  units+=("clean_$index")
done
units+=("${names[@]}")

begin=$SECONDS
for unit in "${units[@]}"; do
  while [ "$(jobs -r -p | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  if [[ $unit == clean_* ]]; then
    mkdir -p "$work/$unit"
    run_unit "$unit" "$source_dir" "${unit#clean_}" "${unit#clean_}" &
  else
    run_unit "$unit" "$work/$unit/src" 0 $((${#runs[@]} - 1)) &
  fi
done
wait
elapsed=$((SECONDS - begin))

# Sum up
count() {
  cat "$work/$1"/result_* 2> /dev/null | grep -c "^$2"
}

status=0
clean_failed=0
for index in "${!runs[@]}"; do
  [ "$(cat "$work/clean_$index/result_$index" 2> /dev/null)" = pass ] || clean_failed=$((clean_failed + 1))
done
if [ "$clean_failed" -eq 0 ]; then
  echo "mutants: clean sources, all ${#runs[@]} runs BENCH PASS"
else
  echo "mutants: clean sources, $clean_failed of ${#runs[@]} runs failed"
  status=1
fi

killed=0
named=0
survivors=()
errors=()
for name in "${names[@]}"; do
  failed=$(count "$name" fail)
  unknown=$(count "$name" error)
  taken=$(ls "$work/$name"/result_* 2> /dev/null | wc -l)
  if [ "$unknown" -gt 0 ]; then
    errors+=("$name")
    printf 'mutants: %-26s ERROR, %d runs ended without a verdict\n' "$name" "$unknown"
  elif [ "$failed" -gt 0 ]; then
    killed=$((killed + 1))
    first=$(grep -l "^fail" "$work/$name"/result_* | sed -E 's/.*result_//' | sort -n | head -n 1)
    line=$(sed 's/^fail //' "$work/$name/result_$first")
    [ -n "$named_pattern" ] && echo "$line" | grep -q -i -E "$named_pattern" && named=$((named + 1))
    printf 'mutants: %-26s killed by %d of %d runs, first %s: %s\n' "$name" "$failed" "$taken" "${runs[$first]}" "$line"
  else
    survivors+=("$name")
    printf 'mutants: %-26s SURVIVED all %d runs\n' "$name" "$taken"
  fi
done

named_note=
[ -n "$named_pattern" ] && named_note=" ($named $named_text)"
summary="${#names[@]} mutants, $killed killed$named_note, ${#survivors[@]} survived, ${#errors[@]} errors, clean sources on ${#runs[@]} runs, ${elapsed} s"
if [ "${#survivors[@]}" -gt 0 ] || [ "${#errors[@]}" -gt 0 ]; then
  status=1
fi
if [ "$status" -eq 0 ]; then
  echo "MUTANTS PASS: $summary"
else
  echo "MUTANTS FAIL: $summary${survivors[*]:+, survivors ${survivors[*]}}${errors[*]:+, errors ${errors[*]}}"
fi
exit $status
