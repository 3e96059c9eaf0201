#!/bin/sh
# transfers in the first cycles after a track reset and after a mem reset
set -u
cd "$(dirname "$0")/../../.."
work=${RESET_EDGES_OUT:-build/reset_edges}
here=tests/unit/reset_edges
rm -rf "$work/unit" "$work/planted"
mkdir -p "$work/unit" "$work/planted"
log=$work/unit.log
: > "$log"

# wall-clock limit per simulation, and extra plusargs for the three main runs
limit=${RESET_EDGES_TIMEOUT:-300}
plusargs=${RESET_EDGES_PLUSARGS:-}

for tool in iverilog vvp timeout sed diff grep; do
    if ! command -v $tool > /dev/null 2>&1; then
        echo "FAIL reset_edges_tools: $tool not found"
        exit 1
    fi
done

track=rtl/track
common=rtl/common
aligner_rest="$track/align_farrow.v $track/align_sine_rom.v $common/ram_simple.v $common/mult_registered.v"
scheduler_rest="$track/track_multiplier.v $common/ram_simple.v"
history_rest="tests/sim/sdram_model.v $common/async_fifo.v $common/cdc_sync.v $common/reset_sync.v
    $common/ram_dual_clock.v"

# build <output> <testbench> <unit file> <other files>
build() {
    output=$1
    bench=$2
    unit=$3
    shift 3
    iverilog -g2012 -s "$bench" -o "$output.vvp" "$here/$bench.v" "$unit" "$@" > "$output.compile.log" 2>&1
}

# Every line a testbench prints must be a result, a detail line or the
# closing $finish, so a crash, a model violation or a time-out fails.
collect() {
    output=$1
    name=$2
    results=$3
    status=$(cat "$output.status" 2> /dev/null || echo missing)
    if [ "$status" = 124 ]; then
        echo "FAIL reset_edges_${name}_run: wall-clock time-out" >> "$log"
    elif [ "$status" != 0 ]; then
        echo "FAIL reset_edges_${name}_run: simulation exit $status" >> "$log"
    fi
    grep "^PASS reset_edges_\|^FAIL reset_edges_\|^- " "$output.log" >> "$log"
    found=$(grep -c "^PASS reset_edges_\|^FAIL reset_edges_" "$output.log")
    if [ "$found" -ne "$results" ]; then
        echo "FAIL reset_edges_${name}_results: $found of $results result lines" >> "$log"
    fi
    grep -v "^PASS reset_edges_\|^FAIL reset_edges_\|^- \|: \$finish called at [0-9]* (1ps)\$" "$output.log" |
        head -3 | sed "s/^/FAIL reset_edges_${name}_log: unexpected line: /" >> "$log"
}

# history store, the longest run, beside the track units
if build "$work/unit/history" tb_history_edges rtl/mem/history_store.v $history_rest; then
    (
        timeout "$limit" vvp -n "$work/unit/history.vvp" $plusargs > "$work/unit/history.log" 2>&1
        echo $? > "$work/unit/history.status"
    ) &
    history_job=$!
else
    tail -5 "$work/unit/history.compile.log"
    echo "FAIL reset_edges_history_compile: iverilog failed" >> "$log"
    history_job=
fi

if build "$work/unit/aligner" tb_aligner_edges $track/aligner.v $aligner_rest; then
    timeout "$limit" vvp -n "$work/unit/aligner.vvp" $plusargs > "$work/unit/aligner.log" 2>&1
    echo $? > "$work/unit/aligner.status"
    collect "$work/unit/aligner" aligner 3
else
    tail -5 "$work/unit/aligner.compile.log"
    echo "FAIL reset_edges_aligner_compile: iverilog failed" >> "$log"
fi

if build "$work/unit/scheduler" tb_scheduler_edges $track/scheduler.v $scheduler_rest; then
    timeout "$limit" vvp -n "$work/unit/scheduler.vvp" $plusargs > "$work/unit/scheduler.log" 2>&1
    echo $? > "$work/unit/scheduler.status"
    collect "$work/unit/scheduler" scheduler 3
else
    tail -5 "$work/unit/scheduler.compile.log"
    echo "FAIL reset_edges_scheduler_compile: iverilog failed" >> "$log"
fi

# the scheduler with its history and report links in reset, and a stray read word
if build "$work/unit/link" tb_scheduler_link $track/scheduler.v $scheduler_rest $here/tb_scheduler_edges.v; then
    timeout "$limit" vvp -n "$work/unit/link.vvp" $plusargs > "$work/unit/link.log" 2>&1
    echo $? > "$work/unit/link.status"
    collect "$work/unit/link" link 3
