#!/usr/bin/env bash
# Checks run on every landing; the last line counts the steps that passed and failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.count
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# sign-off of the sources at both levels, the top's beside the partition's placement
function_checks=lock,design,bench,mutants,coverage
(passed=0; failed=0
 step signoff-verifier signoff run signoff/verifier.toml --only $function_checks
 echo "$passed $failed" >build/ci/verifier.count) &

step model-selftest python3 model/selftest.py

# the same on release 1.4's patched sources: release 1.3's rewrite rule in the model and bench, and the AHB slave and
# register file that keep their handshake through a reset of either side
step eco2-sources make eco2-sources
(passed=0; failed=0
 step signoff-verifier_eco2 signoff run signoff/verifier_eco2.toml --only $function_checks
 echo "$passed $failed" >build/ci/verifier_eco2.count) &
step model-selftest-eco2 python3 build/eco2/model/selftest.py --cases tests/cases/pairs.memh
step antenna-self-test make antenna-self-test
step ci-place make ci-place NUM_CORES=8
step check-floorplan make check-floorplan CHECK_STAGE=3_3_place_gp
step early-head_group signoff run signoff/head_group.toml --early build/head_group/results/ihp-sg13g2/head_group/base/3_3_place_gp.odb
step synth-verifier make synth-verifier NUM_CORES=4
step early-verifier signoff run signoff/verifier.toml --early build/verifier/results/ihp-sg13g2/verifier/base/1_2_yosys.v
step signoff-head_group signoff run signoff/head_group.toml --only $function_checks

wait
for job in verifier verifier_eco2; do
  if ! read job_passed job_failed <build/ci/$job.count; then
    echo "FAIL  $job: its steps left no count"
    job_passed=0
    job_failed=1
  fi
  passed=$((passed + job_passed))
  failed=$((failed + job_failed))
  tail -n 20 build/ci/signoff-$job.log
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
