#!/usr/bin/env bash
# share of clk_core flops behind a regional gate, the top and its four partitions together
set -euo pipefail
top_odb=$1
chan_odb=$2
target=85

roots() {
  openroad -no_init -no_splash -exit <(echo "set ::env(ODB) $1"; cat scripts/clock_roots.tcl) 2>&1 | grep '^flops ' || true
}

top=$(roots "$top_odb")
chan=$(roots "$chan_odb")
echo "top ($top_odb):"
echo "$top" | sed 's/^/  /'
echo "partition ($chan_odb):"
echo "$chan" | sed 's/^/  /'

# every partition flop on clk_core sits behind the top's partition gate
read -r top_gated top_free top_other chan_core < <(
  { echo "$top" | sed 's/^/top /'; echo "$chan" | sed 's/^/chan /'; } | awk '
    $1 == "top" && $3 == "clk_core" && $4 == 1 { gated += $5 }
    $1 == "top" && $3 == "clk_core" && $4 == 0 { free += $5 }
    $1 == "top" && $3 == "none" { other += $5 }
    $1 == "chan" && $3 == "clk_core" { core += $5 }
    $1 == "chan" && $3 == "none" { other += $5 }
    END { printf "%d %d %d %d\n", gated, free, other, core }')

if ((top_gated + top_free == 0 || chan_core == 0)); then
  echo "FAIL: no clk_core flop traced at one of the levels"
  exit 1
fi
if ((top_other > 0)); then
  echo "FAIL: $top_other flops whose clock could not be traced to a port"
  exit 1
fi

gated=$((top_gated + 4 * chan_core))
total=$((top_gated + top_free + 4 * chan_core))
share=$(awk -v g=$gated -v t=$total 'BEGIN { printf "%.1f", 100 * g / t }')
echo "clk_core flops: $total, behind a regional gate: $gated ($share%), target at least $target%"
awk -v s=$share -v t=$target 'BEGIN { exit !(s >= t) }' || { echo "FAIL: under the target"; exit 1; }
echo "PASS"
