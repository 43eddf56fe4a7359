#!/bin/sh
# Bank partition unit tests
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/bank_unit}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

rtl="amo_pkg amo_ram_128x64 amo_ram_64x64 amo_bist amo_req_queue amo_hazard amo_word_store amo_alu amo_barrier amo_bank"
files=""
for name in $rtl; do
  files="$files $root/rtl/$name.sv"
done
files="$files $root/tb/models/amo_regfile_model.sv $root/tb/models/fakeregfile_128x64.sv $root/tb/models/fakeregfile_64x64.sv"

echo "building the bank testbench in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" --top-module amo_bank_tb -o amo_bank_tb \
  $files "$root/tests/bank/amo_bank_tb.sv" > "$build/build.log" 2>&1

status=0
for seed in $seeds; do
  echo "running seed $seed"
  "$build/obj/amo_bank_tb" +seed="$seed" > "$build/seed_$seed.log" 2>&1 || true
  grep -E "^(test|  |PASS|FAIL|ERROR|status|forwards|[0-9]+ responses)" "$build/seed_$seed.log" || true
  grep -q "^PASS" "$build/seed_$seed.log" || status=1
done

for memory in 0 4 5; do
  echo "running BIST with a fault in memory $memory"
  "$build/obj/amo_bank_tb" +bist_only +fault_bank=0 +fault_memory="$memory" > "$build/fault_$memory.log" 2>&1 || true
  expected=$(printf "%06d" "$(echo "obase=2; 2^$memory" | bc)")
  if grep -q "^BIST fail $expected" "$build/fault_$memory.log"; then
    echo "  fail flags $expected as expected"
  else
    echo "  FAIL: expected fail flags $expected"
    grep "BIST fail" "$build/fault_$memory.log" || true
    status=1
  fi
done

exit $status
