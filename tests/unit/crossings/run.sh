#!/bin/sh
# crossing check on a routed probe, with and without a planted synchronous path
set -u
cd "$(dirname "$0")/../../.."
work=build/crossings
rm -rf "$work"
mkdir -p "$work"
failures=0

route() {
    yosys -q -p "read_verilog rtl/common/cdc_sync.v tests/unit/crossings/crossing_probe.v; chparam -set PLANT $2 crossing_probe; synth_ecp5 -top crossing_probe -json $work/$1.json" \
        && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 122.88 --seed 1 \
            --json "$work/$1.json" --report "$work/$1_report.json" > "$work/$1_pnr.log" 2>&1
}

expect() {
    name=$1
    want=$2
    shift 2
    python3 scripts/check_crossings.py "$@" > "$work/$name.log" 2>&1
    status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -eq 1 ] && grep -q "ERROR" "$work/$name.log"; }; then
        echo "PASS $name ($(grep -E 'ERROR|clock pairs' "$work/$name.log" | head -1))"
    else
        echo "FAIL $name: expected $want, exit $status"
        cat "$work/$name.log"
        failures=$((failures + 1))
    fi
}

if ! route clean 0 || ! route planted 1; then
    echo "FAIL crossings: probe did not route"
    exit 1
fi

expect clean_probe pass "$work/clean_report.json"
expect planted_synchronous_path fail "$work/planted_report.json"

# a clock pair that the list does not name
grep -v '^dsp,track,' constraints/crossings.csv > "$work/no_pair.csv"
expect unlisted_pair fail "$work/clean_report.json" --crossings "$work/no_pair.csv"

# a report without its path section
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r.pop('critical_paths'); json.dump(r, open(sys.argv[2],'w'))" \
    "$work/clean_report.json" "$work/truncated.json"
python3 scripts/check_crossings.py "$work/truncated.json" > "$work/truncated.log" 2>&1
if [ $? -ne 0 ]; then echo "PASS truncated_report (rejected)"; else echo "FAIL truncated_report: accepted"; failures=$((failures + 1)); fi

exit $failures
