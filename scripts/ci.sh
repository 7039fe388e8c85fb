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

# Slack at both corners after the timing repair, after the spares and after
# the ring ECO, and the violations of both detailed routes and of the spare
# and ECO routing. A slack row of signoff/pending lets a miss stand down to
# the figure that it gives.
layout_gate() {
  local eco_log=$build/eco/eco.log
  local spare_log=$build/spare/final.log
  local ring_log=$build/ring/layout/final.log
  local route_log=$build/route/route.log
  test -f "$eco_log" -a -f "$route_log" -a -f "$spare_log" -a -f "$ring_log" \
    || { echo "no repair, route, spare or ring ECO log"; return 1; }
  make -s slack_gate
  local slack=$?
  local router=0
  local stage
  for stage in route eco; do
    local violations
    violations=$(grep 'Number of violations' "$build/$stage/$stage.log" | tail -1 | grep -oE '[0-9]+' | tail -1)
    echo "router violations, $stage: ${violations:-unknown}"
    if [ "${violations:-1}" -ne 0 ] || [ -s "$build/$stage/drc.rpt" ]; then
      router=1
    fi
  done
  # The spare routing runs on a scratch copy, whose own markers at the joined
  # clock pins are not faults; the stage fails on any other.
  tail -1 "$build/spare/markers.log"
  grep -q '^spare_markers: 0 markers' <(tail -1 "$build/spare/markers.log") || router=1
  # The ring ECO's splice stops on any marker of its scratch route.
  grep '^ring_splice' "$build/ring/layout/splice.log" || router=1
  grep -q 'no router marker' "$build/ring/layout/splice.log" || router=1
  [ "$slack" -eq 0 ] && [ "$router" -eq 0 ]
}

# The configuration of release 2.2 reads the patched copies of rtl/ and tb/,
# so they are made before sign-off's functional checks start beside the flow.
step sources     make ring_sources
signoff run "$config" --only lock,design,bench,coverage,mutants --out "$out/signoff" -j 4 \
  > "$out/signoff.log" 2>&1 &
signoff_job=$!

step model       python3 model/test_model.py
step lanebench   make lane_bench
step flow        make synth floorplan place cts global_route route final eco gds spares spare_gds \
                   ring_sources ring_synth ring_eco ring_gds
step layout      layout_gate
start early      signoff run "$config" --early $build/place/$design.def --out "$out/early" -j 4
step floorplan   make check_floorplan
step checks      make -k -j 3 checks
step selftests   make -k -j 3 checks_selftest check_floorplan_selftest ring_bench_fault slack_gate_selftest
finish early

echo "ci: step signoff"
wait "$signoff_job"
count signoff $?

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
