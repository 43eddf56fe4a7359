#!/usr/bin/env python3
"""BIST runs on the assembled netlist."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
CLOCK_GATE_MODEL = "tests/spine/ICGx1_ASAP7_75t_R.sv"
BENCH = ["rtl/amo_pkg.sv", "model/amo_ref_pkg.sv", "tb/models/amo_regfile_model.sv",
         "tb/models/fakeregfile_128x64.sv", "tb/models/fakeregfile_64x64.sv", "tb/saone_amo_tb.sv"]
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Runs: name, plusargs, Verilator start state (1 all ones, 2 random)
RUNS = [
    ("bist", "+test=bist +seed=8", 2),
    ("bist_ones", "+test=bist +seed=8", 1),
    ("bist_fault_bank3_memory1", "+test=bist_fault +seed=9 +fault_bank=3 +fault_memory=1 +fault_value=0 +fault_bit=9", 2),
    ("bist_fault_bank2_memory5", "+test=bist_fault +seed=13 +fault_bank=2 +fault_memory=5", 2),
    ("bist_fault_bank0_memory4", "+test=bist_fault +seed=10 +fault_bank=0 +fault_memory=4 +fault_row=10 +fault_aggressor=11", 2),
    ("bist_fault_bank1_memory2", "+test=bist_fault +seed=14 +fault_bank=1 +fault_memory=2 +fault_value=1 +fault_bit=63 +fault_row=127", 2),
]

# The self-test cuts this flag inside the bank and expects this run to fail
CUT_MEMORY = 1
SELFTEST_RUN = "bist_fault_bank3_memory1"


def parse_arguments():
    parser = argparse.ArgumentParser(description="run the top-level bench's BIST tests on the gate-level netlists")
    parser.add_argument("--top", default="build/saone_amo/1_synth.v", help="top netlist or layout database")
    parser.add_argument("--bank", default="build/amo_bank/1_synth.v", help="bank netlist or layout database")
    parser.add_argument("--out", default="build/gates", help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true",
                        help=f"cut bist_fail[{CUT_MEMORY}] inside the bank and expect {SELFTEST_RUN} to fail")
    return parser.parse_args()


def fail(message):
    print(f"gates: FAIL, {message}")
    sys.exit(1)


def netlist_of(path, out, log_folder):
    """Return a netlist for a netlist or a layout database."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    if not path.endswith(".odb"):
        return path
    # Name it after its folder too, since both levels' databases are 6_final.odb
    folder = os.path.basename(os.path.dirname(os.path.abspath(path)))
    name = f"{folder}_{os.path.splitext(os.path.basename(path))[0]}"
    target = os.path.join(out, "netlists", f"{name}.v")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    print(f"gates: writing the netlist of {path}")
    environment = dict(os.environ, NETLIST_DB=path, NETLIST_FILE=target)
    log = os.path.join(log_folder, f"write_{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "tests/gates/write_netlist.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(target):
        fail(f"could not write the netlist of {path}, see {log}")
    return target


def module_names(text):
    return set(re.findall(r"^\s*module\s+\\?([A-Za-z_][\w$]*)", text, re.M))


def check_netlists(top_text, bank_text):
    """Make sure the two files hold the two levels and nothing else."""
    top_modules = module_names(top_text)
    bank_modules = module_names(bank_text)
    if "saone_amo" not in top_modules:
        fail("the top netlist has no module saone_amo")
    if "amo_bank" in top_modules:
        fail("the top netlist defines amo_bank itself, expected it as a black box")
    if bank_modules != {"amo_bank"}:
        fail(f"the bank netlist holds {sorted(bank_modules)}, expected amo_bank alone")
    banks = re.findall(r"^\s*amo_bank\s+\\?(u_bank\d)\s*\(", top_text, re.M)
    if sorted(banks) != ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]:
        fail(f"the top netlist instantiates {banks}, expected u_bank0 to u_bank3")
    if re.search(r"\balways\b|\bassign\s+\S+\s*=\s*[^;]*[+*]", top_text + bank_text):
        fail("a netlist holds behavioural code")


