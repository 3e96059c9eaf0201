#!/bin/sh
# front unit tests, built into build/front/unit
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/front/unit
cases=$root/tests/cases/front
mkdir -p "$out"
cd "$root" || exit 1

for tool in verilator iverilog vvp timeout python3; do
    command -v $tool > /dev/null || { echo "FAIL front: $tool not found"; exit 1; }
done

failures=0

# The testbenches end a run at their own cycle bounds. The wall-clock limit
# only catches a simulator that hangs, so it is set far above a run on a loaded machine.
wall_limit=${UNIT_WALL_LIMIT:-1800}

# expect PASS <name> from a command and a zero exit code
check() {
    name=$1
    shift
    log=$out/$name.log
    timeout "$wall_limit" "$@" > "$log" 2>&1
    code=$?
    if [ $code -eq 124 ]; then
        echo "FAIL $name: wall-clock time-out after $wall_limit s"
        failures=$((failures + 1))
    elif [ $code -eq 0 ] && grep -q "^PASS $name\$" "$log"; then
        echo "PASS $name"
    else
        grep "^FAIL\|^  " "$log" | head -5
        echo "FAIL $name: exit code $code"
        failures=$((failures + 1))
    fi
}

# expect a planted fault to be caught
check_caught() {
    name=$1
    shift
    log=$out/planted_$name.log
    timeout "$wall_limit" "$@" > "$log" 2>&1
    code=$?
    if [ $code -eq 124 ]; then
        echo "FAIL planted_$name: wall-clock time-out after $wall_limit s"
        failures=$((failures + 1))
    elif [ $code -ne 0 ] && grep -q "^FAIL " "$log"; then
        echo "PASS planted_$name (caught)"
    else
        echo "FAIL planted_$name: the planted fault was not caught"
        failures=$((failures + 1))
    fi
}

# the committed vectors must match what the model writes now
python3 -m model.front "$out/generated" > "$out/generator.log" 2>&1 \
    || { cat "$out/generator.log"; echo "FAIL front: model/front.py failed"; exit 1; }
for file in correction_nominal.txt correction_extreme.txt correction_wrap.txt correction_apply.txt tone.txt; do
    if ! cmp -s "$cases/$file" "$out/generated/tests/cases/front/$file"; then
        echo "FAIL vectors: $file differs from model/front.py"
        failures=$((failures + 1))
    fi
done
if ! cmp -s rtl/dsp/front_tone_rom.v "$out/generated/rtl/dsp/front_tone_rom.v"; then
    echo "FAIL vectors: front_tone_rom.v differs from model/front.py"
    failures=$((failures + 1))
fi

# calibration arithmetic on the model
check calibration env PYTHONPATH="$root" python3 tests/unit/front/check_calibration.py

# builds
port_sources="tests/unit/front/tb_port_alignment.v rtl/port/lvds_port.v rtl/dsp/timeline.v
    rtl/common/cdc_sync.v rtl/common/cdc_handshake.v rtl/common/async_fifo.v rtl/common/ram_dual_clock.v rtl/common/reset_sync.v"
build_port() {
    directory=$1
    shift
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_alignment \
        -Mdir "$out/$directory" "$@" $port_sources > "$out/$directory.build.log" 2>&1
}
build_port port &
build_port port_planted -DPLANT_OFFSET &

correction_sources="tests/unit/front/tb_chain_correction.v rtl/dsp/chain_correction.v
    rtl/dsp/front_farrow_coefficients.v rtl/dsp/tone_correlator.v rtl/dsp/front_tone_rom.v rtl/common/ram_simple.v rtl/common/mult_registered.v"
iverilog -g2012 -o "$out/timeline.vvp" tests/unit/front/tb_timeline.v rtl/dsp/timeline.v > "$out/timeline.build.log" 2>&1 \
    || { cat "$out/timeline.build.log"; echo "FAIL front: timeline testbench does not build"; exit 1; }
iverilog -g2012 -o "$out/correction.vvp" $correction_sources > "$out/correction.build.log" 2>&1 \
    || { cat "$out/correction.build.log"; echo "FAIL front: correction testbench does not build"; exit 1; }
wait
for build in port port_planted; do
    [ -x "$out/$build/Vtb_port_alignment" ] \
        || { tail -5 "$out/$build.build.log"; echo "FAIL front: $build testbench does not build"; exit 1; }
done

# timeline
check timeline vvp -n "$out/timeline.vvp"

# correction and tone
for case in nominal extreme wrap apply; do
    check correction_$case vvp -n "$out/correction.vvp" +case="$cases/correction_$case.txt" +mode=$case
done
check correction_reset vvp -n "$out/correction.vvp" +case="$cases/correction_nominal.txt" +mode=reset +reset_at=300
check correction_tone vvp -n "$out/correction.vvp" +case="$cases/tone.txt" +mode=tone

# port alignment, loss and rejoin
for scenario in align dropout1 dropout3 dropout40 miss4 frequency stopped pulse port_reset late late_edge early early_edge wander; do
    check port_$scenario "$out/port/Vtb_port_alignment" +scenario=$scenario
done

# planted faults: a wrong expected alignment, a corrupted vector and a
# superframe phase taken at any slot boundary
check_caught alignment "$out/port_planted/Vtb_port_alignment" +scenario=align
sed '0,/^E /s/^E \([0-9]*\) \([01]\) \([0-3]\) [0-9a-f]*/E \1 \2 \3 7777/' "$cases/correction_nominal.txt" > "$out/planted_vector.txt"
if cmp -s "$cases/correction_nominal.txt" "$out/planted_vector.txt"; then
    echo "FAIL planted_vector: the fault could not be planted"
    failures=$((failures + 1))
fi
check_caught vector vvp -n "$out/correction.vvp" +case="$out/planted_vector.txt" +mode=nominal

sed 's/if (frame_end \&\& phase_armed)/if (phase_armed)/' rtl/dsp/timeline.v > "$out/planted_timeline.v"
if cmp -s rtl/dsp/timeline.v "$out/planted_timeline.v"; then
    echo "FAIL planted_timeline: the fault could not be planted"
    failures=$((failures + 1))
else
    iverilog -g2012 -o "$out/planted_timeline.vvp" tests/unit/front/tb_timeline.v "$out/planted_timeline.v" \
        > "$out/planted_timeline.build.log" 2>&1
    check_caught timeline vvp -n "$out/planted_timeline.vvp"
fi

if [ $failures -ne 0 ]; then
    echo "FAIL front: $failures failures"
    exit 1
fi
echo "PASS front"
