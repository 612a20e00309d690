#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 20 "build/ci/$name.log"
    fi
}

# Expects the command to fail, to show that a check rejects a bad input.
step_fails() {
    local name=$1
    shift
    step "$name" bash -c '! "$@"' _ "$@"
}

# MODEL AND CASES
step model python3 model/test_model.py
step cases bash -c 'python3 model/gen_cases.py > /dev/null && git diff --exit-code --stat tests/cases'
step docs bash -c 'for file in README.rst doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning "$file" /dev/null || exit 1; done'

# FUNCTION
step lint make lint
step function signoff run signoff/cfb.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step bench-simulator make bench-simulator
step overflow make overflow_sim

# REVISION B FUNCTION
# The patched copy of the RTL and bench, with its own bench runs, coverage and mutants.
step revb-sources make revb-sources
step revb-function signoff run signoff/cfb_revb.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-revb

# SYNTHESIS AND PLACEMENT
step synth make synth
step equiv-synth make equiv
step place make placed_def
step equiv-placed make equiv-placed
step early make early
step floorplan-check make floorplan_check
step scan-shift make scan_sim
step reset-x make xcheck
step reset-skew make reset_skew
step cmul make cmul_check
step_fails floorplan-check-bad make floorplan_check FLOORPLAN_CHECK_CONFIG=tests/cases/floorplan_met5.mk
step floorplan-share-bad make floorplan_check_bad_share
step tap-check make tap_check TAP_DEFS=build/flow/cfb_placed.def
step tap-check-bad make tap_check_bad

# COMPACT DERIVATIVE
# The patched RTL in its own outline, through placement, with its own floorplan targets.
step compact-place make compact-placed-def
step compact-equiv-placed make compact-equiv-placed
step compact-early make compact-early
step compact-floorplan-check make floorplan_check_compact
step compact-floorplan-share-bad make floorplan_check_compact_bad_share
# A bad input must fail on the check itself, not on a broken build.
step reset-skew-bad bash -c '! make reset_skew_bad && grep -qx "SKEW FAIL" build/checks/reset_skew_bad/reset_skew.log'
step cmul-bad bash -c '! make cmul_check_bad && grep -qx "CMUL FAIL" build/cmul/cmul_wrap.log'

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
