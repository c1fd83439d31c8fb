#!/bin/bash
# Runs the rehearsal ECO bench on a design and checks STATUS bit 6 against the expected value
#
#   tests/run_eco_rehearsal_tb.sh EXPECTED [DIRECTORY | FILE...]
#
# EXPECTED is 0 for the design as it is and 1 for one with tests/cases/eco_rehearsal.patch.
# A DIRECTORY is a checkout or a patched copy, whose design.json lists its RTL.
# FILEs are taken as they are, so a gate-level netlist comes with its cell and
# SRAM models. With neither, this checkout's RTL is used.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || { [ "$1" != 0 ] && [ "$1" != 1 ]; }; then
  echo "usage: $0 0|1 [DIRECTORY | FILE...]"
  exit 2
fi
expected=$1
shift

models="tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv"
rtl_of() {
  python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$1"
}
if [ $# -eq 0 ]; then
  sources="$models $(rtl_of .)"
elif [ $# -eq 1 ] && [ -d "$1" ]; then
  sources="$models $(rtl_of "$1")"
else
  sources="$*"
fi
for file in $sources; do
  [ -f "$file" ] || { echo "missing source $file"; exit 1; }
done

folder=${ECO_TB_DIR:-build/eco_rehearsal_tb}
rm -rf "$folder"
mkdir -p "$folder"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module eco_rehearsal_tb -Mdir "$folder" -o eco_rehearsal_tb -j 4 \
  $sources tb/ring_controller.sv tests/eco_rehearsal_tb.sv > "$folder/build.log" 2>&1 \
  || { grep -m5 "%Error" "$folder/build.log"; echo "rehearsal bench: build failed"; exit 1; }
"$folder/eco_rehearsal_tb" +expect_bit6="$expected" > "$folder/run.log" 2>&1 || true
cat "$folder/run.log"
result=$(grep -v '^- ' "$folder/run.log" | grep -v '^$' | tail -1)
if [ "$result" != "BENCH PASS" ]; then
  echo "rehearsal bench: STATUS bit 6 was expected to be $expected and the bench did not pass"
  exit 1
fi
