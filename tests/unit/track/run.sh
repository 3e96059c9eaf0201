#!/bin/bash
# tracking unit tests: scheduler and estimator against model/track.py
set -u
cd "$(dirname "$0")/../../.."
out=${TRACK_UNIT_OUT:-build/track/unit}
mkdir -p "$out"
status=0

for tool in python3 iverilog vvp; do
    command -v "$tool" > /dev/null || { echo "FAIL setup: $tool not found"; exit 1; }
done

# tracking loop of the model on a moving path
python3 tests/unit/track/loop_check.py || status=1

# committed cases must match what the generator writes now
if ! python3 tests/unit/track/make_cases.py "$out/cases"; then
    echo "FAIL cases: generator or model check failed"
    exit 1
fi
for file in tests/cases/track/*; do
    if ! cmp -s "$file" "$out/cases/$(basename "$file")"; then
        echo "FAIL cases: $file differs from the generator output"
        status=1
    fi
done
[ -e tests/cases/track/slide.memh ] || { echo "FAIL cases: tests/cases/track is empty"; exit 1; }

# stand-in aligners, then the aligner RTL against model/align.py
common="tests/unit/track/tb_track.v rtl/track/scheduler.v rtl/track/estimator.v rtl/track/track_multiplier.v
        rtl/track/track_divider.v rtl/track/track_cordic.v rtl/common/ram_simple.v rtl/common/mult_registered.v"
if ! iverilog -g2005 -o "$out/tb_standin.vvp" $common tests/unit/track/aligner_standin.v; then
    echo "FAIL build: iverilog with the aligner stand-in"
    exit 1
fi
if ! iverilog -g2005 -DREAL_ALIGNER -o "$out/tb_aligner.vvp" $common rtl/track/aligner.v \
        rtl/track/align_farrow.v rtl/track/align_sine_rom.v; then
    echo "FAIL build: iverilog with rtl/track/aligner.v"
    exit 1
fi

# the 104-UE cases need UE numbers up to 103
if ! iverilog -g2005 -Ptb_track.UES=104 -o "$out/tb_standin_104.vvp" $common tests/unit/track/aligner_standin.v; then
    echo "FAIL build: iverilog with the aligner stand-in, 104 UEs"
    exit 1
fi
if ! iverilog -g2005 -Ptb_track.UES=104 -DREAL_ALIGNER -o "$out/tb_aligner_104.vvp" $common rtl/track/aligner.v \
        rtl/track/align_farrow.v rtl/track/align_sine_rom.v; then
    echo "FAIL build: iverilog with rtl/track/aligner.v, 104 UEs"
    exit 1
fi

# TRACK_UNIT_JOBS simulations at a time, every one by default
names="slide rebuild dropped window_start gen_change tl_gen early_drop edge_fraction acquire_104 alias_104"
jobs=${TRACK_UNIT_JOBS:-18}
for variant in standin aligner; do
    for name in $names; do
        bench="$out/tb_$variant.vvp"
        case $name in *_104) bench="$out/tb_${variant}_104.vvp" ;; esac
        rm -f "$out/${variant}_$name.out" "$out/${variant}_$name.log"
        while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        (
            limit=${UNIT_WALL_LIMIT:-1800}
            timeout "$limit" vvp -n "$bench" +case=tests/cases/track/$name.memh \
                +out="$out/${variant}_$name.out" > "$out/${variant}_$name.log" 2>&1
            [ $? -eq 124 ] && echo "ERROR wall-clock time-out after $limit s" >> "$out/${variant}_$name.log"
        ) &
    done
done
wait

for variant in standin aligner; do
    suffix=expected
    [ "$variant" = aligner ] && suffix=farrow
    for name in $names; do
        python3 tests/unit/track/compare.py "${variant}_$name" tests/cases/track/$name.$suffix \
            "$out/${variant}_$name.out" "$out/${variant}_$name.log" || status=1
    done
done
exit $status
