#!/usr/bin/env bash
# Automatic adoption mutants on the release 1.3 bench

set -u
work=${CHECK_WORK:-build/checks/auto-adopt-mutants}
design_file=${MUTANT_DESIGN:-designs/assens_tx_metal.json}
patch_dir=${MUTANT_PATCHES:-tests/mutants/auto_adopt}
source_dir=${MUTANT_SOURCE:-build/release-1.3/src}
jobs=${MUTANT_JOBS:-4}
period=${DSP_PERIOD_NS:-0.909}
source "$(dirname "$0")/bench.sh"

fail() {
  echo "MUTANTS FAIL: $1"
  exit 1
}

# Bind every run to the first few CPUs, since the simulator starts more threads than it is given
cpus=${MUTANT_CPUS:-$(python3 -c "import os, sys; print(','.join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))" "$jobs")}
pin=()
command -v taskset > /dev/null && pin=(taskset -c "$cpus")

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
[ -d "$source_dir/rtl" ] || fail "no $source_dir/rtl, build the release 1.3 sources first"

rm -rf "$work"
mkdir -p "$work"

# Read the sources and runs, with the RTL taken relative to the copy
mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$design_file") || fail "no file list in $design_file"
mapfile -t bench_files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" \
  "$design_file") || fail "no bench files in $design_file"
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
  "$design_file") || fail "no runs in $design_file"
[ "${#runs[@]}" -gt 0 ] || fail "no runs in $design_file"
relative=()
for source_file in "${sources[@]}"; do
  case "$source_file" in
    "$source_dir"/rtl/*) relative+=("${source_file#"$source_dir"/}") ;;
    *) fail "$source_file lies outside $source_dir/rtl" ;;
  esac
done
write_cell_models "${sources[@]}"

# Run every plusargs entry on one copy of rtl/ and note each result
run_unit() {
  local name=$1 root=$2 index log line
  local start=$SECONDS
  {
    printf '%s\n' "$work/cells.v"
    printf "$root/%s\n" "${relative[@]}"
    printf '%s\n' "${bench_files[@]}"
  } > "$work/$name/files.f"
  for index in "${!runs[@]}"; do
    log="$work/$name/run_$index.log"
    read -r -a args <<< "${runs[$index]}"
    SIM_THREADS=1 "${pin[@]}" "$simulate" assens_tx_tb "$work/$name/files.f" "$log" "${args[@]}" +period_ns="$period" \
      --build-threads 1
    if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo pass > "$work/$name/result_$index"
    elif grep -q "BENCH FAIL" "$log"; then
      line=$(grep -m 1 -E "\] FAIL " "$log" | sed -E 's/^\[[^]]*\] FAIL //')
      printf 'fail %s\n' "${line:-no FAIL line}" > "$work/$name/result_$index"
    else
      printf 'error %s\n' "$(tail -n 1 "$log")" > "$work/$name/result_$index"
    fi
    echo "mutants: $name: ${runs[$index]}: $(cut -d' ' -f1 "$work/$name/result_$index")"
  done
  echo "mutants: $name done in $((SECONDS - start)) s"
}

# Patch a copy of the release's rtl/ for each mutant
names=()
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  mkdir -p "$work/$name/src"
  cp -r "$source_dir/rtl" "$work/$name/src/"
  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$work/$name/src" < "$patch" > "$work/$name/patch.log" 2>&1 \
    || { cat "$work/$name/patch.log"; fail "$patch does not apply to $source_dir"; }
  diff -r -q "$source_dir/rtl" "$work/$name/src/rtl" > /dev/null && fail "$patch changes nothing"
  names+=("$name")
done
echo "mutants: ${#names[@]} mutants from $patch_dir on $source_dir, ${#runs[@]} runs of $design_file, dsp_clk ${period} ns, $jobs jobs on CPUs ${cpus}"

# Run the clean copy and the mutants side by side
begin=$SECONDS
mkdir -p "$work/clean"
for unit in clean "${names[@]}"; do
  while [ "$(jobs -r -p | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  if [ "$unit" = clean ]; then
    run_unit clean "$source_dir" &
  else
    run_unit "$unit" "$work/$unit/src" &
  fi
done
wait

# Sum up
status=0
clean_passed=$(cat "$work"/clean/result_* | grep -c '^pass')
echo "mutants: clean sources, $clean_passed of ${#runs[@]} runs BENCH PASS"
[ "$clean_passed" -eq "${#runs[@]}" ] || status=1
killed=0
survivors=()
for name in "${names[@]}"; do
  failed=$(cat "$work/$name"/result_* | grep -c '^fail')
  errors=$(cat "$work/$name"/result_* | grep -c '^error')
  if [ "$errors" -gt 0 ]; then
    survivors+=("$name")
    printf 'mutants: %-26s ERROR, %d runs ended without a verdict\n' "$name" "$errors"
  elif [ "$failed" -gt 0 ]; then
    killed=$((killed + 1))
    first=$(grep -l '^fail' "$work/$name"/result_* | sed -E 's/.*result_//' | sort -n | head -n 1)
    printf 'mutants: %-26s killed by %d of %d runs, first %s: %s\n' "$name" "$failed" "${#runs[@]}" "${runs[$first]}" \
      "$(sed 's/^fail //' "$work/$name/result_$first")"
  else
    survivors+=("$name")
    printf 'mutants: %-26s SURVIVED all %d runs\n' "$name" "${#runs[@]}"
  fi
done

summary="${#names[@]} mutants, $killed killed, ${#survivors[@]} not killed, clean sources on ${#runs[@]} runs, $((SECONDS - begin)) s"
[ "${#survivors[@]}" -eq 0 ] || status=1
if [ "$status" -eq 0 ]; then
  echo "MUTANTS PASS: $summary"
else
  echo "MUTANTS FAIL: $summary${survivors[*]:+, not killed ${survivors[*]}}"
fi
exit $status
