#!/bin/bash
# Scan shift bench in poppy

# Source list and seed, then the bench's plusargs
FILES="$1"
SEED="$2"
shift 2

command -v poppy > /dev/null || { echo "scan_sim: poppy not found"; exit 1; }
[ -f "$FILES" ] || { echo "scan_sim: missing source list $FILES"; exit 1; }

# Run the netlist from X on the kit's cell models, with the timing checks off
exec poppy sim -f "$FILES" -nospecify --timescale 1ns/1ps --top scan_tb --seed "$SEED" \
  --threads 4 --build-threads 4 "$@"
