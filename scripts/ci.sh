#!/bin/bash
# Runs each CI step in turn, keeps going after a failure, and ends with the
# count of passed and failed steps. Exits non-zero if any step failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 30 "$log" | sed 's/^/   | /'
    fi
}

step model-self-test python3 model/prach_model.py --self-test
step cases-current python3 model/gen_cases.py --check
step units make unit-tests
step signoff-bench make signoff-ci
step signoff-bench-fast make signoff-ci-fast
step flow make ci-flow
step equivalence make equivalence
step early make early
step early-fast make early-fast
step floorplan make check-floorplan
step xcheck make xcheck
step xcheck-netlist make xcheck-netlist XCHECK_NETLIST=build/flow/placed.v
step gate-check make gate-check
step scan-shift make scan-shift SCAN_NETLIST=build/flow/placed.v SCAN_CHAINS=build/flow/scan_chains.txt
step vt-mix make vt-mix VT_LAYOUT=build/flow/placed.v
step spare-check make spare-check SPARE_DEF=build/flow/placed.def SPARE_REPORT=build/ci/spare_check.txt \
    SPARE_MAP=build/ci/spare_map.txt
step floorplan-fails make check-floorplan-fails
step spare-check-fails make spare-check-fails SPARE_DEF=build/flow/placed.def

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