def write_cell_models(cells, folder):
    """Write Verilog models of the used kit cells from the Liberty files."""
    os.makedirs(folder, exist_ok=True)
    flavours = sorted({re.sub(r".*_ASAP7_75t_", "", cell) for cell in cells})
    unknown = [flavour for flavour in flavours if flavour not in FLAVOURS]
    if unknown:
        fail(f"cells of unknown flavours {unknown}")

    # Unpack the typical Liberty files of each flavour
    libraries = []
    for flavour in flavours:
        for group in LIBRARY_GROUPS:
            pattern = re.compile(rf"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_\d+\.lib(\.gz)?$")
            found = sorted(name for name in os.listdir(LIBERTY) if pattern.match(name))
            if not found:
                fail(f"no typical Liberty for {group} {FLAVOURS[flavour]} in {LIBERTY}")
            source = os.path.join(LIBERTY, found[0])
            target = os.path.join(folder, f"{group}_{FLAVOURS[flavour]}.lib")
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rt") as reader, open(target, "w") as writer:
                shutil.copyfileobj(reader, writer)
            libraries.append(target)

    # Translate the cell functions with Yosys, which leaves out the clock gates
    models = os.path.join(folder, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    script += f" write_verilog -noattr {models}"
    log = os.path.join(folder, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Yosys could not read the Liberty files, see {log}")
    modelled = module_names(open(models).read())

    # Name the project's clock gate model after each clock gate used
    gate_source = open(os.path.join(ROOT, CLOCK_GATE_MODEL)).read()
    gates = os.path.join(folder, "clock_gates.sv")
    with open(gates, "w") as handle:
        for cell in sorted(cell for cell in cells if cell.startswith("ICG")):
            handle.write(gate_source.replace("ICGx1_ASAP7_75t_R", cell) + "\n")
            modelled.add(cell)

    # Give the physical cells, which have no function and no pins, empty modules
    with open(gates, "a") as handle:
        for cell in sorted(cell for cell in cells if re.match(r"(TAPCELL|FILLER|DECAP)", cell)):
            handle.write(f"module {cell} ();\nendmodule\n")
            modelled.add(cell)

    missing = sorted(cells - modelled)
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")
    gate_count = sum(1 for cell in cells if cell.startswith("ICG"))
    physical_count = sum(1 for cell in cells if re.match(r"(TAPCELL|FILLER|DECAP)", cell))
    print(f"gates: {len(cells) - gate_count - physical_count} kit cells of {', '.join(FLAVOURS[f] for f in flavours)} "
          f"modelled from Liberty, {gate_count} clock gates from {CLOCK_GATE_MODEL}, {physical_count} physical cells")
    return [models, gates]


def cut_fail_flag(bank_text, memory):
    """Return the bank netlist with one BIST fail flag held at 0 at its port."""
    start = re.search(r"^\s*module\s+\\?amo_bank\b[^;]*;", bank_text, re.M)
    header_end = start.end()
    body = bank_text[header_end:]
    declaration = re.search(r"\boutput\s*\[5:0\]\s*bist_fail\s*;", body)
    if not declaration:
        fail("no 'output [5:0] bist_fail;' in the bank netlist")
    name = re.compile(r"(?<![\w.\\$])bist_fail(?![\w$])")
    before = name.sub("bist_fail_cut", body[:declaration.start()])
    after = name.sub("bist_fail_cut", body[declaration.end():])
    kept = 0b111111 & ~(1 << memory)
    wire = ""
    if not re.search(r"\bwire\s*\[5:0\]\s*bist_fail_cut\s*;", before + after):
        wire = "\n  wire [5:0] bist_fail_cut;"
    after = re.sub(r"\bendmodule\b", f"  assign bist_fail = bist_fail_cut & 6'b{kept:06b};\nendmodule", after, count=1)
    return bank_text[:header_end] + before + declaration.group(0) + wire + after


def build(sources, folder, threads, log, top="saone_amo_tb"):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(threads), "--top-module", top, "--Mdir", folder, "-o", "bench"] + sources
    print(f"gates: building the bench on the netlists in {folder} with {threads} threads")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line.rstrip() for line in open(log) if "%Error" in line][:5]
        print("\n".join(errors))
        fail(f"Verilator build failed, see {log}")
    print(f"gates: built in {time.time() - start:.0f} s")
    return os.path.join(folder, "bench")


def run(binary, name, plusargs, start_state, log_folder):
    """Run the bench once and return its verdict, seconds and figures."""
    log = os.path.join(log_folder, f"{name}.log")
    command = [binary, "+verilator+seed+1", f"+verilator+rand+reset+{start_state}"] + plusargs.split() + ["+period_ns=1"]
    with open(log + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.time()
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    lines = open(log).read().splitlines()
    last = [line for line in lines if line.strip() and not line.startswith(("- ", "FIGURE "))]
    passed = bool(last) and last[-1] == "BENCH PASS" and not any("BENCH FAIL" in line or "%Error" in line for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE ") and not line.startswith("FIGURE cycles")]
    reason = next((line for line in lines if "BENCH FAIL" in line), last[-1] if last else "no output")
    return name, passed, seconds, figures, reason


def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    total_start = time.time()
    out = os.path.join(arguments.out, "selftest") if arguments.selftest else arguments.out
    log_folder = os.path.join(out, "logs")
    os.makedirs(log_folder, exist_ok=True)

    # Read the two levels
    top = netlist_of(arguments.top, out, log_folder)
    bank = netlist_of(arguments.bank, out, log_folder)
    top_text = open(top).read()
    bank_text = open(bank).read()
    check_netlists(top_text, bank_text)
    print(f"gates: top {top}, bank {bank}")

    # Model the cells
    cells = set(re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s", top_text + bank_text, re.M))
    models = write_cell_models(cells, os.path.join(out, "cells"))

    # Cut one fail flag for the self-test
    runs = RUNS
    if arguments.selftest:
        bank = os.path.join(out, "amo_bank_cut.v")
        with open(bank, "w") as handle:
            handle.write(cut_fail_flag(bank_text, CUT_MEMORY))
        print(f"gates: self-test, bist_fail[{CUT_MEMORY}] of every bank held at 0 in {bank}")
        runs = [entry for entry in RUNS if entry[0] == SELFTEST_RUN]

    binary = build(BENCH + models + [bank, top], os.path.join(out, "obj"), arguments.threads,
                   os.path.join(log_folder, "build.log"))

    # Run in parallel, one thread each
    print(f"gates: {len(runs)} runs, {min(arguments.threads, len(runs))} at a time")
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [pool.submit(run, binary, name, plusargs, state, log_folder) for name, plusargs, state in runs]
        results = []
        for job in jobs:
            name, passed, seconds, figures, reason = job.result()
            results.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {seconds:6.1f} s  {name}")
            for figure in figures:
                print(f"             {figure}")
            if not passed:
                print(f"             {reason}")
    failed = results.count(False)
    print(f"gates: {len(results) - failed} passed, {failed} failed, {time.time() - total_start:.0f} s in all")

    # Judge the self-test by the failure of its run
    if arguments.selftest:
        log = open(os.path.join(log_folder, f"{SELFTEST_RUN}.log")).read()
        if failed and "BENCH FAIL" in log:
            print("gates: self-test PASS, the cut fail flag was caught")
            return
        fail("self-test, the cut fail flag was not caught")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
