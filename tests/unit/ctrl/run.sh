#!/usr/bin/env bash
# lint and simulate ctrl_unit
set -u

# CTRL_RTL_DIR can point at a modified copy of rtl/ctrl.
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl_dir=${CTRL_RTL_DIR:-$root/rtl/ctrl}
build=$root/build/ctrl/sim
mkdir -p "$build"

fail() {
    echo "FAIL $1"
    exit 1
}

for tool in verilator iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "setup: $tool not found"
done

sources=(
    "$root/rtl/common/cdc_sync.v"
    "$root/rtl/common/cdc_pulse.v"
    "$root/rtl/common/cdc_handshake.v"
    "$root/rtl/common/reset_sync.v"
    "$rtl_dir/ctrl_spi.v"
    "$rtl_dir/ctrl_shadow.v"
    "$rtl_dir/ctrl_status_link.v"
    "$rtl_dir/ctrl_mdio_link.v"
    "$rtl_dir/ctrl_bank_monitor.v"
    "$rtl_dir/ctrl_trim.v"
    "$rtl_dir/ctrl_table_ram.v"
    "$rtl_dir/ctrl_irq_pin.v"
    "$rtl_dir/ctrl_unit.v"
)
bench=(
    "$root/tests/sim/spi_host.v"
    "$root/tests/unit/ctrl/tb_ctrl_unit.v"
)
for file in "${sources[@]}" "${bench[@]}"; do
    [ -f "$file" ] || fail "setup: missing $file"
done

# lint
for module in ctrl_spi ctrl_shadow ctrl_status_link ctrl_mdio_link ctrl_bank_monitor ctrl_table_ram \
              ctrl_irq_pin ctrl_unit; do
    if ! verilator --lint-only -Wall -I"$root/rtl/common" -I"$rtl_dir" \
            "$rtl_dir/$module.v" --top-module "$module" > "$build/lint_$module.log" 2>&1; then
        cat "$build/lint_$module.log"
        fail "lint_$module: verilator reported warnings"
    fi
done
echo "PASS lint"

# simulate, passing our own arguments on (for example -Ptb_ctrl_unit.SCK_PERIOD_NS=60.0)
iverilog -g2005 -Wall -Wno-timescale -o "$build/tb_ctrl_unit.vvp" "$@" \
    "${sources[@]}" "${bench[@]}" > "$build/compile.log" 2>&1 \
    || { cat "$build/compile.log"; fail "compile: iverilog failed"; }

limit=${UNIT_WALL_LIMIT:-1800}
timeout "$limit" vvp -n "$build/tb_ctrl_unit.vvp" ${CTRL_PLUSARGS:-} > "$build/tb_ctrl_unit.log" 2>&1
status=$?
cat "$build/tb_ctrl_unit.log"
[ $status -eq 124 ] && fail "ctrl_unit: wall-clock time-out after $limit s"
[ $status -ne 0 ] && fail "simulation: vvp exited with status $status"

# every line must be one we know, and every test must have passed
expected="identity ue_count reset_values_and_initial_load register_write_read write_and_read_in_one_frame
table_write_dsp_read table_read_back apply_at_slot_boundary apply_while_idle reload_after_dsp_reset spi_during_dsp_reset
status_read_at_reset_release apply_at_reset_release status_read_timeout stale_answer_dropped bank_free
bank_free_after_dsp_reset table_refusal_bank_in_use table_refusal_ue_range table_errors_clear_saturation
table_refusal_interrupt table_refusal_at_phase_edge table_refusal_at_dsp_reset host_irq_pin interrupts
superframe_phase_load mdio history_generation write_frame_at_pll_a_loss first_frame_after_ctrl_reset"

unknown=$(grep -v -E '^(PASS |FAIL |INFO |DONE )|\$finish called at' "$build/tb_ctrl_unit.log")
[ -n "$unknown" ] && fail "simulation: unexpected output: $(echo "$unknown" | head -3)"
grep -q '^FAIL ' "$build/tb_ctrl_unit.log" && fail "simulation: a test failed"
grep -q '^DONE ctrl_unit: all tests passed' "$build/tb_ctrl_unit.log" || fail "simulation: no final summary"
for name in $expected; do
    grep -q "^PASS $name\$" "$build/tb_ctrl_unit.log" || fail "$name: no PASS line"
done
echo "PASS ctrl_unit"
