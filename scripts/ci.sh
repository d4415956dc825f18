#!/bin/bash
# checks of every landing; prints one line per step and a closing count
cd "$(dirname "$0")/.."
export THREADS=${THREADS:-8}
passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -25 build/ci/$name.log
    fi
}

# sign-off verdict lines must say PASS or PARTIAL with no failed check
signoff_step() {
    local log=$1
    shift
    signoff run ${config:-signoff/horcajo_em.toml} "$@" > $log 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $log
    [ $status -eq 0 ] || return 1
    grep -q "^SIGNOFF PARTIAL" $log || return 1
    ! grep -q "^FAIL " $log
}

# the eco revision's bench and handshake rules, on its patched copy of the sources
eco_bench() {
    make eco-source || return 1
    signoff_step build/ci/signoff_eco_bench.out -D variant=eco --only lock,design,bench --out build/signoff_ci_eco -j $THREADS || return 1
    make handshake-rules REVISION=eco BUILD=build/eco THREADS=$THREADS
}

# the wide revision's bench and handshake rules, on its patched copy of the sources
wide_bench() {
    make wide-source || return 1
    config=signoff/horcajo_em_wide.toml signoff_step build/ci/signoff_wide_bench.out --only lock,design,bench --out build/signoff_ci_wide -j $THREADS || return 1
    make handshake-rules REVISION=wide BUILD=build/wide THREADS=$THREADS
}

# the wide_eco revision's bench and handshake rules: the eco revision's bench on the wide RTL with the eco patches
wide_eco_bench() {
    make wide-eco-source || return 1
    config=signoff/horcajo_em_wide.toml signoff_step build/ci/signoff_wide_eco_bench.out -D variant=wide_eco \
        --only lock,design,bench --out build/signoff_ci_wide_eco -j $THREADS || return 1
    make handshake-rules REVISION=wide_eco BUILD=build/wide_eco THREADS=$THREADS
}

# the learn port across core resets on the RTL of each source set, and its check on the late ready register
learn_reset() {
    make eco-source && make wide-source && make wide-eco-source || return 1
    for revision in base eco wide wide_eco; do
        make learn-reset-rtl REVISION=$revision BUILD=build/ci/learn_reset_$revision THREADS=$THREADS || return 1
    done
    make learn-reset-fault THREADS=$THREADS
}

# the counters and the last dropped entry across resets on the RTL of each source set, and its check on a wrong reset
snapshot_reset() {
    make eco-source && make wide-source && make wide-eco-source || return 1
    for revision in base eco wide wide_eco; do
        make snapshot-reset-rtl REVISION=$revision BUILD=build/ci/snapshot_reset_$revision THREADS=$THREADS || return 1
    done
    make snapshot-reset-fault THREADS=$THREADS
}

step signoff_function signoff_step build/ci/signoff_function.out --only lock,design,bench,mutants,coverage --out build/signoff_ci -j $THREADS
step signoff_eco_bench eco_bench
step signoff_wide_bench wide_bench
step signoff_wide_eco_bench wide_eco_bench
step learn_reset learn_reset
step snapshot_reset snapshot_reset
step handshake_rules make handshake-rules handshake-rules-fault pending-check-fault THREADS=$THREADS
step flow make ci-flow THREADS=$THREADS
step floorplan_fault make check-floorplan-fault THREADS=$THREADS
step equivalence make equivalence THREADS=$THREADS
step signoff_early signoff_step build/ci/signoff_early.out --early build/horcajo_em/scan_stitch.def --out build/signoff_early -j $THREADS
# the lp revision: its synthesis and layout through scan stitching, the stage gates, equivalence, and its early run
step lp_flow make ci-flow REVISION=lp BUILD=build/lp THREADS=$THREADS
step lp_equivalence make equivalence REVISION=lp BUILD=build/lp THREADS=$THREADS
step lp_signoff_early signoff_step build/ci/signoff_early_lp.out -D variant=lp -D build=build/lp --early build/lp/scan_stitch.def --out build/signoff_early_lp -j $THREADS

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
