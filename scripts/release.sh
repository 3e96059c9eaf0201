#!/bin/sh
# release runs outside CI: place and route on the committed seed and three
# others, crossing check on each, and the bitstream pack
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
status=0

synth_stamp=$(scripts/stage_stamp.sh $(scripts/rtl_files.sh) scripts/synth.sh)
if [ ! -f build/synth/stamp ] || [ "$(cat build/synth/stamp)" != "$synth_stamp" ]; then
    scripts/synth.sh || exit 1
    echo "$synth_stamp" > build/synth/stamp
fi

for seed in 1 2 3 4; do
    scripts/pnr.sh "$seed" > "build/release/seed$seed.txt" 2>&1 &
done
wait

for seed in 1 2 3 4; do
    echo "== seed $seed"
    cat "build/release/seed$seed.txt"
    [ "$(cat build/pnr/seed$seed/status 2>/dev/null)" = 0 ] || status=1
done
exit $status
