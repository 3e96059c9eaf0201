#!/bin/sh
# out-of-context timing of every unit on three seeds side by side; each unit
# must reach a third above its clock (the target below)
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ooc
mkdir -p "$out"
files=$(scripts/rtl_files.sh | grep -v rtl/top/ | tr '\n' ' ')

# unit, parameter override, target MHz
units="lvds_port:-:163
timeline:-:163
chain_correction:-:163
fft1024:-:163
comb_unit:-:163
window_alloc:-:163
aligner:UES=48:123
aligner:UES=52:123
scheduler:-:123
estimator:-:123
history_store:-:167
report_mac:-:167
ctrl_unit:-:82"

run_unit() {
    unit=$1
    parameter=$2
    target=$3
    name=$unit
    chparam=""
    if [ "$parameter" != "-" ]; then
        name="${unit}_$(echo "$parameter" | tr '=' '_')"
        chparam="chparam -set $(echo "$parameter" | tr '=' ' ') $unit;"
    fi
    stamp=$(scripts/stage_stamp.sh $files scripts/ooc.sh)
    if [ -f "$out/$name.stamp" ] && [ "$(cat "$out/$name.stamp")" = "$stamp" ] && [ -f "$out/$name.result" ]; then
        cat "$out/$name.result"
        return
    fi
    if ! yosys -q -l "$out/$name.yosys.log" -p "read_verilog $files; $chparam synth_ecp5 -nowidelut -top $unit -json $out/$name.json" > /dev/null 2>&1; then
        echo "FAIL ooc_$name: synthesis failed" | tee "$out/$name.result"
        return
    fi
    for seed in 1 2 3; do
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $seed \
            --freq "$target" --json "$out/$name.json" --report "$out/${name}_seed$seed.json" \
            --log "$out/${name}_seed$seed.log" > /dev/null 2>&1 &
    done
    wait
    python3 - "$out" "$name" "$target" > "$out/$name.result" <<'PY'
import json, sys
out, name, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
results = []
util = {}
for seed in (1, 2, 3):
    try:
        report = json.load(open(f"{out}/{name}_seed{seed}.json"))
    except (OSError, ValueError):
        results.append((seed, None))
        continue
    fmax = min((clock["achieved"] for clock in report["fmax"].values()), default=None)
    results.append((seed, fmax))
    util = report.get("utilization", {})
cells = ", ".join(f"{kind} {util[kind]['used']}" for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D") if kind in util)
figures = " / ".join("none" if fmax is None else f"{fmax:.1f}" for _, fmax in results)
worst = min((fmax for _, fmax in results if fmax is not None), default=0)
missing = any(fmax is None for _, fmax in results)
verdict = "PASS" if worst >= target and not missing else "FAIL"
print(f"{verdict} ooc_{name}: worst clock per seed {figures} MHz against {target:.0f} MHz; {cells}")
PY
    echo "$stamp" > "$out/$name.stamp"
    cat "$out/$name.result"
}

echo "$units" | while IFS=: read -r unit parameter target; do
    run_unit "$unit" "$parameter" "$target"
done
