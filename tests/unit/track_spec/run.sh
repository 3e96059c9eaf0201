#!/bin/sh
# scheduler, estimator and aligners against model/track.py, from the specification only
set -u
cd "$(dirname "$0")/../../.."
work=${TRACK_SPEC_OUT:-build/h7/track_spec}
rtl=${TRACK_SPEC_RTL:-rtl/track}
rm -rf "$work"
mkdir -p "$work/run"
log=$work/unit.log
: > "$log"

for tool in python3 verilator timeout; do
    if ! command -v $tool > /dev/null 2>&1; then
        echo "FAIL track_spec_tools: $tool not found"
        exit 1
    fi
done

# committed cases must equal the generator's output
if python3 tests/unit/track_spec/make_cases.py "$work/cases" > /dev/null 2>&1 &&
        diff -r -q tests/cases/track_spec "$work/cases" > /dev/null; then
    echo "PASS track_spec_cases_current" >> "$log"
else
    echo "FAIL track_spec_cases_current: tests/cases/track_spec differs from make_cases.py" >> "$log"
fi

sources="tests/unit/track_spec/tb_track_spec.v $rtl/scheduler.v $rtl/estimator.v $rtl/aligner.v
    $rtl/align_farrow.v $rtl/align_sine_rom.v $rtl/track_cordic.v $rtl/track_divider.v
    $rtl/track_multiplier.v rtl/common/ram_simple.v rtl/common/mult_registered.v"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_track_spec \
        -Mdir "$work/sim" -o tb -j 2 $sources > "$work/compile.log" 2>&1; then
    # The testbench ends a run at its own cycle bound. The wall-clock limit
    # only catches a simulator that hangs, so it is set far above a run on a loaded machine.
    wall_limit=${UNIT_WALL_LIMIT:-1800}

    cases=tests/cases/track_spec
    for name in $(grep -v '^#' $cases/cases.txt); do
        timeout "$wall_limit" "$work/sim/tb" +stim=$cases/$name.stim +out="$work/run/$name.out" \
            +windows=$cases/windows.hex > "$work/run/$name.log" 2>&1
        status=$?
        if [ $status -eq 124 ]; then
            echo "FAIL track_spec_$name: wall-clock time-out after $wall_limit s" >> "$log"
        elif [ $status -ne 0 ]; then
            echo "FAIL track_spec_$name: simulation exit $status" >> "$log"
        else
            python3 tests/unit/track_spec/check.py $cases/$name.expect "$work/run/$name.out" $name >> "$log" 2>&1
            if [ -f $cases/$name.roles ]; then
                python3 tests/unit/track_spec/chapter_check.py $cases/$name "$work/run/$name.out" $name >> "$log" 2>&1
            fi
        fi
    done

    # Planted fault: the estimator sees at most one other occasion, a
    # one-line change of its port list in a copy. The cases must catch it.
    mkdir -p "$work/planted"
    cp $rtl/*.v "$work/planted/"
    sed 's/^\( *input *\)\[1:0\]\( *others,\)$/\1[0:0]\2/' $rtl/estimator.v > "$work/planted/estimator.v"
    planted=$(echo "$sources" | sed "s#$rtl/#$work/planted/#g")
    if cmp -s $rtl/estimator.v "$work/planted/estimator.v"; then
        echo "FAIL track_spec_planted: the others port line was not found" >> "$log"
    elif verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_track_spec \
            -Mdir "$work/planted/sim" -o tb -j 2 $planted > "$work/planted/compile.log" 2>&1; then
        timeout "$wall_limit" "$work/planted/sim/tb" +stim=$cases/thresholds.stim +out="$work/planted/thresholds.out" \
            +windows=$cases/windows.hex > "$work/planted/thresholds.log" 2>&1
        status=$?
        python3 tests/unit/track_spec/check.py $cases/thresholds.expect "$work/planted/thresholds.out" \
            thresholds > "$work/planted/check.log" 2>&1
        if [ $status -eq 124 ]; then
            echo "FAIL track_spec_planted_others: wall-clock time-out after $wall_limit s" >> "$log"
        elif grep -q '^FAIL track_spec_thresholds: report' "$work/planted/check.log"; then
            echo "PASS track_spec_planted_others (caught: $(head -1 "$work/planted/check.log" | cut -d: -f2))" >> "$log"
        else
            echo "FAIL track_spec_planted_others: a one-bit others port went unnoticed" >> "$log"
        fi
    else
        echo "FAIL track_spec_planted: the planted copy does not build" >> "$log"
    fi

    # Planted faults of the withdrawal, each a one-line change in a copy.
    # The withdraw case must fail against the model and against the chapter.
    planted_withdraw() {
        tag=$1 file=$2 edit=$3 fault=$4
        copy=$work/planted_$tag
        mkdir -p "$copy"
        cp $rtl/*.v "$copy/"
        sed "$edit" $rtl/$file > "$copy/$file"
        if cmp -s $rtl/$file "$copy/$file"; then
            echo "FAIL track_spec_planted_$tag: the line to change was not found in $file" >> "$log"
            return
        fi
        if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_track_spec \
                -Mdir "$copy/sim" -o tb -j 2 $(echo "$sources" | sed "s#$rtl/#$copy/#g") > "$copy/compile.log" 2>&1; then
            echo "FAIL track_spec_planted_$tag: the planted copy does not build" >> "$log"
            return
        fi
        timeout "$wall_limit" "$copy/sim/tb" +stim=$cases/withdraw.stim +out="$copy/withdraw.out" \
            +windows=$cases/windows.hex > "$copy/withdraw.log" 2>&1
        status=$?
        python3 tests/unit/track_spec/check.py $cases/withdraw.expect "$copy/withdraw.out" withdraw \
            > "$copy/check.log" 2>&1
        python3 tests/unit/track_spec/chapter_check.py $cases/withdraw "$copy/withdraw.out" withdraw \
            > "$copy/chapter.log" 2>&1
        if [ $status -eq 124 ]; then
            echo "FAIL track_spec_planted_$tag: wall-clock time-out after $wall_limit s" >> "$log"
        elif grep -q '^FAIL track_spec_withdraw: report' "$copy/check.log" &&
                grep -q '^FAIL track_spec_withdraw_chapter: ' "$copy/chapter.log"; then
            echo "PASS track_spec_planted_$tag (caught: $(head -1 "$copy/chapter.log" | cut -d: -f2-))" >> "$log"
        else
            echo "FAIL track_spec_planted_$tag: $fault went unnoticed" >> "$log"
        fi
    }
    planted_withdraw check_bit scheduler.v 's/est_doppler_acquired_out, doppler_check_next};/est_doppler_acquired_out, 1'"'"'b0};/' \
        "a check bit that is never stored"
    planted_withdraw compare estimator.v 's/ctx_check \&\& divider_quotient > WITHDRAW_ERROR/ctx_check \&\& divider_quotient <= WITHDRAW_ERROR/' \
        "an inverted limit compare"
    planted_withdraw limit estimator.v "s/WITHDRAW_ERROR = 55'd163840;/WITHDRAW_ERROR = 55'd163850;/" \
        "a limit 10 units (0.0024 Hz) high"
    planted_withdraw limit_low estimator.v "s/WITHDRAW_ERROR = 55'd163840;/WITHDRAW_ERROR = 55'd163820;/" \
        "a limit 20 units (0.0049 Hz) low"

    # Planted fault without a copy: the scheduler sees gen 20 cycles late, so
    # mid_pass must find a raw window burst started after a gen change.
    timeout "$wall_limit" "$work/sim/tb" +stim=$cases/mid_pass.stim +out="$work/planted_gen_late.out" \
        +windows=$cases/windows.hex +gen_delay=20 > "$work/planted_gen_late.log" 2>&1
    if [ $? -eq 124 ]; then
        echo "FAIL track_spec_planted_gen_late: wall-clock time-out after $wall_limit s" >> "$log"
    elif grep -q '^E write burst started after the gen change' "$work/planted_gen_late.out"; then
        first=$(grep -m 1 '^E write burst started' "$work/planted_gen_late.out" | sed 's/.*, cycle //')
        echo "PASS track_spec_planted_gen_late (caught by mid_pass: a burst started after the gen change at cycle $first)" >> "$log"
    else
        echo "FAIL track_spec_planted_gen_late: a burst started after a gen change went unnoticed" >> "$log"
    fi

    # Planted faults of the gen and timeline changes, each a one-line change
    # of the scheduler in a copy. plant.py names the line by a digest.
    planted_case() {
        tag=$1 digest=$2 operator=$3 name=$4 fault=$5
        copy=$work/planted_$tag
        mkdir -p "$copy"
        cp $rtl/*.v "$copy/"
        if ! python3 tests/unit/track_spec/plant.py $rtl/scheduler.v "$copy/scheduler.v" $digest $operator \
                > "$copy/plant.log" 2>&1; then
            echo "FAIL track_spec_planted_$tag: $(tail -1 "$copy/plant.log")" >> "$log"
            return
        fi
        if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_track_spec \
                -Mdir "$copy/sim" -o tb -j 2 $(echo "$sources" | sed "s#$rtl/#$copy/#g") > "$copy/compile.log" 2>&1; then
            echo "FAIL track_spec_planted_$tag: the planted copy does not build" >> "$log"
            return
        fi
        timeout "$wall_limit" "$copy/sim/tb" +stim=$cases/$name.stim +out="$copy/$name.out" \
            +windows=$cases/windows.hex > "$copy/$name.log" 2>&1
        status=$?
        python3 tests/unit/track_spec/check.py $cases/$name.expect "$copy/$name.out" $name > "$copy/check.log" 2>&1
        if [ $status -eq 124 ]; then
            echo "FAIL track_spec_planted_$tag: wall-clock time-out after $wall_limit s" >> "$log"
        elif grep -q "^FAIL track_spec_$name: " "$copy/check.log"; then
            echo "PASS track_spec_planted_$tag (caught by $name:$(head -1 "$copy/check.log" | cut -d: -f2-))" >> "$log"
        else
            echo "FAIL track_spec_planted_$tag: $fault went unnoticed" >> "$log"
        fi
    }
    planted_case restart b9d54ee640cd assignment_to_zero write_wait \
        "a timeline restart that clears the UE state more than once"
    planted_case gen_hang 3a588df4d7ed assignment_to_zero mid_pass \
        "a scheduler that hangs in the state clear after a gen change"
    planted_case read_kept 9594d8e30e78 constant_plus_one mid_pass \
        "a waiting READ that is sent after a gen change instead of withdrawn"
else
    tail -20 "$work/compile.log"
    echo "FAIL track_spec_compile: verilator failed" >> "$log"
fi

grep -v '^- ' "$log"
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")
other=$(grep -v '^PASS \|^FAIL \|^- ' "$log" | grep -c .)

# a crash, a time-out or a line we do not understand is a failure
if [ "$failed" -ne 0 ] || [ "$other" -ne 0 ] || [ "$passed" -lt 24 ]; then
    echo "FAIL track_spec_tests: $passed passed, $failed failed, $other unparsed lines"
    exit 1
fi
echo "PASS track_spec_tests ($passed checks)"
