#!/usr/bin/env bash
# runs every landing check in two lanes side by side, keeps going after a failure,
# and ends on a count line
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "ok $((SECONDS - start))" > "build/ci/$name.result"
  else
    echo "FAILED $((SECONDS - start))" > "build/ci/$name.result"
  fi
}

# bench, coverage and mutants of the sources
bench_lane() {
  step lock signoff lock
  step bench_top signoff run signoff/rdc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
  step bench_chan signoff run signoff/rdc_chan.toml --only lock,design,bench,coverage --out build/ci/signoff_chan
  step latency_bound make sim-monitors
  step latency_bound_damaged make sim-monitors-damaged
  step timeout_damaged make sim-timeout-damaged
}

# the flow through global placement of the partition, the top's netlist, constraints and floorplan
flow_lane() {
  step place_chan make ci-place
  step reset_x make sim-reset-x
  step reset_x_damaged make sim-reset-x-damaged
  step early_chan signoff run signoff/rdc_chan.toml --early build/rdc_chan/gpl.odb
  step floorplan_chan make check-floorplan
  step floorplan_damaged make check-floorplan-damaged
  step synth_top make synth-rdc_top
  # the top's constraints read the partition's register arrival, which the views step writes
  step floorplan_top make ci-floorplan-top
  step early_top signoff run signoff/rdc_top.toml --early build/rdc_top/synth.v
  step gated_share make ci-gated-share
  step gated_share_damaged make check-gated-share-damaged
}

bench_lane &
bench_pid=$!
flow_lane &
flow_pid=$!
wait $bench_pid $flow_pid

passed=0
failed=0
names=(lock bench_top bench_chan latency_bound latency_bound_damaged timeout_damaged place_chan reset_x reset_x_damaged early_chan floorplan_chan floorplan_damaged synth_top early_top floorplan_top gated_share gated_share_damaged)
for name in "${names[@]}"; do
  result=$(cat "build/ci/$name.result" 2>/dev/null || echo "FAILED 0 (no result)")
  echo "== $name: $result"
  if [[ $result == ok* ]]; then
    passed=$((passed + 1))
    grep -E "^(SIGNOFF|PASS|FAIL|OPEN) " "build/ci/$name.log" | sed 's/^/   | /' | head -20
  else
    failed=$((failed + 1))
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
done

echo
echo "$passed passed, $failed failed"
((failed == 0))
