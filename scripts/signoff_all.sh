#!/usr/bin/env bash
# every level from its sources to GDS, the sign-off command on each, then the project's own
# layout, simulation and flat timing checks; keeps going after a failure and ends on a count line
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "ok $((SECONDS - start))" > "$log_dir/$name.result"
  else
    echo "FAILED $((SECONDS - start))" > "$log_dir/$name.result"
  fi
}

# partition to GDS and its views, then its sign-off beside the top's flow
step build_chan make final-rdc_chan
step signoff_chan signoff run signoff/rdc_chan.toml &
chan_pid=$!
step build_top make final-rdc_top
wait $chan_pid
step signoff_top signoff run signoff/rdc_top.toml

# own checks on the routed levels and the sign-off netlists
for level in rdc_chan rdc_top; do
  step clock_tree_$level make check-clock-tree-$level
  step vt_share_$level make check-vt-share-$level
  step layout_$level make check-layout-$level
  step scan_$level make sim-scan-$level
done
step reset_x make sim-reset-x
step flat_timing make flat-timing

passed=0
failed=0
for result in "$log_dir"/*.result; do
  name=$(basename "$result" .result)
  echo "== $name: $(cat "$result")"
  grep -E "^SIGNOFF " "$log_dir/$name.log" | sed 's/^/   | /'
  if grep -q "^ok" "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo
echo "$passed passed, $failed failed"
((failed == 0))
