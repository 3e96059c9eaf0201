#!/bin/sh
# pin table and LPF checks, on the committed files and on planted faults
set -u
cd "$(dirname "$0")/../../.."
work=build/pins
rm -rf "$work"
mkdir -p "$work"
failures=0

check() {
    name=$1
    expect=$2
    shift 2
    python3 scripts/check_pins.py "$@" > "$work/$name.log" 2>&1
    status=$?
    if [ "$expect" = pass ] && [ $status -eq 0 ]; then
        echo "PASS $name"
    elif [ "$expect" = fail ] && [ $status -eq 1 ] && grep -q "check_pins: .* [1-9][0-9]* errors" "$work/$name.log"; then
        echo "PASS $name (fault caught: $(grep -v ' errors$' "$work/$name.log" | head -1))"
    else
        echo "FAIL $name: expected $expect, exit $status"
        cat "$work/$name.log"
        failures=$((failures + 1))
    fi
}

# the committed LPF is what the generator writes
python3 scripts/pins_to_lpf.py constraints/pins.csv "$work/regenerated.lpf"
if cmp -s "$work/regenerated.lpf" constraints/receiver.lpf; then
    echo "PASS lpf_generated"
else
    echo "FAIL lpf_generated: constraints/receiver.lpf differs from the pin table"
    failures=$((failures + 1))
fi

# the port table of the interface document is what its generator writes
python3 scripts/port_table.py constraints/pins.csv "$work/port_table.rst"
if cmp -s "$work/port_table.rst" doc/port_table.rst; then
    echo "PASS port_table_generated"
else
    echo "FAIL port_table_generated: doc/port_table.rst differs from the pin table"
    failures=$((failures + 1))
fi

check committed pass

# planted faults
plant() {
    sed "$2" constraints/receiver.lpf > "$work/$1.lpf"
    check "$1" fail --lpf "$work/$1.lpf"
}
plant lvds_on_complement 's/SITE "N6"/SITE "N7"/'
plant missing_frequency '/FREQUENCY PORT "lvds_clk\[2\]"/d'
plant wrong_bank_voltage 's/IOBUF PORT "lvds_data\[7\]" IO_TYPE=LVDS DIFFRESISTOR=100/IOBUF PORT "lvds_data[7]" IO_TYPE=LVCMOS33/'
plant unparsed_line '$a LOCATE COMP sdram_clk SITE A19;'
plant clock_off_pclk 's/SITE "P5"/SITE "R6"/'
plant ball_twice 's/SITE "A3"/SITE "A2"/'

# planted faults in the table, with the LPF written to match
plant_table() {
    sed "$2" constraints/pins.csv > "$work/$1.csv"
    python3 scripts/pins_to_lpf.py "$work/$1.csv" "$work/$1.lpf"
    check "$1" fail --table "$work/$1.csv" --lpf "$work/$1.lpf"
}
plant_table reference_off_pll 's/^osc_25m,B29,/osc_25m,A28,/'
plant_table table_lvds_complement 's/^lvds_clk\[3\],P28,P29,/lvds_clk[3],P29,P28,/'
plant_table table_clock_off_pclk 's/^lvds_clk\[1\],P5,P4,/lvds_clk[1],R4,T5,/'
plant_table table_bank_voltage 's/^lvds_frame\[1\],R6,T6,in,LVDS,/lvds_frame[1],R6,,in,LVCMOS33,/'
plant_table table_lvds_top_bank 's/^sdram_dq\[0\],A2,,inout,LVCMOS33,/sdram_dq[0],A2,A3,in,LVDS,/'

# the capture cells in a synthesized netlist, and two planted faults there
synth_capture() {
    yosys -q -p "read_verilog $2; synth_ecp5 -top capture_top -json $work/$1.json" > "$work/$1_synth.log" 2>&1 \
        || { echo "FAIL $1: synthesis failed (see $work/$1_synth.log)"; failures=$((failures + 1)); }
}
synth_capture capture tests/unit/pins/capture_top.v
check capture_netlist pass --netlist "$work/capture.json"

sed '0,/"DEL_VALUE": "00000000000000000000000000110110"/s//"DEL_VALUE": "00000000000000000000000000110000"/' \
    "$work/capture.json" > "$work/capture_taps.json"
check capture_taps fail --netlist "$work/capture_taps.json"

sed 's/\.D(delayed)/.D(bit_index == 3 ? pad : delayed)/' tests/unit/pins/capture_top.v > "$work/capture_bypassed.v"
synth_capture capture_bypassed "$work/capture_bypassed.v"
check capture_bypassed fail --netlist "$work/capture_bypassed.json"

exit $failures
