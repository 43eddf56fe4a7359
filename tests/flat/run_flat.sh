#!/usr/bin/env bash
# Flat timing runs
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
top_netlist=${FLAT_TOP_NETLIST:-build/signoff/saone_amo/layout/final.v}
bank_netlist=${FLAT_BANK_NETLIST:-build/signoff/amo_bank/layout/final.v}
top_spef=${FLAT_TOP_SPEF:-build/signoff/saone_amo/parasitics/CORNER.spef}
bank_spef=${FLAT_BANK_SPEF:-build/signoff/amo_bank/parasitics/CORNER.spef}
out=${FLAT_OUT:-build/flat}
threads=${THREADS:-4}
interface_limit=30
# Sign-off's clock pin slew limit at the typical corner, held here at the slow and fast corners
clock_slew_limit=60
clocks=propagated
selftest=0

while [ $# -gt 0 ]; do
  case $1 in
    --no-parasitics) top_spef=none; bank_spef=none ;;
    --ideal-clocks) clocks=ideal ;;
    --selftest) selftest=1 ;;
    *) echo "usage: $0 [--no-parasitics] [--ideal-clocks] [--selftest]"; exit 2 ;;
  esac
  shift
done

# Sign-off writes each corner's extraction under its short name
declare -A spef_name=([slow]=SS [fast]=FF [typical]=TT)

# Sessions: label, mode, corner and constraints
sessions=""
for mode in func bist shift; do
  for corner in slow fast; do
    sessions="$sessions $mode:$mode:$corner:flow/constraints/saone_amo_$mode.sdc:$interface_limit:$clock_slew_limit"
  done
done

# Cut the core clock period to 300 ps for the self-test, which must then fail on setup where 1000 ps passes
# It also holds the bank interface to 1 ps and the clock pin slew to 10 ps, which the functional session at
# 1000 ps must then fail.
if [ "$selftest" -eq 1 ]; then
  out=$out/selftest
  mkdir -p "$out"
  sed 's/-name clk -period 1000 /-name clk -period 300 /' flow/constraints/saone_amo_func.sdc > "$out/saone_amo_func_300ps.sdc"
  if ! grep -q -- "-name clk -period 300 " "$out/saone_amo_func_300ps.sdc"; then
    echo "flat: self-test could not cut the period in saone_amo_func.sdc"
    exit 1
  fi
  sessions="func:func:slow:flow/constraints/saone_amo_func.sdc:$interface_limit:$clock_slew_limit"
  sessions="$sessions func_300ps:func:slow:$out/saone_amo_func_300ps.sdc:$interface_limit:$clock_slew_limit"
  sessions="$sessions func_1ps:func:slow:flow/constraints/saone_amo_func.sdc:1:$clock_slew_limit"
  sessions="$sessions func_10ps_slew:func:slow:flow/constraints/saone_amo_func.sdc:$interface_limit:10"
fi
rm -rf "$out/results" "$out/logs" "$out/reports"
mkdir -p "$out/results" "$out/logs" "$out/netlists"
echo "flat: top $top_netlist, bank $bank_netlist"

# Write the netlist of a layout database
netlist_of() {
  local path=$1
  if [ "${path%.odb}" = "$path" ] || [ ! -f "$path" ]; then
    echo "$path"
    return
  fi
  # Name it after its folder too, since both levels' databases are 6_final.odb
  local target=$out/netlists/$(basename "$(dirname "$path")")_$(basename "${path%.odb}").v
  rm -f "$target"
  NETLIST_DB=$path NETLIST_FILE=$target openroad -no_init -no_splash -exit \
    tests/gates/write_netlist.tcl > "${target%.v}_netlist.log" 2>&1
  echo "$target"
}
top_netlist=$(netlist_of "$top_netlist")
bank_netlist=$(netlist_of "$bank_netlist")

if [ "$top_spef" = none ]; then
  echo "flat: wire parasitics are missing, so no figure below is a sign-off figure"
fi
if [ "$clocks" = ideal ]; then
  echo "flat: clocks are ideal, for netlists without a clock tree"
fi

