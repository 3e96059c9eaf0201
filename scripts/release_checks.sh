#!/bin/sh
# release checks outside CI: the resets in mid-traffic left out of CI, line coverage over
# every pin-level case, the block RAM model and the netlist smoke test, four-state run
set -u
cd "$(dirname "$0")/.."
out=build/release_checks
mkdir -p "$out"
status=0
summary=""

run_check() {
    check=$1
    shift
    start=$(date +%s)
    "$@" > "$out/$check.txt" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    cat "$out/$check.txt"
    result=$(grep "^PASS \|^FAIL " "$out/$check.txt" | tail -1)
    if [ $code -ne 0 ] || [ "${result%% *}" != PASS ]; then
        status=1
        [ -n "$result" ] || result="FAIL $check: exit code $code without a result line"
    fi
    summary="$summary$result, $seconds s wall
"
}

# The resets in mid-traffic that CI leaves out, on one build, two at a time.
# Each simulates 25 to 36 ms.
mid_traffic() {
    TOP_JOBS=${TOP_JOBS:-4} tests/top/run.sh mid_dsp --label release_mid_build --build-only || return 1
    printf '%s\n' mid_dsp mid_dsp_busy mid_mem mid_pll_a mid_port | xargs -P 2 -I{} \
        sh -c 'tests/top/run.sh {} --label release_{} --prebuilt build/top/release_mid_build/obj > build/release_checks/{}.log 2>&1'
    failed=0
    for name in mid_dsp mid_dsp_busy mid_mem mid_pll_a mid_port; do
        grep "^PASS\|^FAIL" "build/release_checks/$name.log" || echo "FAIL release_$name: no result line"
        grep -q "^PASS" "build/release_checks/$name.log" || failed=1
    done
    [ $failed -eq 0 ] && echo "PASS mid_traffic: five cases" || echo "FAIL mid_traffic: a case failed"
}

run_check mid_traffic mid_traffic
run_check calibration tests/top/run.sh calibration --label release_calibration
run_check coverage tests/top/coverage_all.sh
run_check dp16kd_model tests/release/dp16kd_check.sh
run_check netlist_smoke tests/release/netlist_smoke.sh short_schedule
run_check four_state tests/release/four_state.sh

echo "== release checks"
printf "%s" "$summary"
exit $status
