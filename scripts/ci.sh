#!/usr/bin/env bash
# The checks of every landing: model, bench, four-lane bench, flow through global placement,
# early sign-off and the floorplan and scan check. Each step is counted, and the closing line gives the totals.
set -uo pipefail

results=build/flow/results/asap7/fedaia_dpd/base
rm -rf build/ci
mkdir -p build/ci

# Each step leaves its verdict in build/ci/NAME.result, so that steps of two groups can run
# side by side and still be counted.
step() {
    local name=$1
    shift
    echo "=== ci: $name started"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo passed > "build/ci/$name.result"
    else
        echo FAILED > "build/ci/$name.result"
    fi
    echo "ci: $name $(cat "build/ci/$name.result")"
}

# The run must end in a verdict that lets work land: PASS, OPEN or PARTIAL.
signoff_step() {
    signoff run signoff/fedaia_dpd.toml -j 6 "$@" || return 1
}

# A deliberately wrong plan must make the floorplan check fail, with the expected message.
fails_on_bad_plan() {
    local plan=$1 message=$2 output
    output=$(FLOW_PLAN=$plan PLACED_DB=$results/3_3_place_gp.odb \
        openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl 2>&1)
    local status=$?
    echo "$output"
    if [ "$status" -eq 0 ]; then
        echo "ci: the floorplan check passed $plan"
        return 1
    fi
    if ! grep -q -- "$message" <<< "$output"; then
        echo "ci: the floorplan check failed on $plan without '$message'"
        return 1
    fi
    return 0
}

# FUNCTION AND LAYOUT GROUPS
# The bench group and the flow group share no files, so they run side by side, at 6 and
# 7 threads.
steps=(model bench bench_lanes4 bench_ages flow early floorplan floorplan_bad_sides floorplan_bad_outline floorplan_bad_pins)

(
    step model python3 model/test_model.py
    step bench signoff_step --only lock,design,bench,mutants,coverage --out build/ci/signoff_bench
    step bench_lanes4 make bench-lanes4 BENCH_THREADS=2
    step bench_ages make bench-ages BENCH_THREADS=2
) &
function_group=$!

step flow make place-gp PLACE_THREADS=7
step early signoff_step --early $results/3_3_place_gp.odb --out build/ci/signoff_early
step floorplan env PLACED_DB=$results/3_3_place_gp.odb openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl
step floorplan_bad_sides fails_on_bad_plan tests/cases/plan_wrong_sides.tcl 'FAIL pin s_axis_tdata'
step floorplan_bad_outline fails_on_bad_plan tests/cases/plan_wrong_die.tcl 'FAIL outline'
step floorplan_bad_pins fails_on_bad_plan tests/cases/plan_swapped_pins.tcl 'FAIL pin s_axis_tdata\[15\] is at 57.516 um'
wait $function_group

# SUMMARY
# A step without a verdict (a group that died) counts as failed.
passed=0
failed=0
for name in "${steps[@]}"; do
    echo "=== ci: $name"
    tail -n 25 "build/ci/$name.log" 2>/dev/null
    if [ "$(cat "build/ci/$name.result" 2>/dev/null)" = passed ]; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
