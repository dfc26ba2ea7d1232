#!/bin/bash
# runs each check of continuous integration and counts the results
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci

# A step's report goes to build/ci/NAME.out and its verdict to build/ci/NAME.status, so
# that the long mutants runs can go on beside the flow.
step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo pass > "build/ci/${name}.status"
    echo "PASS ${name} ($((SECONDS - start)) s)"
    grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF|^figures|MISS|misses' "$log" | sed 's/^/    /'
  else
    echo fail > "build/ci/${name}.status"
    echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi > "build/ci/${name}.out"
  cat "build/ci/${name}.out"
}

# mutants of the RTL against the bench, beside the other steps
step mutants-carnarvon scripts/signoff_verdict.sh signoff run signoff/carnarvon.toml -j 4 --only mutants --out build/ci/mutants-carnarvon > /dev/null &
step mutants-lane scripts/signoff_verdict.sh signoff run signoff/lane.toml -j 3 --only mutants --out build/ci/mutants-lane > /dev/null &

# Function and coverage run beside the flow, which does not read them. Ahead of it they
# took 26 of the run's 62 minutes on a loaded machine.
(
  # function: lock, design and bench at both levels
  step function-carnarvon scripts/signoff_verdict.sh signoff run signoff/carnarvon.toml -j 4 --only lock,design,bench --out build/ci/function-carnarvon
  step function-lane scripts/signoff_verdict.sh signoff run signoff/lane.toml -j 4 --only lock,design,bench --out build/ci/function-lane

  # line and branch coverage of the runs together
  step coverage-carnarvon scripts/signoff_verdict.sh signoff run signoff/carnarvon.toml -j 4 --only coverage --out build/ci/coverage-carnarvon
  step coverage-lane scripts/signoff_verdict.sh signoff run signoff/lane.toml -j 4 --only coverage --out build/ci/coverage-lane
) > /dev/null &

# the lane through global placement: legal macros and connected supplies
step flow-lane env FLOW_THREADS=8 make ci-flow

# The checks that read only the globally placed lane run beside the early checks, which place
# the lane again and synthesize the top. In series after them they took 10 of the run's 35
# minutes. '-o lane-global' keeps their make from checking that stage while the early checks do.
(
  # floorplan and scan targets on the placed lane
  step floorplan-lane env FLOW_THREADS=8 make -o lane-global ci-check-floorplan

  # every chain of the stitched lane shifts its length
  step scan-shift-lane make -o lane-global ci-scan-shift

  # each project check seen to fail once on a bad input
  step bad-inputs scripts/check_bad_inputs.sh

  # the lane's own bench: write CRC, the drop window after a core reset, arrival times
  step lane-sim make lane-sim
) > /dev/null &

# constraints, exceptions and taps before routing, on every level
step early env FLOW_THREADS=8 make ci-early

wait
for name in floorplan-lane scan-shift-lane bad-inputs lane-sim function-carnarvon function-lane coverage-carnarvon coverage-lane mutants-carnarvon mutants-lane; do
  cat "build/ci/${name}.out"
done

passed=$(grep -l '^pass$' build/ci/*.status | wc -l)
failed=$(grep -l '^fail$' build/ci/*.status | wc -l)
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
