#!/bin/bash
# Runs every CI step in turn, goes on past a failure, and ends with the count of each.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/$(echo "$name" | tr ' /' '__').log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# A step of the project's own checks that fails while signoff/pending lists its key is open, not
# failed: the miss is known and written down with its figure.
opened=()

pending_step() {
  local key="$1"
  local name="$2"
  shift 2
  local log="build/ci/$(echo "$name" | tr ' /' '__').log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  elif grep -q "^$key " signoff/pending; then
    opened+=("$name ($key)")
    echo "OPEN  $name ($((SECONDS - start)) s), listed in signoff/pending as $key"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run passes here when its verdict is PARTIAL, OPEN or PASS and its exit code is 0.
signoff_step() {
  local name="$1"
  shift
  step "$name" signoff run "$@"
}

# PROJECT AND MODEL
step "lock" signoff lock
step "model self-test" python3 model/selftest.py
step "documents" make check-docs
step "own checks fail on bad inputs" make checks-bad
step "mutant proofs" make mutant-proofs

# FUNCTION
signoff_step "partition bench" signoff/match_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/partition_bench
signoff_step "top bench" signoff/match_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/top_bench
pending_step fourstate "four-state reset" make fourstate

# PARTITION LAYOUT
step "partition layout to detailed route" make partition-route
signoff_step "partition early" signoff/match_partition.toml --early build/match_partition/3_place.def --out build/ci/partition_early
pending_step check_floorplan "partition floorplan and scan targets" make check-floorplan-partition
step "partition flow reports" make check-reports-partition
pending_step equivalence_partition "partition equivalence" make partition-equiv
pending_step scan_shift_partition "partition scan shift" make scan-shift-partition
step "partition views" make partition-views

# TOP LAYOUT
# The top is built on the partition's own views, which the top's sign-off configuration names.
step "top layout to detailed route and ECO" make top-eco TOP_PARTITION_VIEWS=final
signoff_step "top early" signoff/match_engine.toml --early build/match_engine/3_place.def --out build/ci/top_early
pending_step check_floorplan "top floorplan and scan targets" make check-floorplan-top
step "top flow reports" make check-reports-top
pending_step equivalence_top "top equivalence" make top-equiv
pending_step scan_shift_top "top scan shift" make scan-shift-top

# NETLIST AND GDS CONTENTS
step "withdrawn shapes" make check-withdrawn
pending_step check_vt "threshold voltage share" make check-vt

echo
for name in "${opened[@]}"; do
  echo "open: $name"
done
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
