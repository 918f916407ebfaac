#!/usr/bin/env bash
# runs every landing check, keeps going after a failure, and ends on a count line
set -uo pipefail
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
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   ok ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

step lock signoff lock
step bench_top signoff run signoff/rdc_top.toml --only lock,design,bench,mutants --out build/ci/signoff_top
step bench_chan signoff run signoff/rdc_chan.toml --only lock,design,bench --out build/ci/signoff_chan
step place_chan make ci-place
step early_chan signoff run signoff/rdc_chan.toml --early build/rdc_chan/gpl.odb
step floorplan_chan make check-floorplan
step floorplan_damaged make check-floorplan-damaged
step synth_top make synth-rdc_top
step early_top signoff run signoff/rdc_top.toml --early build/rdc_top/synth.v

echo
((failed)) && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
((failed == 0))
