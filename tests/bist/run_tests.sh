#!/usr/bin/env bash
# BIST unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bist_unit
threads=${THREADS:-2}
mkdir -p "$build"

sources=(
  "$root/rtl/amo_pkg.sv"
  "$root/rtl/amo_bist.sv"
  "$root/rtl/amo_ram_128x64.sv"
  "$root/rtl/amo_ram_64x64.sv"
  "$root/tb/models/amo_regfile_model.sv"
  "$root/tb/models/fakeregfile_128x64.sv"
  "$root/tb/models/fakeregfile_64x64.sv"
  "$root/tests/bist/bist_unit_bank.sv"
  "$root/tests/bist/bist_unit_tb.sv"
)

# Build the BIST testbench
echo "bist tests: building with Verilator"
verilator --binary --timing -j "$threads" -Wno-fatal --top-module bist_unit_tb \
  -Mdir "$build/obj_dir" -o bist_unit_tb \
  "${sources[@]}" \
  > "$build/verilator.log" 2>&1 || { echo "bist tests: Verilator build FAILED, see $build/verilator.log"; exit 1; }

failures=0

run() {
  local name=$1
  shift
  if "$build/obj_dir/bist_unit_tb" "$@" > "$build/$name.log" 2>&1 && grep -q "bist_unit: PASS" "$build/$name.log"; then
    echo "bist tests: $name passed, $(grep -o 'fail [01]*, expected [01]*' "$build/$name.log")"
  else
    echo "bist tests: $name FAILED, see $build/$name.log"
    failures=$((failures + 1))
  fi
}

# Run without a fault
run clean
grep -E "clear pass after reset ended|BIST run took" "$build/clean.log" | sed 's/^bist_unit/bist tests/'

# Inject the model's stuck-at-1 into each memory of bank 0, then into bank 1
for memory in 0 1 2 3 4 5; do
  run "fault_memory$memory" +fault_bank=0 +fault_memory="$memory"
done
run fault_other_bank +fault_bank=1 +fault_memory=0

# Clear a bit that only an r1 read sees, in each memory
for memory in 0 1 2 3 4 5; do
  run "flip_memory$memory" +flip_memory="$memory"
done

# Repeat the clean run in four-state simulation, where unknown control outputs show
echo "bist tests: building with Icarus"
iverilog -g2012 -o "$build/bist_unit.vvp" -s bist_unit_tb \
  "${sources[@]}" \
  > "$build/icarus_build.log" 2>&1 || { echo "bist tests: Icarus build FAILED, see $build/icarus_build.log"; exit 1; }
if vvp -n "$build/bist_unit.vvp" > "$build/four_state.log" 2>&1 && grep -q "bist_unit: PASS" "$build/four_state.log"; then
  echo "bist tests: four_state passed, $(grep -o 'fail [01]*, expected [01]*' "$build/four_state.log")"
else
  echo "bist tests: four_state FAILED, see $build/four_state.log"
  failures=$((failures + 1))
fi

# Check the clock gate with the kit model
echo "bist tests: building the clock gate test with Icarus"
iverilog -g2012 -o "$build/clock_gate.vvp" -s clock_gate_tb \
  "$root/rtl/amo_clock_gate.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/bist/clock_gate_tb.sv" \
  > "$build/clock_gate_build.log" 2>&1 || { echo "bist tests: clock gate build FAILED, see $build/clock_gate_build.log"; exit 1; }
if vvp -n "$build/clock_gate.vvp" > "$build/clock_gate.log" 2>&1 && grep -q "clock_gate: PASS" "$build/clock_gate.log"; then
  echo "bist tests: clock_gate passed"
else
  echo "bist tests: clock_gate FAILED, see $build/clock_gate.log"
  failures=$((failures + 1))
fi

echo "bist tests: $failures failed"
[ "$failures" -eq 0 ]
