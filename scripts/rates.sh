#!/bin/sh
# Full-rate pin-level run: loop time, report latency and traffic over one superframe
# Usage: scripts/rates.sh [case] [--label name] [--slides-allowed] [--check folder]
# The default case is worst_loop, in which every occasion after the warm-up
# must rebuild in the model. --check repeats only the checks on the logs of an
# earlier run.
# TOP_JOBS sets the Verilator build jobs (2 when unset), RATES_LIMIT the wall
# time of the simulation in seconds, RATES_HOST_WRITES the table writes made
# before the superframe phase (1,000) and RATES_WINDOW the first slot of the
# measured superframe.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

name=worst_loop
label=
slides=no
check=
while [ $# -gt 0 ]; do
    case $1 in
        --label) label=${2:-}; shift 2 ;;
        --slides-allowed) slides=yes; shift ;;
        --check) check=${2:-}; shift 2 ;;
        *) name=$1; shift ;;
    esac
done
[ -n "$label" ] || label=rates_$name

fail() {
    echo "FAIL $label: $1"
    exit 1
}

for tool in verilator python3 timeout make g++ awk; do
    command -v $tool > /dev/null || fail "$tool not found"
done

out=$root/build/top/$label
[ -z "$check" ] || out=$check
work=$out/obj
description=tests/cases/top/$name.case

if [ -z "$check" ]; then
    [ -f "$description" ] || fail "no case description $description"
    mkdir -p "$work/sim"

    # The port drivers must hold about 8.7 million words each for two
    # superframes and the lead frame, so the build uses a copy of the driver
    # with a deeper word store, and the SDRAM model copy that run.sh uses.
    binary=$work/tb_receiver_top
    if [ -x "$binary" ] && [ -z "$(find rtl tests/sim tests/top -name '*.v' -newer "$binary")" ]; then
        echo "build of $(date -r "$binary" '+%H:%M') is current"
    else
        sed "s/= 8'bz;/= 8'bx;/" tests/sim/sdram_model.v > "$work/sim/sdram_model.v"
        sed "s/MAX_WORDS = 4194304/MAX_WORDS = 16777216/" tests/sim/lvds_driver.v > "$work/sim/lvds_driver.v"
        grep -q "MAX_WORDS = 16777216" "$work/sim/lvds_driver.v" || fail "lvds_driver.v has no MAX_WORDS to raise"
        timeout 1200 verilator --binary --timing -j "${TOP_JOBS:-2}" -MAKEFLAGS "OPT_FAST=-O2" -Wno-fatal +define+RATE_MONITOR \
            -Itests/sim --top-module tb_receiver_top -Mdir "$work" -o tb_receiver_top \
            tests/top/tb_receiver_top.v tests/top/rate_monitor.v tests/sim/ecp5_models.v "$work/sim/lvds_driver.v" \
            tests/sim/spi_host.v tests/sim/mdio_phy.v "$work/sim/sdram_model.v" tests/sim/top_rgmii_monitor.v \
            rtl/*/*.v > "$out/build.log" 2>&1 \
            || { grep "%Error" "$out/build.log" | head -5; fail "Verilator build failed"; }
    fi

    # case expansion, done again only when the case or the model changed
    stamp=$(scripts/stage_stamp.sh "$description" model/*.py tests/top/prepare_case.py)
    if [ -f "$out/tables_full.txt" ] && [ "$(cat "$out/expansion.stamp" 2> /dev/null)" = "$stamp" ]; then
        echo "expansion of $name is current"
    else
        rm -f "$out/expansion.stamp"
        python3 tests/top/prepare_case.py "$description" --out "$out" > "$out/prepare.log" 2>&1 \
            || { tail -5 "$out/prepare.log"; fail "case expansion failed"; }
        cat "$out/prepare.log"
        mv "$out/tables.txt" "$out/tables_full.txt"
        echo "$stamp" > "$out/expansion.stamp"
    fi

    # Table split. The host writes the roots, the window starts and the cells
    # of the slots that come first, as many as fit before the superframe
    # phase is taken; rate_monitor writes the rest after it.
    python3 - "$out" "${RATES_HOST_WRITES:-1000}" << 'EOF' || fail "table split failed"
import json
import sys
out = sys.argv[1]
count = int(sys.argv[2])
first_slot = json.load(open(f"{out}/registers.json"))["first_cut_slot"]
lines = open(f"{out}/tables_full.txt").read().split("\n")
header, body = lines[0], [line for line in lines[1:] if line]
if body[-1] != "ffffffff ffffffff":
    sys.exit("tables_full.txt has no end line")
writes = body[:-1]
cells = [line for line in writes if 0x1000 <= int(line.split()[0], 16) < 0x1800]
others = [line for line in writes if line not in cells]
cells.sort(key=lambda line: ((int(line.split()[0], 16) - 0x1000) // 32 - first_slot) % 60)
host = others + cells[:count - len(others)]
late = cells[count - len(others):]
for path, part in (("tables.txt", host), ("tables_late.txt", late)):
    with open(f"{out}/{path}", "w") as handle:
        handle.write(header + "\n" + "".join(line + "\n" for line in part) + "ffffffff ffffffff\n")
print(f"tables: {len(host)} writes by the host before the phase, {len(late)} after it")
EOF

    first_sample=$(awk '{print $1}' "$out/span.txt")
    samples=$(awk '{print $2}' "$out/span.txt")
    base=$(sed 's/.*--superframe-base \([0-9]*\).*/\1/' "$out/compare_args.txt")
    first_slot=$(python3 -c "import json; print(json.load(open('$out/registers.json'))['first_cut_slot'])")
    last_slot=$(( (first_sample + samples) / 15360 - 1 ))
    window=${RATES_WINDOW:-$(( (first_slot + 12 + 59) / 60 * 60 ))}

    # simulation
    rm -f "$out/frames_received.hex" "$out/rates.txt"
    limit=${RATES_LIMIT:-3600}
    start=$(date +%s)
    # shellcheck disable=SC2046
    timeout "$limit" "$work/tb_receiver_top" +case_dir="$out" $(cat "$out/plusargs.txt") \
        +rgmii_log="$out/frames_received.hex" +rate_log="$out/rates.txt" +rate_late_tables="$out/tables_late.txt" \
        +rate_first_sample="$first_sample" +rate_first_slot="$first_slot" +rate_last_slot="$last_slot" \
        +rate_window="$window" +rate_sf_base="$base" > "$out/sim.log" 2>&1
    code=$?
    echo "simulation: exit code $code after $(( $(date +%s) - start )) s" > "$out/run.txt"
