#!/bin/sh
# accuracy run on the model, through the port words with tone calibration,
# and on the two planted copies, which must fail
set -u
cd "$(dirname "$0")/.."
out=build/accuracy
mkdir -p "$out"
command -v python3 > /dev/null || { echo "FAIL accuracy: python3 not found"; exit 1; }

run() {
    name=$1
    shift
    python3 -m model.accuracy "$@" > "$out/$name.txt" 2>&1
    echo "exit $?" >> "$out/$name.txt"
}
run ideal &
run ports --path ports &
run plant_truncate --plant truncate &
run plant_late --plant late &
wait

status=0
for name in ideal ports; do
    cat "$out/$name.txt"
    if grep -q "^exit 0$" "$out/$name.txt" && grep -q "^accuracy: PASS$" "$out/$name.txt"; then
        echo "PASS accuracy_$name"
    else
        echo "FAIL accuracy_$name: $(grep "^accuracy:\|Error" "$out/$name.txt" | tail -1)"
        status=1
    fi
done
for name in plant_truncate plant_late; do
    if grep -q "^exit 1$" "$out/$name.txt" && grep -q "^accuracy: FAIL at" "$out/$name.txt"; then
        echo "PASS accuracy_$name: $(grep "^accuracy:" "$out/$name.txt")"
    else
        echo "FAIL accuracy_$name: the planted copy was not caught ($(tail -1 "$out/$name.txt"))"
        status=1
    fi
done
exit $status
