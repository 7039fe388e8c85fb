#!/usr/bin/env bash
# ============================================================================
# ci.sh    Steps of the test command, with a closing count
# ============================================================================

set -uo pipefail
config=$1
out=$2
design=organetto_tq
build=build/flow
mkdir -p "$out"
passed=0
failed=0
failures=()
declare -A background

count() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "ci: step $name"
  "$@" > "$out/$name.log" 2>&1
  count "$name" $?
}

# A step in the background, counted when finish is called
start() {
  local name=$1
  shift
  echo "ci: step $name, in the background"
  "$@" > "$out/$name.log" 2>&1 &
  background[$name]=$!
}

finish() {
  local name=$1
  wait "${background[$name]}"
  count "$name" $?
}

# Slack at both corners after the timing repair of the ECO layout, and the
# violations of every detailed route. A listed slack item lets a miss pass,
# with its figures still printed.
layout_gate() {
  local repair_log=$build/rounding/final/rounding_repair.log
  test -f "$repair_log" || { echo "no repair log of the ECO"; return 1; }
  awk '/^repaired: (slow|fast) corner, (max|min) paths/ { corner = $2 " " $4; next }
       corner && NF == 0 { corner = "" }
       corner && $NF ~ /^-?[0-9.]+$/ { slack = $NF; $NF = ""; print corner ", " $0 slack; if (slack < 0) bad = 1 }
       END { exit bad }' "$repair_log"
  local slack=$?
  local router=0
  local log
  for log in route/route.log eco/eco.log rounding/layout/rounding_eco.log rounding/final/rounding_repair.log; do
    local violations
    test -f "$build/$log" || { echo "no log $log"; router=1; continue; }
    violations=$(grep 'Number of violations' "$build/$log" | tail -1 | grep -oE '[0-9]+' | tail -1)
    echo "router violations, $log: ${violations:-unknown}"
    if [ "${violations:-1}" -ne 0 ] || [ -s "$(dirname "$build/$log")/drc.rpt" ]; then
      router=1
    fi
  done
  if [ "$slack" -ne 0 ] && grep -Eq "^${design}:slack([[:space:]]|$)" signoff/pending; then
    echo "negative slack, listed in signoff/pending as ${design}:slack"
    slack=0
  fi
  [ "$slack" -eq 0 ] && [ "$router" -eq 0 ]
}

# Sign-off's functional checks on the patched sources, beside the flow
step sources     make rounding_sources
signoff run "$config" --only lock,design,bench,coverage,mutants --out "$out/signoff" -j 4 \
  > "$out/signoff.log" 2>&1 &
signoff_job=$!

step model       python3 model/test_model.py
step flow        make synth floorplan place cts global_route route final eco gds
step eco         make rounding_synth rounding_eco rounding_repair rounding_gds
step layout      layout_gate
start early      signoff run "$config" --early $build/rounding/final/$design.def --out "$out/early" -j 4
step checks      make -k checks_rounding
step selftests   make -k checks_rounding_selftest
finish early

echo "ci: step signoff"
wait "$signoff_job"
count signoff $?

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