fi
cat "$out/run.txt" 2> /dev/null || fail "no simulation record in $out"
code=$(sed 's/.*exit code \([0-9]*\).*/\1/' "$out/run.txt")
grep "^TB \|^RATE \|RGMII FAULT\|SDRAM VIOLATION" "$out/sim.log" | grep -v "^TB [0-9]* us:" | head -60

# every failure reason, the first one is reported
reasons=""
note() {
    [ -n "$reasons" ] || reasons=$1
}
[ "$code" -eq 124 ] && note "simulation still running at the wall-time limit"
error=$(grep -m1 "^TB ERROR\|^TB TIMEOUT\|SDRAM VIOLATION\|RGMII FAULT" "$out/sim.log") && note "$error"
[ "$code" -eq 0 ] || note "simulation exit code $code (see $out/sim.log)"
done_line=$(grep "^TB DONE" "$out/sim.log") || note "simulation ended without its summary"
for field in bad_frames error_frames miso_errors stream_errors; do
    echo "$done_line" | grep -q " $field=0\( \|$\)" || note "$field is not zero"
done

# records against the model, and every occasion rebuilt in the model
if [ -f "$out/frames_received.hex" ]; then
    # shellcheck disable=SC2046
    python3 tests/top/compare_reports.py "$out/expected.txt" "$out/frames_received.hex" \
        --span $(cat "$out/span.txt") $(cat "$out/compare_args.txt") > "$out/compare.log" 2>&1 \
        || note "reports differ from the model"
    tail -3 "$out/compare.log"
else
    note "no frame log"
fi
# Every occasion from each UE's seventh on must rebuild in the model; the
# delay loop is still settling before that. The UE is bits 31:24 of the
# first word, the flags bits 23:16, and rebuilt is flag bit 1.
rebuilt=$(awk '{ seen[substr($1, 1, 2)]++ }
    index("2367abef", substr($1, 4, 1)) > 0 { n++ }
    seen[substr($1, 1, 2)] > 6 { late++; if (index("2367abef", substr($1, 4, 1)) == 0) slid++ }
    END { print n + 0, NR, late + 0, slid + 0 }' "$out/expected.txt")
set -- $rebuilt
echo "model: $1 of $2 occasions rebuild, $(( $3 - $4 )) of the $3 from each UE's seventh on"
[ $slides = yes ] || [ "$4" = 0 ] || note "$4 occasions from a UE's seventh on slide in the model"

# figures against their bounds: the targets with 0.05 % on the port rates
# and 1 % on the loop, whose edges of the window cut a few bursts
figure() {
    value=$(grep "^RATE $1 " "$out/sim.log" | awk '{print $3}')
    case $value in
        ''|-*|*[!0-9.]*) note "no figure for $1"; printf '%-20s %12s\n' "$1" missing; return ;;
    esac
    awk -v v="$value" -v low="$2" -v high="$3" 'BEGIN { exit !(v >= low && v <= high) }' \
        || note "$1 is $value, outside $2 to $3"
    printf '%-20s %12s %12s %12s\n' "$1" "$value" "$2" "$3"
}
printf '%-20s %12s %12s %12s\n' figure measured low high
for port in 0 1 2 3; do
    figure port${port}_msps 30.7046 30.7354
done
figure occasions_per_s 63360 64640
figure sdram_write_mbs 64.88 66.19
figure sdram_read_mbs 194.64 198.57
figure records_per_s 63360 64640
figure frames_per_s 2000 64000
figure latency_worst_us 0 1000
figure late_records 0 0
dropped=$(grep "^RATE dropped " "$out/sim.log") || note "no drop counters"
echo "$dropped" | grep -q "alloc=0 unreported=0 scheduler=0 report=0 stale_reads=0 cut_writes=0 stale_commands=0" \
    || note "a drop counter is not zero: ${dropped#RATE dropped }"
[ -z "$reasons" ] || fail "$reasons"
echo "PASS $label"
