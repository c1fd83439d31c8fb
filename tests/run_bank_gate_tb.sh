#!/bin/bash
# Builds and runs the bank clock gate testbench, then a copy with the gate enable tied high, which it must reject
set -euo pipefail
cd "$(dirname "$0")/.."

folder=build/bank_gate_tb
rm -rf "$folder"
mkdir -p "$folder"

# Gate enable tied high, so every macro is clocked on every edge
sed 's/\.enable(enable),/.enable(1'"'"'b1),/' rtl/cde_sram_bank.sv > "$folder/cde_sram_bank_open.sv"
if cmp -s rtl/cde_sram_bank.sv "$folder/cde_sram_bank_open.sv"; then
  echo "the gate enable was not found in rtl/cde_sram_bank.sv, so the open-gate copy could not be made"
  exit 1
fi

build() {
  local variant=$1
  local bank=$2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module bank_gate_tb -Mdir "$folder/$variant" -o bank_gate_tb -j 2 \
    tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv \
    rtl/cde_pkg.sv rtl/cde_clock_gate.sv "$bank" rtl/cde_spectrum_store.sv rtl/cde_score_store.sv \
    tb/bank_gate_tb.sv > "$folder/$variant.build.log" 2>&1 || { grep -m5 "%Error" "$folder/$variant.build.log"; return 1; }
}

# Both builds side by side, two jobs each
build design rtl/cde_sram_bank.sv &
design_build=$!
build open_gate "$folder/cde_sram_bank_open.sv" &
open_build=$!
wait "$design_build" || { echo "design: build failed"; exit 1; }
wait "$open_build" || { echo "gate enable tied high: build failed"; exit 1; }

"$folder/design/bank_gate_tb" > "$folder/design.run.log" 2>&1 || true
"$folder/open_gate/bank_gate_tb" > "$folder/open_gate.run.log" 2>&1 || true

last_line() {
  grep -v "^- " "$folder/$1.run.log" | grep -v '^$' | tail -1
}

grep -v "^- " "$folder/design.run.log" | tail -30
grep -m3 "^ERROR" "$folder/open_gate.run.log" || true
grep "^errors by check" "$folder/open_gate.run.log" || true
design_result=$(last_line design)
open_result=$(last_line open_gate)
echo "design: $design_result"
echo "gate enable tied high: $open_result (must fail)"
[ "$design_result" = "BENCH PASS" ] && [[ "$open_result" =~ ^BENCH\ FAIL\ [0-9]+$ ]]
