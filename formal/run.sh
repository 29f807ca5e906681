#!/bin/bash
# Return buffer proof
set -u
cd "$(dirname "$0")/.."
work=build/formal
rm -rf "$work"
mkdir -p "$work"

# copy the channel unit with its properties included
make_copy() {
    sed -e 's|^endmodule|`include "channel_props.vh"\nendmodule|' \
        -e 's|always @(posedge entry_clk\[entry\]) begin|always @(posedge clk) if (target[entry]) begin|' \
        rtl/hc_channel.v > "$1/hc_channel.v"
    grep -q 'if (target\[entry\]) begin' "$1/hc_channel.v" || { echo "formal: entry load not found"; exit 1; }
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

# prove a loosened copy, which must end in a counterexample to the given check
# An exit code alone also covers a syntax or solver error, so the log must name the
# failed assertion and the engine must have written its trace.
prove_loose() {
    local name=$1 edit=$2 changed=$3 check=$4 drop=${5:-}
    local dir="$work/$name"
    local line
    mkdir -p "$dir"
    make_copy "$dir"
    sed -i "$edit" "$dir/hc_channel.v"
    grep -q -F "$changed" "$dir/hc_channel.v" || { echo "formal: $name edit not applied"; return 1; }
    if [ -n "$drop" ]; then
        sed -i "/$drop/d" "$dir/channel_props.vh"
    fi
    line=$(grep -n -F "$check" "$dir/channel_props.vh" | head -1 | cut -d: -f1)
    [ -n "$line" ] || { echo "formal: check '$check' not found"; return 1; }
    echo "formal: proving the $name copy, which must fail at channel_props.vh:$line"
    (cd "$dir" && sby -f channel.sby prove > prove.log 2>&1)
    grep -E "Assert failed|DONE" "$dir/prove.log" | tail -2
    grep -q "DONE (FAIL, rc=2)" "$dir/prove.log" || return 1
    grep -q "basecase: .*Assert failed in hc_channel: channel_props.vh:$line\." "$dir/prove.log" || return 1
    ls "$dir"/channel_prove/engine_0/trace*.vcd > /dev/null 2>&1 || return 1
}

# allow one beat more than the room rule
prove_loose loose_room 's|busy_count}) < ENTRIES)|busy_count}) <= ENTRIES)|' 'busy_count}) <= ENTRIES)' \
    'assert ({1'"'"'b0, credits_out} + busy_wide <= ENTRIES);'
room=$?

# turn the new-head priority back on after any cycle without a new head beat
# The copy drops the pass count check, which fails first, so the trace shows a long wait.
prove_loose loose_priority 's|end else if (!head_waiting) begin|end else if (!head_new) begin|' 'end else if (!head_new) begin' \
    'assert (head_wait[n] <= 3'"'"'d3);' 'assert (passes_seen\[n\] <= pass_count);'
priority=$?

if [ $prove -eq 0 ] && [ $cover -eq 0 ] && [ $room -eq 0 ] && [ $priority -eq 0 ]; then
    echo "FORMAL PASS"
else
    echo "FORMAL FAIL (prove $prove, cover $cover, loosened room rule $room, loosened priority $priority)"
    exit 1
fi
