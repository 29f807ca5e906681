#!/bin/bash
# Layout sign-off
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-4}
mkdir -p build/signoff-logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff-logs/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s"
  fi
  grep -E '^(PASS|FAIL|INFO|SIGNOFF|RESET_X|SCAN)' "$log" | tail -30 | sed 's/^/   | /'
}

# Run the sign-off command on the whole design (SIGNOFF_ARGS=--record renews runs/signoff.csv)
# Only SIGNOFF PASS counts here, although the command itself exits 0 with items open.
signed_off() {
  signoff run signoff/hagfish_chr.toml -j "$cores" ${SIGNOFF_ARGS:-} | tee build/signoff-logs/verdict.txt
  [ "${PIPESTATUS[0]}" -eq 0 ] && tail -1 build/signoff-logs/verdict.txt | grep -q '^SIGNOFF PASS'
}
step signoff signed_off

# Run the project's own checks
step scan-shift make --no-print-directory scan-shift
step reset-x make --no-print-directory reset-x
step clock-tree make --no-print-directory pnr-check-clock
step clock-slew make --no-print-directory pnr-check-clock-slew
step constraints make --no-print-directory pnr-check-constraints
step cells make --no-print-directory pnr-check-cells

# Build the hand-off views from the same layout and check the timing models
step handoff make --no-print-directory handoff

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
