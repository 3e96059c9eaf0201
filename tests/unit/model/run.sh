#!/bin/sh
# model self-tests
set -u
cd "$(dirname "$0")/../../.."
work=build/model
mkdir -p "$work"

if ! command -v python3 > /dev/null 2>&1; then
    echo "FAIL model_tests: python3 not found"
    exit 1
fi

python3 tests/unit/model/test_model.py > "$work/unit.log" 2> "$work/unit.err"
status=$?
cat "$work/unit.log"
passed=$(grep -c '^PASS ' "$work/unit.log")
failed=$(grep -c '^FAIL ' "$work/unit.log")
other=$(grep -vc '^\(PASS\|FAIL\) ' "$work/unit.log")

# a crash before the first test, or a line we do not understand, is a failure
if [ $status -ne 0 ] || [ "$failed" -ne 0 ] || [ "$other" -ne 0 ] || [ "$passed" -lt 1 ]; then
    [ -s "$work/unit.err" ] && cat "$work/unit.err"
    echo "FAIL model_tests: exit $status, $passed passed, $failed failed, $other unparsed lines"
    exit 1
fi
echo "PASS model_tests ($passed checks)"
