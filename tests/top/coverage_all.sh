#!/bin/sh
# Line coverage of rtl/ merged over the pin-level cases that pass
# Usage: tests/top/coverage_all.sh [--keep] [case ...]
# COVERAGE_JOBS simulations run side by side (3 when unset), and TOP_JOBS
# sets the build jobs as for run.sh. With --keep, a build newer than every
# source is used again, and so is the data of a case that passed on it.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

keep=no
if [ "${1:-}" = --keep ]; then
    keep=yes
    shift
fi
target=90.0
cases="$*"
[ -n "$cases" ] || cases="pll_a_relock resets_phase0 dsp_reset_phase1 dsp_reset_phase2 port_reset r2_bank_rewrites \
full_96 lost_port host_checks moving_ues short_schedule port_offset mid_dsp mid_dsp_busy mid_track mid_mem mid_pll_a \
mid_pll_b mid_port calibration acquire_104_pins full_104 dropped_occasions dropped_moving mid_track_104 \
dropped_mid_hold register_map bank_free_resets late_rewrite \
mid_track_104_51 mid_track_104_53 mid_track_104_55 mid_dsp_104_49 mid_dsp_104_51 mid_dsp_104_53 mid_dsp_104_55 \
trim_skewed trim_resets trim_board_reset trim_pattern_hold \
early_port power_up_offsets mid_slot_calibration mid_pll_b_read mid_pll_b_stopped mid_mem_held mid_pll_b_shifted \
irq_clear_race mdio_abort_resync spi_pll_a_loss edge_fraction_104 edge_fraction_96"
out=$root/build/top_cov/coverage
mkdir -p "$out"

fail() {
    echo "FAIL coverage_all: $1"
    exit 1
}

for tool in verilator verilator_coverage python3 timeout make g++; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for name in $cases; do
    [ -f "tests/cases/top/$name.case" ] || fail "no case description tests/cases/top/$name.case"
done

# the build follows the UE count of scripts/flow.env, so a change there makes it again
binary=${TOP_BUILD:-build/top}/coverage_obj/tb_receiver_top
if [ $keep = yes ] && [ -x $binary ] \
        && [ -z "$(find rtl tests/sim tests/top scripts/flow.env \( -name '*.v' -o -name flow.env \) -newer $binary)" ]; then
    echo "coverage build of $(date -r $binary '+%Y-%m-%d %H:%M') is current"
else
    keep=no
    tests/top/run.sh --coverage "$out/build.dat" --build-only --label coverage_build > "$out/build.log" 2>&1 \
        || fail "coverage build failed (see $out/build.log)"
fi

# cases side by side, each with its own data file
todo=""
for name in $cases; do
    if [ $keep = yes ] && grep -q "^PASS coverage_$name" "$out/$name.log" 2> /dev/null \
            && [ "$out/$name.dat" -nt $binary ]; then
        echo "case $name: data of an earlier run on this build"
        continue
    fi
    rm -f "$out/$name.dat" "$out/$name.log"
    todo="$todo $name"
done
# shellcheck disable=SC2086
[ -z "$todo" ] || printf '%s\n' $todo | xargs -P "${COVERAGE_JOBS:-3}" -I{} \
    sh -c "tests/top/run.sh {} --coverage '$out/{}.dat' --label coverage_{} > '$out/{}.log' 2>&1"

# only the data of passing cases is merged
passed=""
failed=""
for name in $cases; do
    if grep -q "^PASS coverage_$name" "$out/$name.log" && [ -s "$out/$name.dat" ]; then
        passed="$passed $name"
    else
        failed="$failed $name"
        echo "case $name: $(grep -m1 "^FAIL" "$out/$name.log" || echo "no result line")"
    fi
done
[ -n "$passed" ] || fail "no case passed"
echo "merged:$passed"
[ -z "$failed" ] || echo "not merged:$failed"

# shellcheck disable=SC2086
verilator_coverage --write "$out/merged.dat" $(for name in $passed; do echo "$out/$name.dat"; done) \
    > "$out/merge.log" 2>&1 || fail "verilator_coverage could not merge the data"
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" > "$out/info.log" 2>&1 \
    || fail "verilator_coverage --write-info failed"
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.log" 2>&1 \
    || fail "verilator_coverage --annotate failed"
python3 tests/top/coverage_report.py "$out/merged.info" --root "$root" --target "$target" \
    --unreached "$out/unreached.txt" > "$out/summary.txt" 2>&1
summary=$?
cat "$out/summary.txt"
echo "unreached lines per file in $out/unreached.txt, annotated sources in $out/annotated"
[ $summary -le 1 ] || fail "coverage report failed"

total=$(grep '^total' "$out/summary.txt" | awk '{print $2}')
logic=$(grep '^without' "$out/summary.txt" | awk '{print $5}')
count=$(echo "$passed" | wc -w)
[ $summary -eq 0 ] || fail "line coverage $total ($logic without the ROM tables) over $count cases is below $target %"
echo "PASS coverage_all: line coverage $total ($logic without the ROM tables) over $count cases"
