#!/bin/sh
# Top-level bench runs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bench
threads=${BENCH_THREADS:-3}
mkdir -p "$build/logs"
cd "$root"

# Model the kit clock gate, which sign-off takes from the Liberty instead
cat > "$build/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# Build the bench with the RTL, packages first
sources="rtl/amo_pkg.sv $(ls rtl/*.sv | grep -v amo_pkg.sv) $build/ICGx1_ASAP7_75t_R.sv tb/models/*.sv model/amo_ref_pkg.sv tb/*.sv"
echo "building the bench in $build/obj"
start=$(date +%s)

# Let each variable take its own initial value, drawn at random in every run from the Verilator seed
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --x-initial unique --x-assign unique -j "$threads" --top-module saone_amo_tb \
      --Mdir "$build/obj" -o bench $sources > "$build/logs/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run the given plusargs lines, or every line of runs.txt, with the core clock period last
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$build/logs/runs.txt"
else
  grep -v '^ *$' tests/bench/runs.txt > "$build/logs/runs.txt"
fi
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $plusargs +period_ns=1 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- \|^FIGURE \|^ *$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %6.2f s  %s\n' "$verdict" "$seconds" "$name"
  grep "^FIGURE" "$log" | grep -v "FIGURE cycles" | sed 's/^/            /'
  [ "$verdict" = FAIL ] && echo "            $(grep -m 1 "BENCH FAIL" "$log" || echo "$last")"
done < "$build/logs/runs.txt"
echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc | cut -c1-6) s, $failed failed"
[ "$failed" -eq 0 ]
