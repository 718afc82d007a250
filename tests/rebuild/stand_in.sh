#!/usr/bin/env bash
# Stand-in for the flow's programs

set -u
role=$1
shift
salt=${STAND_IN_SALT:-}

# Write a file whose content depends only on its name and the salt
write() {
  mkdir -p "$(dirname "$1")"
  echo "$role $1 $salt" > "$1"
}

case $role in
  synthesis)
    level=$2 out=$4
    write "$out/synth.v"
    echo "cells 1" > "$out/summary.txt"
    run="$level"
    ;;
  layout)
    while [ $# -gt 1 ]; do
      [ "$1" = -log ] && log=$2
      shift
    done
    script=$1 stage=$(basename "$1" .tcl)
    if [[ $script == flow/tile/* ]]; then
      dir=$TILE_BUILD design=assens_tile
    else
      dir=$TOP_BUILD design=assens_tx
    fi
    case $stage in
      [0-9]*_*) write "$dir/$stage.odb" ;;
    esac
    case $stage in
      5_scan) write "$dir/scan_chains.txt" ;;
      9_detail_place) write "$dir/$design.def"; write "$dir/$design.placed.v"; write "$dir/$design.lef" ;;
      14_finish) write "$dir/final/$design.def"; write "$dir/final/$design.v"; write "$dir/final/$design.spef" ;;
      15_views) write "$dir/final/${design}_$VIEW_CORNER.lib"; write "$dir/final/$design.lef" ;;
    esac
    echo "worst slack 0" > "$log"
    run="$script ${VIEW_CORNER:-}"
    ;;
  stream)
    write "$3"
    echo "wrote $3"
    run="$3"
    ;;
  timing)
    script=$(basename "${@: -1}" .tcl)
    case $script in
      block_timing) write "$TIMING_OUT/summary.tsv"; echo "00:00 flat"; echo "00:00 model setup" ;;
      tile_views) write "$TIMING_OUT/ports.tsv"; echo "00:00 wrote" ;;
      tile_clock) write "$TIMING_OUT/clock.tsv" ;;
      layout_figures) write "$FIGURES_OUT" ;;
    esac
    run="$script ${TIMING_OUT:-${FIGURES_OUT:-}}"
    ;;
  check | signoff)
    echo "PASS $*"
    exit 0
    ;;
esac

echo "$role $run" >> "$STAND_IN_LOG"
