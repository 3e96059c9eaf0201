#!/bin/sh
# Murphi models: each must finish without error inside five minutes, and each
# planted variant must be caught
set -u
cd "$(dirname "$0")/.."
work=build/murphi
mkdir -p "$work"
command -v rumur > /dev/null || { echo "FAIL model: rumur is not installed (apt-get install rumur)"; exit 1; }
command -v gcc > /dev/null || { echo "FAIL model: gcc is not installed"; exit 1; }
failures=0

verify() {
    name=$1
    source=$2
    want=$3
    options=$4
    rumur --threads 4 $options --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 \
        && gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.gcc.log" 2>&1
    if [ $? -ne 0 ]; then
        echo "FAIL $name: did not build"
        failures=$((failures + 1))
        return
    fi
    start=$(date +%s)
    timeout 300 "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E "^[[:space:]]*[0-9]+ states" "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ $status -eq 124 ]; then
        echo "FAIL $name: still running after 300 s"
        failures=$((failures + 1))
    elif [ "$want" = pass ] && [ $status -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
        echo "PASS $name: no error, $states, ${seconds} s"
    elif [ "$want" = fail ] && grep -q "error(s) found" "$work/$name.log"; then
        echo "PASS $name: planted fault caught ($(grep -m1 -E 'Assertion failed|Invariant|deadlock|liveness' "$work/$name.log" | sed 's/^[[:space:]]*//'))"
    else
        echo "FAIL $name: expected $want, exit $status (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

verify history_order murphi/history_order.m pass ""
verify accumulator_rmw murphi/accumulator_rmw.m pass "--deadlock-detection stuck"

# planted faults
sed '/the clear handshake holds the track side too/,/^  end;$/d' murphi/history_order.m > "$work/history_order_no_abort.m"
verify history_order_no_abort "$work/history_order_no_abort.m" fail ""
sed 's/^  TAPS: 5; .*/  TAPS: 3;/' murphi/accumulator_rmw.m > "$work/accumulator_rmw_short.m"
verify accumulator_rmw_short "$work/accumulator_rmw_short.m" fail "--deadlock-detection stuck"

exit $failures
