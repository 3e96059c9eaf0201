#!/bin/sh
# CI checks: register map, lint, unit and top-level testbenches, synthesis,
# packing, pin check and planted faults. Every check prints PASS or FAIL
# lines; the last line counts them. A FAIL that tests/known_failures.txt
# lists is a known miss.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
work=build/ci
rm -rf "$work"
mkdir -p "$work"
jobs=${JOBS:-6}

for tool in python3 yosys nextpnr-ecp5 iverilog vvp verilator nice timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL tools: $tool is not installed" | tee "$work/tools.log"
    fi
done

# register map: the generated files against the table, and a hand edit of
# the header caught
python3 scripts/regmap.py --check > "$work/regmap.log" 2>&1
grep -q "^PASS\|^FAIL" "$work/regmap.log" || echo "FAIL regmap: no result" >> "$work/regmap.log"
planted=$work/regmap_planted
mkdir -p "$planted/doc/spec" "$planted/host"
cp doc/spec/registers.toml doc/spec/registers.rst "$planted/doc/spec/"
cp host/receiver_registers.py "$planted/host/"
sed 's/^\(#define RX_FLUSH_TIMEOUT_RESET  *\)0x0064u$/\10x0065u/' host/receiver_registers.h \
    > "$planted/host/receiver_registers.h"
if cmp -s host/receiver_registers.h "$planted/host/receiver_registers.h"; then
    echo "FAIL regmap_planted: the FLUSH_TIMEOUT reset line was not found" >> "$work/regmap.log"
elif python3 scripts/regmap.py --check --root "$planted" > "$planted/check.out" 2>&1; then
    echo "FAIL regmap_planted: a hand-edited header passed the check" >> "$work/regmap.log"
elif grep -q "^FAIL regmap: host/receiver_registers.h differs" "$planted/check.out"; then
    echo "PASS regmap_planted: a hand edit of the FLUSH_TIMEOUT reset in the header is caught" >> "$work/regmap.log"
else
    echo "FAIL regmap_planted: $(tail -n 1 "$planted/check.out")" >> "$work/regmap.log"
fi

# The two longest pin-level cases set the length of CI, so they run at
# normal priority and every other job below at a lower one.

# synthesis and packing run beside the simulations
(
    nice -n 5 scripts/synth.sh > "$work/synth.log" 2>&1
    echo "exit $?" >> "$work/synth.log"
) &
synth_pid=$!

# The pin-level cases share one testbench build, made first with every
# core while synthesis, lint and the unit tests start.
top_case() {
    (
        priority=5
        case $1 in *_ci) priority=0 ;; esac
        TOP_LIMIT=2400 nice -n $priority timeout 2600 tests/top/run.sh "$1" --prebuilt "$shared" \
            > "$work/top_$1.log" 2>&1
        status=$?
        if [ $status -ne 0 ] && ! grep -q "^FAIL" "$work/top_$1.log"; then
            echo "FAIL top_$1: runner exit $status with no FAIL line" >> "$work/top_$1.log"
        fi
    ) &
}
shared=build/top/ci_shared/obj
(
    TOP_JOBS=14 timeout 900 tests/top/run.sh short_schedule --build-only --label ci_shared > "$work/top_build.log" 2>&1
    grep -q "^PASS\|^FAIL" "$work/top_build.log" || echo "FAIL top_build: no result" >> "$work/top_build.log"
    top_case pll_a_relock_ci
    top_case r2_bank_rewrites
    top_case port_reset_ci
    top_case host_checks
    top_case mid_track
    top_case mid_pll_b
    top_case mid_pll_b_shifted
    top_case mid_pll_b_read
    top_case mid_pll_b_stopped
    top_case mid_mem_held
    top_case acquire_104_pins
    top_case edge_fraction_104
    top_case edge_fraction_96
    top_case short_schedule
    top_case early_port
    top_case power_up_offsets
    top_case mid_slot_calibration
    top_case irq_clear_race
    top_case mdio_abort_resync
    top_case spi_pll_a_loss
    wait
) &

# report_mac copies with a wrong and a zero UDP checksum must fail at the pins.
# Their builds meet the twenty pin-level cases, so they run at normal
# priority with four jobs each and a longer build limit.
(
    TOP_JOBS=4 TOP_BUILD_LIMIT=1800 TOP_LIMIT=1100 timeout 3000 tests/top/planted_mac.sh > "$work/top_planted_mac.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && ! grep -q "^FAIL" "$work/top_planted_mac.log"; then
        echo "FAIL top_planted_mac: runner exit $status with no FAIL line" >> "$work/top_planted_mac.log"
    fi
    grep -q "^PASS\|^FAIL" "$work/top_planted_mac.log" || echo "FAIL top_planted_mac: no result" >> "$work/top_planted_mac.log"
) &

# lint
nice -n 5 scripts/lint.sh > "$work/lint.log" 2>&1

