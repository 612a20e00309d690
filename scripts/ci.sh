#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci/status

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo PASS > "build/ci/status/$name"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo FAIL > "build/ci/status/$name"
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

# GROUPS
# Each group runs its steps in order, in the background beside the other groups, and
# prints them when all are done. The groups share only the inputs made before them, and
# the two derivatives' layouts share a group, since both check revision B's sources.
groups=()

start_group() {
    local name=$1
    shift
    groups+=("$name")
    "$@" > "build/ci/group-$name.txt" 2>&1 &
}

# SHARED INPUTS
step model python3 model/test_model.py
step cases make cases-check
step cases-bad make cases-check-bad
step docs bash -c 'for file in README.rst doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning "$file" /dev/null || exit 1; done'
step lint make lint
step sram-views make sram-views
step revb-sources make revb-sources
step fast-sources make fast-sources
step lp-sources make lp-sources
step twolane-sources make twolane-sources
step revc-sources make revc-sources
step merged-sources make merged-sources
step revd-sources make revd-sources
# A dry run of make signoff must print the nine sign-off runs and start none of them.
step signoff-dry-run bash -c 'rm -rf build/signoff-logs && make -n signoff > build/ci/signoff-dry-run.txt &&
    [ "$(grep -o "run_one [a-z-]* signoff/cfb[a-z0-9_]*.toml" build/ci/signoff-dry-run.txt | wc -l)" -eq 9 ] && [ ! -e build/signoff-logs ]'

# FUNCTION AND BASE LAYOUT
base_group() {
    step function signoff run signoff/cfb.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
    step bench-simulator make bench-simulator
    step overflow make overflow_sim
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
    # A bad input must fail on the check itself, not on a broken build.
    step reset-skew-bad bash -c '! make reset_skew_bad && grep -qx "SKEW FAIL" build/checks/reset_skew_bad/reset_skew.log'
    step link-reset make link_reset
    step link-reset-bad make link_reset_bad
    step link-refusal-bad make link_refusal_bad
    step link-reset-revb make link_reset_revb
    step link-invent-bad make link_invent_bad
    step link-invent-bad-revb make link_invent_bad_revb
    step cmul-bad bash -c '! make cmul_check_bad && grep -qx "CMUL FAIL" build/cmul/cmul_wrap.log'
}

# REVISION B FUNCTION
# The patched copy of the RTL and bench, with its own bench runs, coverage and mutants.
revb_group() {
    step revb-function signoff run signoff/cfb_revb.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-revb
    step drop-release make drop_release_all
    step drop-release-bad make drop_release_bad
}

# COMPACT DERIVATIVE
# The patched RTL in its own outline, through placement, with its own floorplan targets.
compact_group() {
    step compact-place make compact-placed-def
    step compact-equiv-placed make compact-equiv-placed
    step compact-early make compact-early
    step compact-floorplan-check make floorplan_check_compact
    step compact-floorplan-share-bad make floorplan_check_compact_bad_share
}

# SPEED GRADE
# The grade's RTL at 11.111 ns with its own bench runs, coverage and mutants, and its own
# synthesis through placement with its floorplan targets.
fast_function_group() {
    step fast-function signoff run signoff/cfb_fast.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-fast
}

fast_layout_group() {
    step fast-place make fast-placed-def
    step fast-equiv-placed make fast-equiv-placed
    step fast-early make fast-early
    step fast-floorplan-check make floorplan_check_fast
    step fast-floorplan-share-bad make floorplan_check_fast_bad_share
}

# LOW-POWER REVISION
# The revision's RTL with revision B's bench runs, coverage and mutants, its select assertion
# and memory wrapper check, the lockstep run against revision B, each with its bad input, and
# its own synthesis through placement with its floorplan targets.
lp_function_group() {
    step lp-function signoff run signoff/cfb_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-lp
    step lp-bench-simulator make lp-bench-simulator
    step lp-gate-assert-bad make lp-gate-assert-bad
    step lp-sram-check make lp-sram-check
    step lp-sram-check-bad make lp-sram-check-bad
    step lp-lockstep make lp-lockstep
    step lp-lockstep-bad make lp-lockstep-bad
}

lp_layout_group() {
    step lp-place make lp-placed-def
    step lp-equiv-placed make lp-equiv-placed
    step lp-early make lp-early
    step lp-floorplan-check make floorplan_check_lp
    step lp-floorplan-share-bad make floorplan_check_lp_bad_share
}

# TWO-LANE DERIVATIVE
# The derivative's top with its own bench runs on the two-lane cases, coverage and mutants,
# the lockstep run against revision B at two lanes and the gate checks, each with its bad
# input, the unit check on its mutant survivor, and its own synthesis through placement with
# its floorplan targets.
twolane_function_group() {
    step twolane-function signoff run signoff/cfb_2lane.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-twolane
    step twolane-bench-simulator make twolane-bench-simulator
    step twolane-gate-assert-bad make twolane-gate-assert-bad
    step twolane-sram-check make twolane-sram-check
    step twolane-sram-check-bad make twolane-sram-check-bad
    step twolane-lockstep make twolane-lockstep
    step twolane-lockstep-bad make twolane-lockstep-bad
    step twolane-cmul-survivor make twolane-cmul-survivor
}

