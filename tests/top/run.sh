#!/bin/sh
# Top-level test of receiver_top against the bit-exact model.
# Usage: tests/top/run.sh [case] [--plant report|stimulus|bank_early|bank_in_use|boundary] [--skew samples]
#            [--label name] [--coverage file] [--build-only] [--prebuilt folder] [--rtl folder]
# TOP_JOBS sets the Verilator build jobs, all cores when unset, and
# TOP_BUILD_LIMIT its wall-clock limit in seconds (900 when unset). --label names
# the run and its folder under build/top (TOP_BUILD) in place of the case
# name. TOP_LIMIT replaces the wall-time limit of the simulation in seconds.
# The image has the UE count UES of scripts/flow.env.
# --coverage runs the line-coverage build of build/top/coverage_obj and writes
# its data to the file; --build-only makes that build, or the case's own, and
# stops. --prebuilt runs the build in that folder (an obj folder of another
# run) without building. --rtl builds from a copy of rtl/ in that folder, for
# a fault planted in the RTL.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

name=short_schedule
plant=none
skew=0
label=
coverage=
build_only=no
prebuilt=
rtl=rtl
while [ $# -gt 0 ]; do
    case $1 in
        --prebuilt) prebuilt=${2:-}; shift 2 ;;
        --rtl) rtl=${2:-}; shift 2 ;;
        --plant) plant=${2:-}; shift 2 ;;
        --skew) skew=${2:-}; shift 2 ;;
        --label) label=${2:-}; shift 2 ;;
        --coverage) coverage=${2:-}; shift 2 ;;
        --build-only) build_only=yes; shift ;;
        *) name=$1; shift ;;
    esac
done
if [ -z "$label" ]; then
    label=$name
    [ "$plant" = none ] || label=${label}_planted_$plant
    [ "$skew" = 0 ] || label=${label}_skew_$skew
fi

fail() {
    echo "FAIL $label: $1"
    exit 1
}

for tool in verilator python3 timeout make g++; do
    command -v $tool > /dev/null || fail "$tool not found"
done
description=tests/cases/top/$name.case
[ -f "$description" ] || fail "no case description $description"
ues=$(sed -n 's/^UES=\([0-9][0-9]*\)$/\1/p' scripts/flow.env 2> /dev/null)
[ -n "$ues" ] || fail "no UES=<count> line in scripts/flow.env"

# The port drivers hold 4,194,304 words (34.1 ms of stimulus) unless the
# case needs more. The coverage build is shared, so it always takes the
# larger store.
samples=$(python3 -c "import json, sys; handle = open(sys.argv[1]); handle.readline(); \
print(json.load(handle)['samples'])" "$description") || fail "cannot read the length of $description"
port_words=4194304
[ $(( 4 * (samples + 307200) )) -lt 4194304 ] || port_words=16777216

top=$root/${TOP_BUILD:-build/top}
out=$top/$label
work=$out/obj
coverage_flag=
if [ -n "$coverage" ]; then
    work=$top/coverage_obj
    coverage_flag=--coverage-line
    port_words=16777216
fi
mkdir -p "$out" "$work/sim"

# sdram_model drives Z into one byte of a stored read word, which the
# Verilator tristate pass rejects, so the build uses a copy with X there.
# The build uses -O2 in place of Verilator's default -Os, which runs the
# simulation about a quarter faster. A coverage run reuses the coverage
# build and makes it only with --build-only.
[ -d "$rtl" ] && ls "$rtl"/*/*.v > /dev/null 2>&1 || fail "no RTL in $rtl"
if [ -n "$prebuilt" ]; then
    work=$prebuilt
elif [ -z "$coverage" ] || [ $build_only = yes ]; then
    sed "s/= 8'bz;/= 8'bx;/" tests/sim/sdram_model.v > "$work/sim/sdram_model.v"
    # shellcheck disable=SC2086
    timeout "${TOP_BUILD_LIMIT:-900}" verilator --binary --timing -j "${TOP_JOBS:-0}" -MAKEFLAGS "OPT_FAST=-O2" -Wno-fatal $coverage_flag \
        -GUES="$ues" -GPORT_WORDS=$port_words -Itests/sim --top-module tb_receiver_top -Mdir "$work" -o tb_receiver_top \
        tests/top/tb_receiver_top.v tests/sim/ecp5_models.v tests/sim/lvds_driver.v tests/sim/spi_host.v \
        tests/sim/mdio_phy.v "$work/sim/sdram_model.v" tests/sim/top_rgmii_monitor.v tests/top/rate_monitor.v \
        "$rtl"/*/*.v > "$out/build.log" 2>&1 \
        || { grep "%Error" "$out/build.log" | head -5; fail "Verilator build failed"; }
fi
if [ $build_only = yes ]; then
    echo "PASS $label: build in $work"
    exit 0
fi
[ -x "$work/tb_receiver_top" ] || fail "no testbench build in $work"

