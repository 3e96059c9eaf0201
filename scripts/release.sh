#!/bin/sh
# release runs outside CI: place and route on the committed seed and three
# others, the checks of scripts/pnr.sh on each, and the bitstream pack
# The release needs the committed seed and at least one other to pass every
# check; all four are reported. RELEASE_REPORT_ONLY=1 judges the results in
# build/pnr without running anything.
set -u
cd "$(dirname "$0")/.."
committed=1
others="2 3 4"
mkdir -p build/release

if [ "${RELEASE_REPORT_ONLY:-0}" != 1 ]; then
    synth_stamp=$(scripts/stage_stamp.sh $(scripts/rtl_files.sh) scripts/synth.sh scripts/flow.env)
    if [ ! -f build/synth/stamp ] || [ "$(cat build/synth/stamp)" != "$synth_stamp" ]; then
        scripts/synth.sh || exit 1
        echo "$synth_stamp" > build/synth/stamp
    fi

    for seed in $committed $others; do
        scripts/pnr.sh "$seed" > "build/release/seed$seed.txt" 2>&1 &
    done
    wait
fi

passed=""
for seed in $committed $others; do
    echo "== seed $seed"
    cat "build/release/seed$seed.txt" 2>/dev/null || echo "FAIL seed $seed: no result"
    [ "$(cat build/pnr/seed$seed/status 2>/dev/null)" = 0 ] && passed="$passed $seed"
done

other_passed=""
for seed in $others; do
    case " $passed " in *" $seed "*) other_passed="$other_passed $seed" ;; esac
done
case " $passed " in
    *" $committed "*)
        if [ -n "$other_passed" ]; then
            echo "PASS release: committed seed $committed and seed(s)$other_passed pass every check"
            exit 0
        fi
        echo "FAIL release: committed seed $committed passes, none of seeds $others does"
        exit 1 ;;
esac
echo "FAIL release: committed seed $committed does not pass every check (passing:${passed:- none})"
exit 1
