#!/bin/sh
# Bank partition unit tests
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/bank_unit}
mkdir -p "$build"

# Read a list of the bank bench from the sign-off configuration
bench_list() {
  python3 - "$root/signoff/amo_bank.toml" "$1" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as config_file:
    config = tomllib.load(config_file)
bench = next(entry for entry in config["extra_bench"] if entry["top"] == "amo_bank_tb")
print("\n".join(bench[sys.argv[2]]))
EOF
}

# Collect the design's RTL and the bench files
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/amo_bank.json")
files="$files $(bench_list files)"
runs=$(bench_list plusargs)

echo "building the bank testbench in $build"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --Mdir "$build/obj" --top-module amo_bank_tb -o amo_bank_tb \
  $files > "$build/build.log" 2>&1

# Run each entry from the project root, as the sign-off command does
status=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  echo "running $plusargs"
  start=$(date +%s.%N)
  "$build/obj/amo_bank_tb" +verilator+seed+1 +verilator+rand+reset+2 $plusargs +period_ns=1 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  grep -E "^(test|  |ERROR)" "$log" | sed 's/^/  /' || true
  last=$(grep -v "^- " "$log" | tail -n 1)
  printf "  %s in %.2f s\n" "$last" "$(echo "$end - $start" | bc)"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    status=1
  fi
done <<EOF
$runs
EOF
total_end=$(date +%s.%N)
printf "all runs in %.2f s\n" "$(echo "$total_end - $total_start" | bc)"

if [ $status -eq 0 ]; then
  echo "bank unit tests passed"
else
  echo "bank unit tests FAILED"
fi
exit $status