# case expansion
rm -f "$out/port_events.txt"
python3 tests/top/prepare_case.py "$description" --out "$out" --plant "$plant" --skew "$skew" --ues "$ues" \
    > "$out/prepare.log" 2>&1 \
    || { tail -5 "$out/prepare.log"; fail "case expansion failed"; }
cat "$out/prepare.log"

# simulation
rm -f "$out/frames_received.hex" "$out/probe.txt" "$out/tone_read.txt" "$out/frame_words.txt"
extra="+probe=$out/probe.txt +probe_symbols=4"
# 600 s of wall time, or 40 s per simulated millisecond for the long reset
# cases, which run at about 25 us a second on a loaded machine
span_us=$(sed -n 's/.*+limit_us=\([0-9]*\).*/\1/p' "$out/plusargs.txt")
limit=$(( ${span_us:-0} / 25 > 600 ? ${span_us:-0} / 25 : 600 ))
if [ -n "$coverage" ]; then
    rm -f "$coverage"
    extra="+verilator+coverage+file+$coverage"
    limit=$(( 2 * limit > 1500 ? 2 * limit : 1500 ))
fi
limit=${TOP_LIMIT:-$limit}
start=$(date +%s)
# shellcheck disable=SC2046,SC2086
timeout $limit "$work/tb_receiver_top" +case_dir="$out" $(cat "$out/plusargs.txt") \
    +rgmii_log="$out/frames_received.hex" +frame_words="$out/frame_words.txt" $extra > "$out/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep "^TB \|RGMII FAULT\|SDRAM VIOLATION\|MDIO PHY ERROR" "$out/sim.log" | grep -v "^TB [0-9]* us:" | head -20

# every failure reason, the first one is reported
reasons=""
note() {
    [ -n "$reasons" ] || reasons=$1
}
[ $code -eq 124 ] && note "simulation still running after $limit s"
error=$(grep -m1 "^TB ERROR\|^TB TIMEOUT" "$out/sim.log") && note "$error"
[ $code -eq 0 ] || note "simulation exit code $code (see $out/sim.log)"
done_line=$(grep "^TB DONE" "$out/sim.log") || note "simulation ended without its summary"
stream=$(grep -m1 "^TB STREAM" "$out/sim.log") && note "$stream"
for field in miso_errors stream_errors; do
    echo "$done_line" | grep -q " $field=0\( \|$\)" || note "$field is not zero"
done

# A track, mem or PLL B reset in mid-traffic may cut the frame on the wire.
cut=$(echo "$done_line" | sed -n 's/.* bad_frames=\([0-9]*\) error_frames=\([0-9]*\).*/\1 + \2/p')
allowed=$(python3 -c "import json; print(json.load(open('$out/tolerance.json'))['cut_frames'])") \
    || note "cannot read $out/tolerance.json"
[ -n "$cut" ] && [ $(($cut)) -le "${allowed:-0}" ] || note "cut frames ($cut) above the ${allowed:-0} that the resets allow"

grep -q "MDIO PHY ERROR" "$out/sim.log" && note "the PHY model saw an MDIO frame that breaks clause 22"
[ -z "$coverage" ] || [ -s "$coverage" ] || note "no coverage data in $coverage"

# tone correlator words against the model
if [ -f "$out/tone_expected.txt" ]; then
    python3 tests/top/check_tone.py "$out/tone_expected.txt" "$out/tone_read.txt" || note "tone words differ from the model"
fi

# A port reset in mid-window is modelled again from the sample at which
# the run lost the port.
expected=$out/expected.txt
if [ -f "$out/port_events.txt" ]; then
    python3 tests/top/prepare_case.py "$description" --out "$out/measured" --plant "$plant" --skew "$skew" \
        --ues "$ues" --port-loss "$out/sim.log" > "$out/measured.log" 2>&1 \
        || note "second expansion from the port losses failed"
    tail -n 1 "$out/measured.log"
    expected=$out/measured/expected.txt
fi

# reports, and on a difference the first stage that departs from the model
if [ -f "$out/frames_received.hex" ]; then
    # shellcheck disable=SC2046
    if ! python3 tests/top/compare_reports.py "$expected" "$out/frames_received.hex" \
            --span $(cat "$out/span.txt") $(cat "$out/compare_args.txt"); then
        note "reports differ from the model"
        if [ -f "$out/probe.txt" ]; then
            python3 tests/top/probe_stages.py "$description" "$out/probe.txt" --skew "$skew" > "$out/probe.log" 2>&1
            grep -v "all 4 antennas equal$\|: 4096/4096 bins equal$" "$out/probe.log" | head -6
        fi
    fi
else
    note "no frame log"
fi

# boundaries of the resets in mid-traffic against the occasions of the run
if grep -q -- "--tolerance" "$out/compare_args.txt"; then
    python3 tests/top/check_boundaries.py "$out/tolerance.json" "$out/events_seen.txt" "$out/track_trace.txt" \
        || note "a reset boundary of the case differs from the run"
fi
[ -z "$reasons" ] || fail "$reasons"
echo "PASS $label (${seconds} s simulated run)"
