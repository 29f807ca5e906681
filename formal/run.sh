#!/bin/bash
# Return buffer proof
set -u
cd "$(dirname "$0")/.."
work=build/formal
rm -rf "$work"
mkdir -p "$work"

# copy the channel unit with its properties included
make_copy() {
    sed 's|^endmodule|`include "channel_props.vh"\nendmodule|' rtl/hc_channel.v > "$1/hc_channel.v"
    cp formal/stubs.v formal/channel_props.vh formal/channel.sby "$1/"
}

make_copy "$work"
echo "formal: proving the return buffer rules, log in $work/prove.log"
(cd "$work" && sby -f channel.sby prove > prove.log 2>&1)
prove=$?
grep -E "summary|DONE" "$work/prove.log" | tail -3

echo "formal: reaching the cover points, log in $work/cover.log"
(cd "$work" && sby -f channel.sby cover > cover.log 2>&1)
cover=$?
grep -E "reached cover|DONE" "$work/cover.log" | tail -5

# loosen the room rule by one, which must fail
mkdir -p "$work/loose"
make_copy "$work/loose"
sed -i 's|busy_count}) < ENTRIES)|busy_count}) <= ENTRIES)|' "$work/loose/hc_channel.v"
grep -q 'busy_count}) <= ENTRIES)' "$work/loose/hc_channel.v" || { echo "formal: room rule not found"; exit 1; }
echo "formal: proving a copy with the room rule loosened, which must fail"
(cd "$work/loose" && sby -f channel.sby prove > prove.log 2>&1)
loose=$?
grep -E "Assert failed|DONE" "$work/loose/prove.log" | tail -2

if [ $prove -eq 0 ] && [ $cover -eq 0 ] && [ $loose -ne 0 ]; then
    echo "FORMAL PASS"
else
    echo "FORMAL FAIL (prove $prove, cover $cover, loosened copy $loose)"
    exit 1
fi
