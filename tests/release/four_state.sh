#!/bin/sh
# Four-state run of receiver_top in Icarus Verilog, from board reset to 20 us
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
label=four_state
plant=""
if [ "${1:-}" = --plant ]; then
    label=four_state_planted
    plant=+plant_unknown
fi

fail() {
    echo "FAIL $label: $1"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

out=$root/build/release_checks/$label
mkdir -p "$out"

# lvds_port.v declares rd_valid after the FIFO instance that drives it,
# which Icarus rejects, so the run uses a copy with the declaration moved up
sources=$(scripts/rtl_files.sh | grep -v "^rtl/port/lvds_port.v$")
mkdir -p "$out/rtl"
sed -e "/^    wire        rd_valid;$/d" \
    -e "s/^    async_fifo #(.WIDTH(14)/    wire rd_valid;\n&/" rtl/port/lvds_port.v > "$out/rtl/lvds_port.v"
cmp -s rtl/port/lvds_port.v "$out/rtl/lvds_port.v" || echo "NOTE $label: rd_valid declaration moved in a copy of rtl/port/lvds_port.v"

# build
# shellcheck disable=SC2086
timeout 600 iverilog -g2005 -s tb_four_state -o "$out/tb_four_state.vvp" \
    tests/release/tb_four_state.v tests/sim/ecp5_models.v tests/sim/spi_host.v \
    "$out/rtl/lvds_port.v" $sources > "$out/build.log" 2>&1 \
    || { grep -i "error" "$out/build.log" | head -5; fail "iverilog build failed"; }

# simulation
start=$(date +%s)
timeout 1800 vvp -n "$out/tb_four_state.vvp" $plant > "$out/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep "^FOUR_STATE" "$out/sim.log"

[ $code -eq 124 ] && fail "simulation still running after 1800 s"
[ $code -eq 0 ] || fail "vvp exit code $code (see $out/sim.log)"
done_line=$(grep "^FOUR_STATE DONE" "$out/sim.log") || fail "simulation ended without its summary"
echo "$done_line" | grep -q " failures=0$" || fail "$(grep -c '^FOUR_STATE FAIL\|^FOUR_STATE ERROR' "$out/sim.log") unknown or wrong outputs"
echo "PASS $label: no unknown output after reset (${seconds} s run)"
