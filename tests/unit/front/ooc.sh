#!/bin/sh
# out-of-context runs of the front units at 163 MHz
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/front/ooc
mkdir -p "$out"
cd "$root"

common="rtl/common/cdc_sync.v rtl/common/cdc_handshake.v rtl/common/async_fifo.v rtl/common/ram_dual_clock.v rtl/common/ram_simple.v"
correction="rtl/dsp/front_tone_rom.v rtl/dsp/tone_correlator.v rtl/dsp/front_farrow_coefficients.v rtl/dsp/chain_correction.v rtl/common/mult_registered.v"

yosys -q -l "$out/lvds_port_yosys.log" -p "read_verilog $common rtl/port/lvds_port.v; synth_ecp5 -nowidelut -top lvds_port -json $out/lvds_port.json"
yosys -q -l "$out/timeline_yosys.log" -p "read_verilog rtl/dsp/timeline.v; synth_ecp5 -nowidelut -top timeline -json $out/timeline.json"
yosys -q -l "$out/chain_correction_yosys.log" -p "read_verilog $common $correction; synth_ecp5 -nowidelut -top chain_correction -json $out/chain_correction.json"

for unit in lvds_port timeline chain_correction; do
    for seed in 1 2 3; do
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $seed \
            --json "$out/$unit.json" --freq 163 --report "$out/${unit}_seed$seed.json" \
            > "$out/${unit}_seed$seed.log" 2>&1 &
    done
done
wait

for unit in lvds_port timeline chain_correction; do
    for seed in 1 2 3; do
        python3 -c "import json, sys; r = json.load(open(sys.argv[1])); print(sys.argv[2], ' '.join('%s %.1f MHz' % (k, v['achieved']) for k, v in sorted(r['fmax'].items())))" \
            "$out/${unit}_seed$seed.json" "$unit seed $seed:"
    done
    grep -h "Total LUT4s\|logic LUTs\|carry LUTs\|RAM LUTs\|TRELLIS_FF:\|DP16KD:\|MULT18X18D:" "$out/${unit}_seed1.log" | sed 's/Info: *//'
done
