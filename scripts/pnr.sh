#!/bin/sh
# place and route of the whole design on one seed, with the crossing, hold,
# power-up and external timing checks, the bitstream pack and a placement picture
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
seed=${1:-1}
# PNR_PLACER, PNR_ROUTER and PNR_FLOORPLAN=off select trial variants; a
# release run uses none of them, so it places with the static placer inside
# the floorplan regions and routes with router1. PNR_LIMIT (seconds, default
# 7200) ends a run whose router has not finished, which is then reported as
# not finished.
placer=${PNR_PLACER:-static}
router=${PNR_ROUTER:-router1}
floorplan=${PNR_FLOORPLAN:-on}
limit=${PNR_LIMIT:-7200}
variant=
[ "$placer" = static ] || variant=${variant}$placer-
[ "$router" = router1 ] || variant=${variant}$router-
[ "$floorplan" = on ] || variant=${variant}nofloorplan-
out=build/pnr/${variant}seed$seed
mkdir -p "$out"
regions=
if [ "$floorplan" = on ]; then
    regions="--pre-place scripts/floorplan.py --pre-route scripts/floorplan_check.py"
fi

stamp=$(scripts/stage_stamp.sh $(scripts/rtl_files.sh) constraints/receiver.lpf constraints/floorplan.csv \
        scripts/floorplan.py scripts/floorplan_check.py scripts/synth.sh scripts/flow.env scripts/pnr.sh scripts/check_hold.py \
        scripts/check_crossing_paths.py scripts/check_power_up.py scripts/lvds_budget.py scripts/io_budget.py scripts/sdf_timing.py scripts/congestion.py constraints/crossings.csv \
        constraints/clocks.csv constraints/pins.csv)-$placer-$router-$floorplan-$limit
if [ -f "$out/stamp" ] && [ "$(cat "$out/stamp")" = "$stamp" ] && [ -f "$out/result.txt" ]; then
    cat "$out/result.txt"
    exit "$(cat "$out/status")"
fi

synth_stamp=$(scripts/stage_stamp.sh $(scripts/rtl_files.sh) scripts/synth.sh scripts/flow.env)
if [ ! -f build/synth/stamp ] || [ "$(cat build/synth/stamp)" != "$synth_stamp" ]; then
    scripts/synth.sh || exit 1
    echo "$synth_stamp" > build/synth/stamp
fi

rm -f "$out/report.json" "$out/routed.json" "$out/routed.sdf" "$out/receiver.config" "$out/receiver.bit" "$out/placement.png"
start=$(date +%s)
timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/receiver.lpf \
    --json build/synth/receiver_top.json --placer "$placer" --router "$router" --seed "$seed" $regions \
    --report "$out/report.json" --write "$out/routed.json" --sdf "$out/routed.sdf" --textcfg "$out/receiver.config" \
    --log "$out/nextpnr.log" > "$out/stdout.txt" 2>&1
status=$?
{
    echo "nextpnr seed $seed: exit $status after $(( $(date +%s) - start )) s ($placer placer, $router)"
    [ $status -eq 124 ] && echo "FAIL nextpnr seed $seed: not finished, ended by the ${limit} s limit"
    grep -E "^floorplan" "$out/stdout.txt"
    grep -a -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" "$out/nextpnr.log" | tail -4
    grep -a -E "Max frequency for clock" "$out/nextpnr.log" | tail -8
} > "$out/result.txt"
# the pack, the crossing check and the picture run whatever the timing result
if [ -f "$out/receiver.config" ]; then
    if ecppack --compress "$out/receiver.config" "$out/receiver.bit" >> "$out/result.txt" 2>&1; then
        echo "PASS ecppack: $(stat -c %s "$out/receiver.bit") bytes" >> "$out/result.txt"
    else
        echo "FAIL ecppack" >> "$out/result.txt"
        status=1
    fi
else
    echo "FAIL ecppack: nextpnr wrote no configuration" >> "$out/result.txt"
    status=1
fi
if [ -f "$out/report.json" ]; then
    python3 scripts/check_crossings.py "$out/report.json" >> "$out/result.txt" 2>&1 || status=1
    python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" >> "$out/result.txt" 2>&1 || status=1
else
    echo "FAIL crossings: nextpnr wrote no report" >> "$out/result.txt"
    status=1
fi
if [ -f "$out/routed.sdf" ] && [ -f "$out/routed.json" ]; then
    python3 scripts/check_hold.py "$out/routed.sdf" "$out/routed.json" >> "$out/result.txt" 2>&1 || status=1
    python3 scripts/check_crossing_paths.py "$out/routed.sdf" "$out/routed.json" >> "$out/result.txt" 2>&1 || status=1
    python3 scripts/check_power_up.py build/synth/receiver_top.json --routed "$out/routed.json" \
        --config "$out/receiver.config" >> "$out/result.txt" 2>&1 || status=1
    python3 scripts/lvds_budget.py "$out/routed.sdf" "$out/routed.json" > "$out/lvds_budget.txt" 2>&1 || status=1
    tail -n 1 "$out/lvds_budget.txt" >> "$out/result.txt"
    python3 scripts/io_budget.py "$out/routed.sdf" "$out/routed.json" > "$out/io_budget.txt" 2>&1 || status=1
    tail -n 1 "$out/io_budget.txt" >> "$out/result.txt"
    python3 scripts/congestion.py "$out/routed.json" > "$out/congestion.txt" 2>&1 || status=1
    head -n 6 "$out/congestion.txt" | sed 's/^/congestion: /' >> "$out/result.txt"
else
    echo "FAIL hold: nextpnr wrote no SDF or routed netlist" >> "$out/result.txt"
    echo "FAIL crossing paths: nextpnr wrote no SDF or routed netlist" >> "$out/result.txt"
    echo "FAIL power-up: nextpnr wrote no routed netlist" >> "$out/result.txt"
    echo "FAIL lvds budget: nextpnr wrote no SDF or routed netlist" >> "$out/result.txt"
    echo "FAIL io budget: nextpnr wrote no SDF or routed netlist" >> "$out/result.txt"
    status=1
fi
echo "$stamp" > "$out/stamp"
echo "$status" > "$out/status"
cat "$out/result.txt"
exit $status
