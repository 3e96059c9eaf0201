#!/bin/bash
# mem unit tests: lint, report model case, history store, report MAC, MDIO
set -u
cd "$(dirname "$0")/../../.."
build=build/mem/unit
mkdir -p "$build"
failures=0

for tool in verilator iverilog vvp python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL tools: $tool not found"
        exit 1
    fi
done

common="rtl/common/async_fifo.v rtl/common/cdc_sync.v rtl/common/reset_sync.v rtl/common/ram_dual_clock.v rtl/common/ram_simple.v"

# lint
for unit in history_store report_mac mdio_master; do
    if verilator --lint-only -Wall --top-module $unit rtl/mem/$unit.v $common > "$build/lint_$unit.log" 2>&1; then
        echo "PASS lint_$unit"
    else
        echo "FAIL lint_$unit: $(grep -m1 -E '%(Warning|Error)' "$build/lint_$unit.log")"
        failures=$((failures + 1))
    fi
done

# committed MAC case against a fresh run of the model
if ! python3 -m model.report --check tests/cases/mem; then
    failures=$((failures + 1))
fi

# The testbenches end a run at their own cycle bounds. The wall-clock limit
# only catches a simulator that hangs, so it is set far above a run on a loaded machine.
wall_limit=${UNIT_WALL_LIMIT:-1800}

# run one simulation, PASS only on the named PASS line, no FAIL and exit 0
simulate() {
    local name=$1 image=$2
    shift 2
    local log="$build/$name.log"
    timeout "$wall_limit" vvp -n "$image" "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "^PASS " "$log" && ! grep -q -E "^FAIL|VIOLATION|FATAL" "$log"; then
        echo "PASS $name"
        return 0
    fi
    local reason
    reason=$(grep -m1 -E "^FAIL|VIOLATION|RGMII FAULT" "$log")
    [ $status -eq 124 ] && reason="wall-clock time-out after $wall_limit s"
    echo "FAIL $name: ${reason:-exit status $status, no PASS line}"
    return 1
}

compile() {
    local image=$1
    shift
    if ! iverilog -g2005 -o "$image" "$@" > "$image.log" 2>&1; then
        echo "FAIL compile $(basename "$image"): $(head -1 "$image.log")"
        return 1
    fi
}

history="tests/unit/mem/tb_history_store.v tests/sim/sdram_model.v rtl/mem/history_store.v $common"

if compile "$build/tb_history_store" $history; then
    simulate history_store_slow "$build/tb_history_store" +corner=slow || failures=$((failures + 1))
    simulate history_store_fast "$build/tb_history_store" +corner=fast || failures=$((failures + 1))
else
    failures=$((failures + 1))
fi

if compile "$build/tb_report_mac" tests/unit/mem/tb_report_mac.v tests/sim/rgmii_monitor.v rtl/mem/report_mac.v $common; then
    simulate report_mac "$build/tb_report_mac" || failures=$((failures + 1))
else
    failures=$((failures + 1))
fi

if compile "$build/tb_mdio_master" tests/unit/mem/tb_mdio_master.v tests/sim/mdio_phy.v rtl/mem/mdio_master.v $common; then
    simulate mdio_master "$build/tb_mdio_master" || failures=$((failures + 1))
else
    failures=$((failures + 1))
fi

# A controller built with a 2-cycle tRCD must be stopped by the SDRAM model.
if compile "$build/tb_history_store_trcd" -DPLANT_TRCD $history; then
    timeout "$wall_limit" vvp -n "$build/tb_history_store_trcd" > "$build/planted_trcd.log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        echo "FAIL planted_trcd: wall-clock time-out after $wall_limit s"
        failures=$((failures + 1))
    elif grep -q "SDRAM VIOLATION.*tRCD" "$build/planted_trcd.log" && ! grep -q "^PASS" "$build/planted_trcd.log"; then
        echo "PASS planted_trcd"
    else
        echo "FAIL planted_trcd: the SDRAM model did not catch a 2-cycle tRCD"
        failures=$((failures + 1))
    fi
else
    failures=$((failures + 1))
fi

# the controller across mem resets of every length, with planted faults
tests/unit/mem/reset_run.sh || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
    echo "mem unit tests: $failures failed"
    exit 1
fi
echo "mem unit tests: all passed"
