#!/usr/bin/env bash
# Four-state reset check in Icarus
# usage: tests/xcheck/run.sh [selftest]

set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xcheck
mkdir -p "$out"
rtl_dir=rtl

# Break the skid buffer's resets in a copy for the self-test
if [ "${1:-}" = "selftest" ]; then
  echo "xcheck: self-test on a copy whose skid buffers lose their reset"
  rm -rf "$out/broken"
  cp -r rtl "$out/broken"
  sed -i 's/if (!rst_n)/if (1'"'"'b0)/' "$out/broken/amo_skid_buffer.sv"
  rtl_dir="$out/broken"
fi

# Compile the RTL with the kit's own model of the clock-gate cell
sources=("$rtl_dir/amo_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  case "$(basename "$file")" in
    amo_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
echo "xcheck: compiling ${#sources[@]} RTL files with Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" "${sources[@]}" tb/models/*.sv tests/xcheck/saone_amo_xcheck_tb.sv

# Run and judge by the closing line
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
if [ "${1:-}" = "selftest" ]; then
  if grep -q '^1 passed, 0 failed$' "$out/xcheck.log"; then
    echo "xcheck: self-test FAILED, the broken copy passed"
    exit 1
  fi
  echo "xcheck: self-test passed, the broken copy was caught"
  exit 0
fi
grep -q '^1 passed, 0 failed$' "$out/xcheck.log"
