#!/bin/bash
# Layout sign-off
# The sign-off command runs for hours on this design, so the project's own checks and the
# hand-off views run beside it, one after another, on the same routed layout, and their
# results are printed as soon as they end. The make target has built the layout first.
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-4}
logs=build/signoff-logs
mkdir -p $logs
rm -f $logs/*.result

# Run one step into its own log, print its result lines and note how it ended
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  local status
  if "$@" > "$log" 2>&1; then
    status=passed
  else
    status=FAILED
  fi
  {
    echo "== $name: $* $status in $((SECONDS - start)) s"
    grep -E '^(PASS|FAIL|INFO|SIGNOFF|RESET_X|SCAN)' "$log" | tail -30 | sed 's/^/   | /'
  } > $logs/$name.summary
  cat $logs/$name.summary
  echo $status > $logs/$name.result
}

# Run the sign-off command on the whole design (SIGNOFF_ARGS=--record renews runs/signoff.csv)
# Only SIGNOFF PASS counts here, although the command itself exits 0 with items open.
signed_off() {
  signoff run signoff/hagfish_chr.toml -j "$cores" ${SIGNOFF_ARGS:-} | tee $logs/verdict.txt
  [ "${PIPESTATUS[0]}" -eq 0 ] && tail -1 $logs/verdict.txt | grep -q '^SIGNOFF PASS'
}

# The project's own checks, then the hand-off views from the same layout
own_checks() {
  step scan-shift make --no-print-directory scan-shift
  step reset-x make --no-print-directory reset-x
  step clock-tree make --no-print-directory pnr-check-clock
  step clock-slew make --no-print-directory pnr-check-clock-slew
  step constraints make --no-print-directory pnr-check-constraints
  step cells make --no-print-directory pnr-check-cells
  step handoff make --no-print-directory handoff
}

steps="scan-shift reset-x clock-tree clock-slew constraints cells handoff signoff"
own_checks &
own=$!
step signoff signed_off
wait $own

# Every step must have ended with a result; one that left none failed
echo
passed=0
failed=0
failures=()
for name in $steps; do
  if [ "$(cat $logs/$name.result 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
for name in $steps; do
  cat $logs/$name.summary 2>/dev/null || echo "== $name: no result"
done
echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
