#!/bin/bash
# scan_shift.sh LEVEL NETLIST BLOCK_NETLIST WORK_DIR [damaged]
set -euo pipefail

level=$1
netlist=$2
block=$3
work=$4
mode=${5:-intact}
simulator=${SCAN_SIM:-verilator}
cells=build/sim/cells.v
threads=${SIM_THREADS:-4}
start=$(date +%s)
trap 'echo "SCAN-SHIFT FAIL $level: step at line $LINENO failed, see $work" >&2' ERR

rm -rf "$work"
mkdir -p "$work"

# Verilog of a database, or the netlist as given
netlist_of() {
  local source=$1 target=$2
  if [[ ! -f $source ]]; then
    echo "SCAN-SHIFT FAIL $level: no netlist $source" >&2
    exit 1
  fi
  case $source in
    *.odb)
      echo "read_db $source
write_verilog $target" > "$work/write_netlist.tcl"
      openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
      ;;
    *)
      cp "$source" "$target"
      ;;
  esac
}

netlist_of "$netlist" "$work/netlist.v"
sources=("$work/netlist.v")
block_args=()
if [[ $level == rdc_top ]]; then
  netlist_of "$block" "$work/block.v"
  sources+=("$work/block.v" macros/fakeram7_64x256.sv macros/fakeregfile_128x64.sv)
  block_args=(--block "$work/block.v")
fi

expect=()
if [[ $mode == damaged ]]; then
  python3 scripts/scan_shift.py damage --netlist "$work/netlist.v" "${block_args[@]}" \
    --cells $cells --design designs/$level.json --out "$work/damaged.v"
  sources[0]=$work/damaged.v
  expect=(--expect-fail "$work/damaged.v.json")
fi

python3 scripts/scan_shift.py generate --netlist "${sources[0]}" "${block_args[@]}" \
  --cells $cells --design designs/$level.json --out-dir "$work"

# build and shift
case $simulator in
  verilator)
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --x-assign unique --x-initial unique --top-module scan_shift_tb -Mdir "$work/obj" -o sim \
      "$work/scan_shift_tb.sv" "${sources[@]}" $cells > "$work/build.log" 2>&1
    # every flop starts from a random value, so a chain that drops its input cannot pass on zeros
    timeout 600 "$work/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 > "$work/sim.log" 2>&1
    ;;
  icarus)
    iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb "$work/scan_shift_tb.sv" "${sources[@]}" $cells \
      > "$work/build.log" 2>&1
    timeout 1800 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
    ;;
  *)
    echo "SCAN-SHIFT FAIL $level: unknown simulator $simulator" >&2
    exit 1
    ;;
esac
tail -n 1 "$work/sim.log"

# judge
reports=()
if [[ -n ${SCAN_REPORT:-} ]]; then
  reports+=(--chain-report "$SCAN_REPORT")
fi
if [[ -n ${SCAN_BLOCK_REPORT:-} ]]; then
  reports+=(--block-report "$SCAN_BLOCK_REPORT")
fi
status=0
python3 scripts/scan_shift.py check --dir "$work" "${reports[@]}" "${expect[@]}" | tee "$work/check.log" || status=$?
echo "scan shift of $level on $netlist with $simulator: $(( $(date +%s) - start )) s"
exit $status