# unit testbenches, side by side
for runner in tests/unit/*/run.sh; do
    echo "$runner"
done > "$work/unit_runners.txt"
xargs -P "$jobs" -I{} sh -c '
    area=$(basename $(dirname {}))
    nice -n 5 timeout 3600 ./{} > build/ci/unit_$area.log 2>&1
    status=$?
    if [ $status -ne 0 ] && ! grep -q "^FAIL" build/ci/unit_$area.log; then
        echo "FAIL unit_$area: runner exit $status with no FAIL line" >> build/ci/unit_$area.log
    fi
    if ! grep -q "^PASS\|^FAIL" build/ci/unit_$area.log; then
        echo "FAIL unit_$area: runner printed no result" >> build/ci/unit_$area.log
    fi
' < "$work/unit_runners.txt"

# planted faults must each be caught; they need only the unit logs, so they
# run beside the pin-level cases
(
    nice -n 5 scripts/mutate.py run --jobs "$jobs" --baseline-logs "$work" > "$work/mutants.log" 2>&1 || true
    grep -q "^PASS\|^FAIL" "$work/mutants.log" || echo "FAIL mutants: no result" >> "$work/mutants.log"
) &

# register_map, whose 2,196 register checks come before the traffic of
# short_schedule, runs in the release checks.
[ -x tests/top/run.sh ] || echo "FAIL top: tests/top/run.sh is missing" > "$work/top.log"

wait

# power-up state of the reset synchronizers in the synthesized netlist
python3 scripts/check_power_up.py build/synth/receiver_top.json > "$work/power_up.log" 2>&1
grep -q "^PASS\|^FAIL" "$work/power_up.log" || echo "FAIL power-up: no result" >> "$work/power_up.log"

# each unit's register copies kept apart, and a planted merge caught
python3 scripts/check_copies.py build/synth/receiver_top.json > "$work/copies.log" 2>&1
grep -q "^PASS\|^FAIL" "$work/copies.log" || echo "FAIL copies: no result" >> "$work/copies.log"
python3 - build/synth/receiver_top.json "$work/copies_planted.json" > "$work/copies_plant.log" 2>&1 <<'EOF2'
import json
import sys

netlist = json.load(open(sys.argv[1]))
names = netlist["modules"]["receiver_top"]["netnames"]
names["halves[1].correction.sample_before"]["bits"] = names["halves[0].correction.sample_before"]["bits"]
json.dump(netlist, open(sys.argv[2], "w"))
EOF2
if python3 scripts/check_copies.py "$work/copies_planted.json" > "$work/copies_planted.out" 2>&1; then
    echo "FAIL copies_planted: a merged timeline sample copy passed" >> "$work/copies.log"
elif grep -q "sample_before\[0\] is the same register as" "$work/copies_planted.out"; then
    echo "PASS copies_planted: the merged timeline sample copy is caught" >> "$work/copies.log"
else
    echo "FAIL copies_planted: $(tail -n 1 "$work/copies_planted.out")" >> "$work/copies.log"
fi
rm -f "$work/copies_planted.json"

# a mem reset copy clocked into reset, as one that waits for mem_clk, is caught
python3 - build/synth/receiver_top.json "$work/copies_clocked.json" > "$work/copies_clocked_plant.log" 2>&1 <<'EOF2'
import json
import sys

netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["receiver_top"]
bit = module["netnames"]["mac_mem_rst"]["bits"][0]
for cell in module["cells"].values():
    if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"] == [bit]:
        cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
json.dump(netlist, open(sys.argv[2], "w"))
EOF2
if python3 scripts/check_copies.py "$work/copies_clocked.json" > "$work/copies_clocked.out" 2>&1; then
    echo "FAIL copies_clocked: a mem reset copy set on the clock passed" >> "$work/copies.log"
elif grep -q "mac_mem_rst\[0\] is not set asynchronously by mem_rst" "$work/copies_clocked.out"; then
    echo "PASS copies_clocked: the mem reset copy set on the clock is caught" >> "$work/copies.log"
else
    echo "FAIL copies_clocked: $(tail -n 1 "$work/copies_clocked.out")" >> "$work/copies.log"
fi
rm -f "$work/copies_clocked.json"

# summary
cat "$work"/*.log | grep -E "^(PASS|FAIL)" > "$work/results.txt"
passed=$(grep -c "^PASS" "$work/results.txt")
failed=$(grep -c "^FAIL" "$work/results.txt")
unexpected=0
known=0
while IFS= read -r line; do
    [ -n "$line" ] || continue
    name=$(echo "$line" | sed -E 's/^FAIL ([^: ]+).*/\1/')
    if grep -qx "$name" tests/known_failures.txt 2> /dev/null; then
        known=$((known + 1))
        echo "known miss: $line"
    else
        unexpected=$((unexpected + 1))
        echo "$line"
    fi
done << EOF2
$(grep "^FAIL" "$work/results.txt")
EOF2
echo "$known of the failures are listed known misses, $unexpected are not"
echo "$passed passed, $failed failed"
[ $unexpected -eq 0 ]
