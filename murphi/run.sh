#!/bin/bash
# Protocol model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/hagfish-build/murphi}
threads=${MODEL_THREADS:-8}
limit=300
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool: $tool (apt-get install -y rumur)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# run NAME MODEL DEADLOCK EXPECT [SED...]
# EXPECT is "pass" or the message that the counterexample must end with.
run() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local source=$build/$name.m log=$build/$name.log

  echo "== $name: $model.m, expecting $expect"
  cp "$here/$model.m" "$source" || return 1
  for edit in "$@"; do
    sed -i "$edit" "$source" || return 1
  done

  if ! rumur --threads $threads --pack-state off --deadlock-detection "$deadlock" \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier"
    tail -5 "$build/$name.rumur.log"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread 2> "$build/$name.cc.log"; then
    echo "FAIL $name: the verifier does not compile"
    tail -5 "$build/$name.cc.log"
    return 1
  fi

  local start=$SECONDS status
  timeout $limit "$build/$name" > "$log" 2>&1
  status=$?
  local states
  states=$(grep -E '^\s+[0-9]+ states, ' "$log" | tail -1 | sed -E 's/^\s+//')
  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    return 1
  fi
  echo "   $states ($((SECONDS - start)) s wall)"

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "   PASS $name"
      return 0
    fi
    echo "FAIL $name: $(grep -A2 'error trace for' "$log" | tail -1 | sed -E 's/^\s+//')"
    echo "   trace in $log"
    return 1
  fi

  if [ $status -ne 0 ] && grep -A2 'error trace for' "$log" | grep -q "$expect"; then
    echo "   PASS $name: counterexample found as expected ($expect)"
    return 0
  fi
  echo "FAIL $name: the expected counterexample ($expect) was not found"
  return 1
}

# Decided rules: every check must hold
run link_fabric link stuck pass || failures=$((failures + 1))
run link_tracker link stuck pass \
  's/^  BURSTS: 2;/  BURSTS: 3;/' 's/^  SECOND_BURSTS: 1;/  SECOND_BURSTS: 0;/' \
  's/^  SHARED: 1;/  SHARED: 0;/' || failures=$((failures + 1))
run port port stuttering pass || failures=$((failures + 1))

# Rejected rules: each must still give its counterexample
run cex_no_reserved_entries link stuck deadlock \
  's/^  RESERVED: 1;/  RESERVED: 0;/' || failures=$((failures + 1))
run cex_tracker_join_any link stuck deadlock \
  's/^  BURSTS: 2;/  BURSTS: 3;/' 's/^  SECOND_BURSTS: 1;/  SECOND_BURSTS: 0;/' \
  's/^  SHARED: 1;/  SHARED: 0;/' 's/^  JOIN_ANY: 0;/  JOIN_ANY: 1;/' || failures=$((failures + 1))
run cex_apply_drain port stuttering deadlock \
  's/^  APPLY_RULE: 1;/  APPLY_RULE: 0;/' || failures=$((failures + 1))
run cex_apply_without_copy port stuttering 'hashed under two maps' \
  's/^  APPLY_RULE: 1;/  APPLY_RULE: 2;/' || failures=$((failures + 1))

# Seeded fault: both lanes load one crossbar register, and the lost read must be noticed
run cex_lanes_without_turn port stuttering deadlock \
  's/^  LANE_TURN: 1;/  LANE_TURN: 0;/' || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "MODEL FAIL: $failures run(s) failed"
  exit 1
fi
echo "MODEL PASS: 8 runs"
