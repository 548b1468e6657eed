#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/../.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  local log="$out/$name.log"
  local started=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - started)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Pass a signoff run only on an accepted verdict
signoff_run() {
  local verdicts=$1
  shift
  local log
  log=$(mktemp)
  signoff run "$@" -j "$threads" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log" | awk '{print $2}')
  rm -f "$log"
  [[ $status -eq 0 && " $verdicts " == *" $verdict "* ]]
}

# Model
check model_self_test python3 model/test_model.py
check model_cases python3 model/make_cases.py --check
check model_precision python3 model/check_precision.py

# Four-state simulation after reset
check four_state make four-state
check four_state_bad_case make test-four-state

# Response valid outputs from power-up, from random start states
check power_up make power-up THREADS="$threads"
check power_up_bad_case make test-power-up THREADS="$threads"

# Kit set-up
check kit make kit THREADS="$threads"

# Function at both levels
check signoff_function_dslash_rhs signoff_run "PARTIAL OPEN" signoff/dslash_rhs.toml \
  --only lock,design,bench,mutants,coverage --out "$out/signoff_rhs"
check signoff_function_dslash_tile signoff_run "PARTIAL OPEN" signoff/dslash_tile.toml \
  --only lock,design,bench,mutants,coverage --out "$out/signoff_tile"
check bench_lanes3 make bench-lanes3 THREADS="$threads"

# Partition through global placement
check place_dslash_rhs make place-dslash_rhs THREADS="$threads"
check floorplan_check make check-floorplan THREADS="$threads"
check floorplan_check_bad_case make test-floorplan-check THREADS="$threads"
check clock_slew_bad_case make test-clock-slew THREADS="$threads"
check bump_sources_bad_case make test-bump-sources THREADS="$threads"

# Constraints of every level
check early_dslash_rhs signoff_run "PARTIAL" signoff/dslash_rhs.toml \
  --early build/dslash_rhs/placed.odb --out "$out/early_rhs"
# The top is synthesized against the partition's views from its placed database, so that CI does
# not route the partition.
check synth_dslash_tile make synth-dslash_tile PARTITION_VIEWS_FROM=place THREADS="$threads"
check early_dslash_tile signoff_run "PARTIAL" signoff/dslash_tile.toml \
  --early build/dslash_tile/synth.v --out "$out/early_tile"

# Summary
if ((failed)); then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
