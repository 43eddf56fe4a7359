#!/bin/sh
# Build and run the spine unit testbench with Verilator.
# Usage: tests/spine/run.sh [bank model file] [plusargs], default rtl/amo_bank.sv and its units.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/spine_unit"
mkdir -p "$build"

spine="amo_pkg amo_clock_gate amo_sync amo_reset_sync amo_passthrough amo_skid_buffer amo_ingress amo_broadcast
       amo_credit_buffer amo_merge amo_config_agent amo_bist_sequencer amo_command_port amo_apb_slave saone_amo"
files=""
for module in $spine; do
  files="$files $root/rtl/$module.sv"
done

if [ -n "$1" ] && [ "${1#+}" = "$1" ]; then
  bank="$1"
  shift
else
  bank=$(ls "$root"/rtl/*.sv | grep -v -e amo_pkg.sv)
  for module in $spine; do
    bank=$(echo "$bank" | grep -v "/$module.sv")
  done
  bank="$bank $root/tb/models/amo_regfile_model.sv $root/tb/models/fakeregfile_128x64.sv $root/tb/models/fakeregfile_64x64.sv"
fi

echo "building the spine testbench in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module spine_tb -Mdir "$build/obj" -o spine_tb \
  $files $bank "$root/tests/spine/ICGx1_ASAP7_75t_R.sv" "$root/tests/spine/spine_tb.sv" > "$build/verilator.log" 2>&1 || {
  tail -40 "$build/verilator.log"
  exit 1
}

echo "running"
"$build/obj/spine_tb" "$@" | tee "$build/spine_tb.log"
grep -q "^PASS" "$build/spine_tb.log"