twolane_layout_group() {
    step twolane-place make twolane-placed-def
    step twolane-equiv-placed make twolane-equiv-placed
    step twolane-early make twolane-early
    step twolane-floorplan-check make floorplan_check_twolane
    step twolane-floorplan-share-bad make floorplan_check_twolane_bad_share
    step twolane-floorplan-row-bad make floorplan_check_twolane_bad_row
}

# Revision C's function: sign-off's function groups on the revision's RTL and bench, the
# lockstep run against revision B with the interlock off and the decision-edge harness,
# each with its bad input.
revc_function_group() {
    step revc-function signoff run signoff/cfb_revc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-revc
    step revc-lockstep make revc-lockstep
    step revc-lockstep-bad make revc-lockstep-bad
    step revc-edges make revc-edges
    step revc-edges-bad make revc-edges-bad
}

# MERGED-MEMORY DERIVATIVE
# Sign-off's function groups on the derivative's RTL with revision B's bench runs and the
# simulator's runs; the lockstep run against revision B and the collision assertion; the
# directed runs, the directed core resets on sign-off's mutant survivor and the proof of the
# memory schedule, each with its bad input; and its own synthesis through placement with its
# floorplan targets. The checks take three groups, since each builds its own simulation.
merged_function_group() {
    step merged-function signoff run signoff/cfb_merged.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-merged
    step merged-bench-simulator make merged-bench-simulator
}

merged_lockstep_group() {
    step merged-lockstep make merged-lockstep
    step merged-lockstep-bad make merged-lockstep-bad
    step merged-collision-bad make merged-collision-bad
}

merged_directed_group() {
    step merged-directed make merged-directed
    step merged-directed-bad make merged-directed-bad
    step merged-staging-survivor make merged-staging-survivor
    step merged-staging-survivor-q make merged-staging-survivor-q
    step merged-proof make merged-proof
    step merged-proof-bad make merged-proof-bad
}

merged_layout_group() {
    step merged-place make merged-placed-def
    step merged-equiv-placed make merged-equiv-placed
    step merged-early make merged-early
    step merged-floorplan-check make floorplan_check_merged
    step merged-floorplan-share-bad make floorplan_check_merged_bad_share
    step merged-floorplan-channel-bad make floorplan_check_merged_bad_channel
}

# REVISION D
# Sign-off's function groups on revision D's RTL with revision C's bench runs, the simulator's
# runs and revision C's decision-edge harness with its bad input; and its own synthesis
# through placement with the floorplan, spare and tap checks, each with its bad inputs. The
# floorplan check compares revision D with the base's placed layout, so the layout group
# waits for the base group's placement.
revd_function_group() {
    step revd-function signoff run signoff/cfb_revd.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-revd
    step revd-bench-simulator make revd-bench-simulator
    step revd-edges make revd-edges
    step revd-edges-bad make revd-edges-bad
}

revd_layout_group() {
    step revd-place make revd-placed-def
    step revd-equiv-placed make revd-equiv-placed
    step revd-early make revd-early
    step revd-tap-check make revd-tap-check REVD_TAP_DEFS=build/revd/flow/cfb_placed.def
    step revd-tap-check-bad make revd-tap-check-bad
    while [ ! -e build/ci/status/place ]; do sleep 5; done
    step revd-floorplan-check make floorplan_check_revd
    step revd-floorplan-share-bad make floorplan_check_revd_bad_share
    step revd-floorplan-table-bad make floorplan_check_revd_bad_table
    step revd-floorplan-pin-bad make floorplan_check_revd_bad_pin
}

# The layouts run one after another, since all three check revision B's sources.
layouts_group() {
    compact_group
    fast_layout_group
    lp_layout_group
}

start_group base base_group
start_group revb revb_group
start_group fast-function fast_function_group
start_group layouts layouts_group
start_group lp-function lp_function_group
start_group twolane-function twolane_function_group
start_group twolane-layout twolane_layout_group
start_group revc-function revc_function_group
start_group merged-function merged_function_group
start_group merged-lockstep merged_lockstep_group
start_group merged-directed merged_directed_group
start_group merged-layout merged_layout_group
start_group revd-function revd_function_group
start_group revd-layout revd_layout_group
wait

for name in "${groups[@]}"; do
    echo
    echo "--- group $name"
    cat "build/ci/group-$name.txt"
done

passed=$(grep -lx PASS build/ci/status/* | wc -l)
failed=$(grep -lx FAIL build/ci/status/* | wc -l)
echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(grep -lx FAIL build/ci/status/* | xargs -n 1 basename | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
