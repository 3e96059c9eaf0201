#!/bin/sh
# external I/O budget on a routed small top under receiver_top's port names, and on planted faults
set -u
cd "$(dirname "$0")/../../.."
work=build/io_budget
here=tests/unit/io_budget
rm -rf "$work"
mkdir -p "$work"
failures=0

if [ ! -f scripts/io_budget.py ]; then
    echo "FAIL io_budget_script: scripts/io_budget.py is missing"
    exit 1
fi

# the small top and a copy whose SCK register sits in the fabric, each
# synthesized and routed once
sed -e 's/^\( *\)wire spi_sck_registered;/\1reg  spi_sck_registered;/' \
    -e 's/^\( *\)IFS1P3DX spi_sck_register .*/\1always @(posedge ctrl_clk) spi_sck_registered <= spi_sck;/' \
    "$here/io_top.v" > "$work/sck_fabric.v"
tops=io
if [ "$(diff "$here/io_top.v" "$work/sck_fabric.v" | grep -c '^>')" -eq 2 ]; then
    tops="io sck_fabric"
else
    echo "FAIL sck_fabric: the planted change no longer matches io_top.v"
    failures=$((failures + 1))
fi

route() {
    name=$1
    source=$2
    limit=${UNIT_WALL_LIMIT:-1800}
    yosys -q -p "read_verilog rtl/common/reset_sync.v rtl/common/cdc_sync.v $source; synth_ecp5 -nowidelut -top io_top -json $work/$name.json" \
        > "$work/${name}_synth.log" 2>&1 \
    && timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/receiver.lpf \
        --json "$work/$name.json" --seed 1 --sdf "$work/$name.sdf" --write "$work/${name}_routed.json" \
        > "$work/${name}_pnr.log" 2>&1
    echo $? > "$work/${name}_status"
}
route io "$here/io_top.v" &
[ "$tops" = io ] || route sck_fabric "$work/sck_fabric.v" &
wait
for name in $tops; do
    if [ "$(cat "$work/${name}_status")" -eq 0 ] && [ -s "$work/$name.sdf" ] && [ -s "$work/${name}_routed.json" ]; then
        echo "PASS route_$name (synthesized, placed and routed)"
    else
        echo "FAIL route_$name: synthesis or place and route failed (see $work/${name}_synth.log, $work/${name}_pnr.log)"
        failures=$((failures + 1))
    fi
done

budget() {
    name=$1
    expect=$2
    text=$3
    shift 3
    timeout "${UNIT_WALL_LIMIT:-1800}" python3 scripts/io_budget.py "$@" > "$work/$name.log" 2>&1
    status=$?
    if verdict=$(python3 "$here/check_report.py" "$work/$name.log" "$status" "$expect" "$text" "$@" 2>&1); then
        echo "PASS $name ($verdict)"
    else
        echo "FAIL $name: expected $expect, $verdict"
        sed 's/^/    /' "$work/$name.log"
        failures=$((failures + 1))
    fi
}
# a planted input must differ from the one it was made from
planted() {
    if cmp -s "$2" "$3"; then
        echo "FAIL $1: the plant left $3 unchanged"
        failures=$((failures + 1))
        return 1
    fi
}

sdf=$work/io.sdf
routed=$work/io_routed.json

# The mini top has every pin the document budgets and little else, so its
# routes are short and every check should be met. The checks that rest on
# cell figures alone must show the document's margins.
budget budget_io pass - "$sdf" "$routed"

# routes lengthened
python3 "$here/plant_arc.py" "$sdf" "$routed" 'sdram_dq[5]' O add "$work/dq_late.sdf" --ns 3 > "$work/dq_late.arcs" \
    && planted dq_late "$sdf" "$work/dq_late.sdf" \
    && budget dq_late fail 'SDRAM&capture setup&MISSED' "$work/dq_late.sdf" "$routed"
python3 "$here/plant_arc.py" "$sdf" "$routed" spi_miso I add "$work/miso_late.sdf" --ns 10 > "$work/miso_late.arcs" \
    && planted miso_late "$sdf" "$work/miso_late.sdf" \
    && budget miso_late fail 'SPI&SCK low time&MISSED' "$work/miso_late.sdf" "$routed"
for plant in dq_late miso_late; do
    [ -s "$work/$plant.arcs" ] || { echo "FAIL $plant: no wire to plant"; failures=$((failures + 1)); }
done

# an arc of a DQ input removed from the SDF, the netlist unchanged
if python3 "$here/plant_arc.py" "$sdf" "$routed" 'sdram_dq[9]' O remove "$work/no_arc.sdf" > "$work/no_arc.arcs" \
    && planted no_arc "$sdf" "$work/no_arc.sdf"; then
    source_pin=$(head -n 1 "$work/no_arc.arcs" | sed 's/ -> .*//')
    sink_pin=$(head -n 1 "$work/no_arc.arcs" | sed 's/.* -> //')
    budget no_arc fail "missing arc&$source_pin|missing arc&$sink_pin" "$work/no_arc.sdf" "$routed"
else
    echo "FAIL no_arc: no wire to plant"
    failures=$((failures + 1))
fi

# damaged SDF files
sed '0,/(50:50:50) (50:50:50)/s//(50:5O:50) (50:50:50)/' "$sdf" > "$work/corrupted.sdf"
planted corrupted "$sdf" "$work/corrupted.sdf" \
    && budget corrupted fail "unparsed line" "$work/corrupted.sdf" "$routed"
head -c "$(( $(wc -c < "$sdf") / 2 ))" "$sdf" > "$work/cut_half.sdf"
planted cut_half "$sdf" "$work/cut_half.sdf" \
    && budget cut_half fail "unparsed line|truncated" "$work/cut_half.sdf" "$routed"
head -n -3 "$sdf" > "$work/cut_end.sdf"
planted cut_end "$sdf" "$work/cut_end.sdf" \
    && budget cut_end fail "truncated" "$work/cut_end.sdf" "$routed"

# a netlist of the other routing against this SDF, and that routing on its own
if [ "$tops" != io ]; then
    other=$work/sck_fabric_routed.json
    planted other_design "$routed" "$other" \
        && budget other_design fail "sck_fabric_routed.json|does not belong" "$sdf" "$other"
    budget sck_fabric fail "spi_sck&not in its I/O cell" "$work/sck_fabric.sdf" "$other"
fi

# the Trellis timing folder missing
if [ -e "$work/no_database" ]; then
    echo "FAIL no_database: $work/no_database exists"
    failures=$((failures + 1))
else
    budget no_database fail "Trellis cell timing not found" "$sdf" "$routed" --timing "$work/no_database"
fi

# a table port that the design does not have
sed 's/^sdram_addr\[11\],D23,,out,LVCMOS33,sdram$/&\nsdram_addr[12],E20,,out,LVCMOS33,sdram/' constraints/pins.csv > "$work/extra_port.csv"
planted extra_port constraints/pins.csv "$work/extra_port.csv" \
    && budget extra_port fail "no path from sdram_addr[12]" "$sdf" "$routed" --table "$work/extra_port.csv"

exit $failures
