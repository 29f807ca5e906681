#!/bin/bash
# Landing checks, each reported as it runs
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# Check the bench, the limits, the mutants and, from RTL freeze on, coverage
step bench signoff run signoff/hagfish_chr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench

# Prove the return buffer rules on the channel unit
step formal make --no-print-directory formal

# Build the placed design and hold it to the floorplan
step synthesis make --no-print-directory synth
step placement make --no-print-directory place
step floorplan make --no-print-directory check-floorplan
step placed-design make --no-print-directory check-placed
step equivalence make --no-print-directory equiv-placed
step early make --no-print-directory early
step reset-x make --no-print-directory reset-x
step documents make --no-print-directory docs

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
