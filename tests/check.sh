#!/bin/bash
# Test command: model, bench, coverage and mutants, unit and four-state benches, layout rule measurement, sizing rule, flow to placement, early sign-off, floorplan and spare checks
set -uo pipefail
cd "$(dirname "$0")/.."

# The platform, for the steps that call the tools outside make
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

threads=${THREADS:-6}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# A check that must reject a bad input; passing it is a failure
step_rejects() {
  local name=$1
  shift
  echo "=== $name (must fail): $*"
  if "$@"; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL (the bad input was accepted)"
  else
    passed=$((passed + 1))
    echo "=== $name: pass (rejected as it must be)"
  fi
}

# The flow to placement runs beside the function checks; its log is printed when it ends
mkdir -p build/ci
make place THREADS="$threads" > build/ci/place.log 2>&1 &
place_job=$!

step model python3 -m unittest discover -s model -p 'test_*.py'
step schedule python3 -m model.schedule
step function signoff run signoff/zealand_cde.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/function
step store_bench bash tests/run_store_tb.sh
step peak_bench bash tests/run_peak_tb.sh
step bank_gate_bench bash tests/run_bank_gate_tb.sh
step xcheck scripts/xcheck
# The layout rule measurement on generated layouts: the clean one passes, the faulty one fails
step short_edges_cases python3 tests/cases/short_edges_cases.py build/ci/short_edges
step short_edges_good scripts/short_edges build/ci/short_edges/short_edges_good.gds
step_rejects short_edges_bad scripts/short_edges build/ci/short_edges/short_edges_bad.gds
step sizing bash tests/run_sizing_check.sh

place_finished() {
  wait "$place_job"
  local status=$?
  tail -n 30 build/ci/place.log
  return $status
}
step place place_finished
step early signoff run signoff/zealand_cde.toml --early build/zealand_cde/place.odb -j "$threads" --out build/ci/early
step floorplan make check-floorplan
step_rejects floorplan_bad make check-floorplan-bad
step spares make spares THREADS="$threads"
# check-spares-bad passes only when the spare check stops on its damaged copy
step spares_bad make check-spares-bad

if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
