#!/bin/sh
# Line coverage of rtl/ by the pin-level testbench
# Usage: tests/release/coverage.sh [case] [--skew samples]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

name=short_schedule
skew=0
while [ $# -gt 0 ]; do
    case $1 in
        --skew) skew=${2:-}; shift 2 ;;
        *) name=$1; shift ;;
    esac
done
label=coverage_$name
[ "$skew" = 0 ] || label=${label}_skew_$skew
target=90.0

fail() {
    echo "FAIL $label: $1"
    exit 1
}

for tool in verilator verilator_coverage python3 timeout make g++; do
    command -v $tool > /dev/null || fail "$tool not found"
done
description=tests/cases/top/$name.case
[ -f "$description" ] || fail "no case description $description"

out=$root/build/release_checks/$label
work=$out/obj
mkdir -p "$out" "$work/sim"

# case expansion
python3 tests/top/prepare_case.py "$description" --out "$out" --skew "$skew" > "$out/prepare.log" 2>&1 \
    || { tail -5 "$out/prepare.log"; fail "case expansion failed"; }

# Verilator rejects the Z byte of sdram_model, so the build uses a copy with X
sed "s/= 8'bz;/= 8'bx;/" tests/sim/sdram_model.v > "$work/sim/sdram_model.v"

# build with line coverage
timeout 1200 verilator --binary --timing -j 4 -Wno-fatal --coverage-line -Itests/sim \
    --top-module tb_receiver_top -Mdir "$work" -o tb_receiver_top \
    tests/top/tb_receiver_top.v tests/sim/ecp5_models.v tests/sim/lvds_driver.v tests/sim/spi_host.v \
    "$work/sim/sdram_model.v" tests/sim/top_rgmii_monitor.v rtl/*/*.v > "$out/build.log" 2>&1 \
    || { grep "%Error" "$out/build.log" | head -5; fail "Verilator build failed"; }

# simulation
rm -f "$out/coverage.dat" "$out/frames_received.hex"
start=$(date +%s)
# shellcheck disable=SC2046
timeout 1500 "$work/tb_receiver_top" +case_dir="$out" $(cat "$out/plusargs.txt") \
    +rgmii_log="$out/frames_received.hex" +verilator+coverage+file+"$out/coverage.dat" > "$out/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
[ $code -eq 124 ] && fail "simulation still running after 1500 s"
[ -s "$out/coverage.dat" ] || fail "no coverage data (simulation exit code $code, see $out/sim.log)"

# The figures are worth reporting even when the testbench itself fails, so
# the run result is printed and decided only after the summary.
testbench=passed
done_line=$(grep "^TB DONE" "$out/sim.log") || testbench="ended without its summary"
for field in bad_frames error_frames miso_errors stream_errors; do
    echo "$done_line" | grep -q " $field=0\( \|$\)" || testbench="reported $field not zero"
done
[ $code -eq 0 ] || testbench="exit code $code"
if [ "$testbench" = passed ]; then
    python3 tests/top/compare_reports.py "$out/expected.txt" "$out/frames_received.hex" \
        --span $(cat "$out/span.txt") > "$out/compare.log" 2>&1 || testbench="reports differ from the model"
fi

# per-file figures
verilator_coverage --write-info "$out/coverage.info" "$out/coverage.dat" > "$out/info.log" 2>&1 \
    || fail "verilator_coverage --write-info failed"
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/coverage.dat" > "$out/annotate.log" 2>&1 \
    || fail "verilator_coverage --annotate failed"
python3 tests/release/coverage_summary.py "$out/coverage.info" --root "$root" --target "$target" \
    > "$out/summary.txt" 2>&1
summary=$?
cat "$out/summary.txt"
echo "annotated sources in $out/annotated (lines marked % were never reached)"
[ $summary -le 1 ] || fail "coverage summary failed"

[ "$testbench" = passed ] || fail "testbench $testbench (${seconds} s simulated run)"
[ $summary -eq 0 ] || fail "line coverage $(grep '^total' "$out/summary.txt" | awk '{print $2}') is below $target %"
echo "PASS $label: line coverage $(grep '^total' "$out/summary.txt" | awk '{print $2}') (${seconds} s simulated run)"
