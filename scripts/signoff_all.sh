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

# SIGNOFF_RECORD=1 writes the runs' figures to runs/signoff.csv
record=${SIGNOFF_RECORD:+--record}

# partition to GDS and its views, and its sign-off beside the top's flow
step build_chan make final-rdc_chan
step signoff_chan signoff run signoff/rdc_chan.toml $record &
chan_signoff_pid=$!

# the partition's own checks, once its sign-off has ended
partition_checks() {
  step clock_tree_rdc_chan make check-clock-tree-rdc_chan
  step vt_share_rdc_chan make check-vt-share-rdc_chan
  step layout_rdc_chan make check-layout-rdc_chan
  step scan_rdc_chan make sim-scan-rdc_chan
  step reset_x make sim-reset-x

  # each own check fails on its damaged input
  step clock_tree_damaged make check-clock-tree-damaged
  step vt_share_damaged make check-vt-share-damaged
  step scan_damaged_rdc_chan make sim-scan-rdc_chan-damaged
  step reset_x_damaged make sim-reset-x-damaged
}

# The top's sign-off starts once the partition's has ended: its levels check needs the
# partition's verdict on the same GDS, and its power counts each partition with the figure of
# the partition's own run. Started beside it on N03E, the top's run found neither: levels
# failed, and power read 84.5 mW, where N03D's run, after the partition's, read 146.8 mW.
step build_top make final-rdc_top
wait $chan_signoff_pid
partition_checks &
partition_pid=$!
step signoff_top signoff run signoff/rdc_top.toml $record
wait $partition_pid

# flat timing over both sign-off netlists and their extraction; the top's clock tree check
# reads the partitions' registers from its sessions
step flat_timing make flat-timing
step flat_timing_damaged make flat-timing-damaged
step clock_tree_rdc_top make check-clock-tree-rdc_top
step clock_tree_top_damaged make check-clock-tree-top-damaged
step vt_share_rdc_top make check-vt-share-rdc_top
step layout_rdc_top make check-layout-rdc_top
# the damaged copy is the top's layout with a partition moved
step layout_damaged make check-layout-damaged
step scan_rdc_top make sim-scan-rdc_top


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
