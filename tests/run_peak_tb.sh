#!/bin/bash
# Builds and runs the peak search unit testbench with Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

folder=build/peak_tb
rm -rf "$folder"
mkdir -p "$folder"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module peak_search_tb -Mdir "$folder" -o peak_search_tb -j 2 \
  tb/models/asap7_cells.sv rtl/cde_pkg.sv rtl/cde_clock_gate.sv rtl/cde_peak_search.sv \
  tb/peak_search_tb.sv > "$folder/build.log" 2>&1 || { grep -m5 "%Error" "$folder/build.log"; exit 1; }
"$folder/peak_search_tb" > "$folder/run.log" 2>&1 || true
grep -v "^- " "$folder/run.log" | tail -14
[ "$(grep -v '^- ' "$folder/run.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ]
