#!/usr/bin/env bash
# Simulator front end

set -u
top=$1
file_list=$2
log=$3
shift 3

# Run in four states with zero-delay cells; $error gives exit 1
poppy sim -f "$file_list" --top "$top" --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" \
  -nospecify --timescale 1ns/1ps "$@" > "$log" 2>&1