else
    tail -5 "$work/unit/link.compile.log"
    echo "FAIL reset_edges_link_compile: iverilog failed" >> "$log"
fi

# Planted faults, one line each in a copy of the unit. Each must end in the
# named FAIL line.
# plant <name> <unit file> <sed expression> <testbench> <expected FAIL> <plusarg> <other files>
plant() {
    name=$1
    unit=$2
    expression=$3
    bench=$4
    expected=$5
    extra=$6
    shift 6
    copy=$work/planted/$name
    mkdir -p "$copy"
    sed "$expression" "$unit" > "$copy/$(basename "$unit")"
    changed=$(diff "$unit" "$copy/$(basename "$unit")" | grep -c "^>")
    if [ "$changed" -ne 1 ]; then
        echo "FAIL reset_edges_planted_$name: $changed lines changed in $unit, not one" >> "$log"
        return
    fi
    if ! build "$copy/sim" "$bench" "$copy/$(basename "$unit")" "$@"; then
        echo "FAIL reset_edges_planted_$name: the planted copy does not build" >> "$log"
        return
    fi
    timeout "$limit" vvp -n "$copy/sim.vvp" +stop_on_fail $extra > "$copy/sim.log" 2>&1
    caught=$(grep "^FAIL $expected:" "$copy/sim.log" | head -1)
    if [ -n "$caught" ]; then
        echo "PASS reset_edges_planted_$name: caught ($caught)" >> "$log"
    else
        echo "FAIL reset_edges_planted_$name: no '$expected' failure" >> "$log"
    fi
}

plant aligner_ready_in_reset $track/aligner.v \
    's/^\( *assign cmd_ready = \)!rst && /\1/' \
    tb_aligner_edges reset_edges_aligner_refused "" $aligner_rest
plant aligner_first_dropped $track/aligner.v \
    "s/^\( *wire cmd_take = cmd_valid && cmd_ready\);\$/\1 \&\& occupancy != 2'd0;/" \
    tb_aligner_edges reset_edges_aligner_pass "" $aligner_rest
plant scheduler_ready_in_reset $track/scheduler.v \
    's/^\( *assign desc_ready *= \)!rst && /\1/' \
    tb_scheduler_edges reset_edges_scheduler_reset_start "" $scheduler_rest
plant scheduler_first_dropped $track/scheduler.v \
    's/^\( *end else if (desc_valid\)) begin$/\1 \&\& generation_seen) begin/' \
    tb_scheduler_edges reset_edges_scheduler_occasion "" $scheduler_rest
plant scheduler_stray_header $track/scheduler.v \
    "s/^\( *if (\)!hist_rdata_header) begin\$/\11'b0) begin/" \
    tb_scheduler_link reset_edges_link_stray "" $scheduler_rest $here/tb_scheduler_edges.v
plant scheduler_no_drain $track/scheduler.v \
    "s/^\( *end else if (desc_valid\) \&\& hist_link_reset) begin\$/\1 \&\& 1'b0) begin/" \
    tb_scheduler_link reset_edges_link_drain "" $scheduler_rest $here/tb_scheduler_edges.v
plant scheduler_write_waits $track/scheduler.v \
    's/^\( *assign stream_sink_ready = write_streaming ? hist_wdata_ready\) || hist_link_reset :/\1 :/' \
    tb_scheduler_link reset_edges_link_cut "" $scheduler_rest $here/tb_scheduler_edges.v
plant history_ready_in_reset rtl/mem/history_store.v \
    's/^\( *assign hist_cmd_ready = \)!link_rst_track &&$/\1!track_rst_held \&\&/' \
    tb_history_edges reset_edges_history_mem_refused +mem_only $history_rest
plant history_first_dropped rtl/mem/history_store.v \
    "s/^\( *discarding *<= \)discarding || word_position != 8'd0;\$/\11'b1;/" \
    tb_history_edges reset_edges_history_mem_transfers +mem_only $history_rest

if [ -n "$history_job" ]; then
    wait "$history_job"
    collect "$work/unit/history" history 7
fi

cat "$log"
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")
other=$(grep -v '^PASS \|^FAIL \|^- ' "$log" | grep -c .)

# a crash, a time-out or a line we do not understand is a failure
if [ "$failed" -ne 0 ] || [ "$other" -ne 0 ] || [ "$passed" -lt 25 ]; then
    echo "FAIL reset_edges_tests: $passed passed, $failed failed, $other unparsed lines"
    exit 1
fi
echo "PASS reset_edges_tests: $passed checks"