# Time one mode at one corner in its own session
session() {
  local label=$1 mode=$2 corner=$3 sdc=$4 limit=$5 slew_limit=$6
  local name=${label}_${corner}
  local log=$out/logs/$name.log
  FLAT_LABEL=$label FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_SDC=$sdc FLAT_INTERFACE_LIMIT_PS=$limit \
    FLAT_CLOCK_SLEW_LIMIT_PS=$slew_limit \
    FLAT_TOP_NETLIST=$top_netlist FLAT_BANK_NETLIST=$bank_netlist \
    FLAT_TOP_SPEF=${top_spef//CORNER/${spef_name[$corner]}} FLAT_BANK_SPEF=${bank_spef//CORNER/${spef_name[$corner]}} \
    FLAT_RESULT=$out/results/$name.txt FLAT_REPORTS=$out/reports/$name \
    timeout 3600 sta -no_init -no_splash -exit tests/flat/flat_timing.tcl > "$log" 2>&1
  if [ ! -s "$out/results/$name.txt" ]; then
    echo "$label $corner FAIL {the session stopped, see $log}" > "$out/results/$name.txt"
  fi

  # A constraint that matches nothing drops paths, except the bank's Liberty derate, which has no cell here
  if grep "not found" "$log" | grep -v "cell 'amo_bank' not found" > "$out/logs/$name.unmatched"; then
    echo "$label $corner FAIL {$(head -n 1 "$out/logs/$name.unmatched")}" > "$out/results/$name.txt"
  fi
  echo "flat: $label $corner done, $(cut -d' ' -f3 "$out/results/$name.txt")"
}

start=$(date +%s)
for entry in $sessions; do
  IFS=: read -r label mode corner sdc limit slew_limit <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  echo "flat: $label $corner starts"
  session "$label" "$mode" "$corner" "$sdc" "$limit" "$slew_limit" &
done
wait
echo "flat: sessions took $(( $(date +%s) - start )) s"

# Print the tables and the verdict
python3 - "$out/results" "$selftest" "$interface_limit" "$clock_slew_limit" <<'TABLE'
import glob
import os
import sys

folder, selftest, interface_limit, slew_limit = sys.argv[1], sys.argv[2] == "1", sys.argv[3], sys.argv[4]


def tcl_list(text):
    """Split a Tcl list with braces."""
    items, depth, word = [], 0, ""
    for character in text:
        if character == "{":
            if depth:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                word += character
        elif character == " " and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += character
    if word:
        items.append(word)
    return items


def number(text):
    return f"{float(text):9.1f}" if text not in ("", "INF", "-INF") else f"{text:>9}"


rows, boundaries, interfaces, slews, failures, notes = [], {}, [], [], [], set()
order = {"func": 0, "bist": 1, "shift": 2, "slow": 0, "fast": 1}
paths = glob.glob(os.path.join(folder, "*.txt"))
for path in sorted(paths, key=lambda name: [order.get(part, 9) for part in os.path.basename(name)[:-4].split("_")]):
    mode, corner, verdict, detail = tcl_list(open(path).read().strip())
    figures = tcl_list(detail)
    if len(figures) != 8 or not figures[0].lstrip("-").replace(".", "", 1).isdigit():
        failures.append(f"{mode} {corner}: {detail}")
        rows.append((mode, corner, "", "", "", "", verdict))
        continue
    setup_wns, setup_tns, hold_wns, hold_tns, banks, note, interface, clock_slew = figures
    worst_slew, worst_slew_pin, slew_over, clock_pins, worst_bank_slew, session_slew_limit = tcl_list(clock_slew)
    slews.append((mode, corner, float(worst_slew), worst_slew_pin, int(slew_over), int(clock_pins),
                  float(worst_bank_slew)))
    notes.add(note)
    rows.append((mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, verdict))
    offsets = [] if interface == "none" else [tcl_list(row) for row in tcl_list(interface)]
    for name, offset, judged in offsets:
        interfaces.append((mode, corner, name, float(offset), judged))
    if verdict != "PASS":
        over = [name for name, _, judged in offsets if judged == "over"]
        reasons = []
        slacks = [setup_wns, hold_wns] + [value for bank in tcl_list(banks) for value in tcl_list(bank)[1:]]
        if any(value not in ("", "INF") and float(value) < 0 for value in slacks):
            reasons.append("negative slack")
        if over:
            reasons.append(f"bank interface over the limit at {', '.join(over)}")
        if int(slew_over):
            reasons.append(f"{slew_over} clock pins over {session_slew_limit} ps of slew, worst {worst_slew} ps at "
                           f"{worst_slew_pin}")
        failures.append(f"{mode} {corner}: " + "; ".join(reasons))
    for bank in tcl_list(banks):
        name, *slacks = tcl_list(bank)
        worst = boundaries.setdefault((name, corner), [None] * 4)
        for index, slack in enumerate(slacks):
            value = float(slack)
            if worst[index] is None or value < worst[index][0]:
                worst[index] = (value, mode)

print()
print("mode           corner  setup WNS  setup TNS   hold WNS   hold TNS  verdict   (ps)")
for mode, corner, *figures, verdict in rows:
    print(f"{mode:14} {corner:6} " + "  ".join(number(value) for value in figures) + f"  {verdict}")
if boundaries:
    print()
    print("bank     corner  setup in  setup out   hold in  hold out   (worst over the modes, ps)")
    for (name, corner), worst in sorted(boundaries.items(), key=lambda item: (item[0][0], order[item[0][1]])):
        print(f"{name:8} {corner:6} " + " ".join(f"{value:9.1f}" for value, _ in worst))
if interfaces:
    print()
    print(f"bank     corner  port registers from the spine's (mean clock arrival, ps, limit {interface_limit})")
    for mode, corner, name, offset, judged in interfaces:
        if mode == "func":
            print(f"{name:8} {corner:6} {offset:9.1f}  {judged}")
if slews:
    print()
    print(f"mode           corner  clock pins  worst slew  in the banks  over the limit  worst pin   (ps)")
    for mode, corner, worst, pin, over, count, bank_worst in slews:
        print(f"{mode:14} {corner:6} {count:10}  {worst:10.1f}  {bank_worst:12.1f}  {over:14}  {pin}")
for note in sorted(notes):
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL {failure}")
if selftest:
    setup = {row[0]: float(row[2]) if row[2] else None for row in rows}
    if setup.get("func") is None or setup["func"] < 0:
        print("flat: self-test FAIL, the inputs do not pass setup at 1000 ps, so the cut period proves nothing")
        sys.exit(1)
    caught = setup.get("func_300ps") is not None and setup["func_300ps"] < 0
    print("flat: self-test, setup passed at 1000 ps and failed at 300 ps" if caught
          else "flat: self-test FAIL, the 300 ps clock was not caught")
    verdicts = {row[0]: row[-1] for row in rows}
    judged = {mode: [entry[4] for entry in interfaces if entry[0] == mode] for mode in ("func", "func_1ps")}
    interface_caught = (verdicts.get("func") == "PASS" and verdicts.get("func_1ps") == "FAIL"
                        and "over" in judged["func_1ps"] and "over" not in judged["func"])
    print("flat: self-test, the bank interface passed at 30 ps and failed at 1 ps" if interface_caught
          else "flat: self-test FAIL, the 1 ps interface limit was not caught")
    slew_over = {row[0]: row[4] for row in slews}
    slew_caught = (verdicts.get("func") == "PASS" and verdicts.get("func_10ps_slew") == "FAIL"
                   and slew_over.get("func_10ps_slew", 0) > 0 and slew_over.get("func") == 0)
    print(f"flat: self-test, the clock pins passed at {slew_limit} ps of slew and failed at 10 ps" if slew_caught
          else "flat: self-test FAIL, the 10 ps clock slew limit was not caught")
    passed = caught and interface_caught and slew_caught
    print("flat: self-test PASS" if passed else "flat: self-test FAIL")
    sys.exit(0 if passed else 1)
caveat = ", not a sign-off figure" if any("not a sign-off" in note for note in notes) else ""
print(f"flat: {'FAIL' if failures else 'PASS'}, {len(rows)} mode and corner sessions{caveat}")
sys.exit(1 if failures else 0)
TABLE
