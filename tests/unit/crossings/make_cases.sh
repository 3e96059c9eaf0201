#!/bin/sh
# routes the crossing-path probe, clean and planted, into build/crossings/cases
set -eu
cd "$(dirname "$0")/../../.."
work=build/crossings/cases
mkdir -p "$work"

for variant in clean planted; do
    plant=0
    [ "$variant" = planted ] && plant=1
    yosys -q -p "read_verilog rtl/common/cdc_sync.v tests/unit/crossings/crossing_paths_probe.v; chparam -set PLANT $plant crossing_paths_probe; synth_ecp5 -nowidelut -top crossing_paths_probe -json $work/$variant.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --freq 122.88 --seed 1 --json "$work/$variant.json" \
        --sdf "$work/probe_$variant.sdf" --write "$work/probe_$variant.json" --report "$work/${variant}_report.json" \
        > "$work/${variant}_pnr.log" 2>&1
done
