#!/usr/bin/env python3
"""Bank bench on the bank's netlist."""

import argparse
import os
import re
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

from run_bist_netlist import ROOT, build, cut_fail_flag, fail, module_names, netlist_of, run, write_cell_models

BENCH_TOP = "amo_bank_tb"

# Start states for Verilator: all ones, then random
START_STATES = [("ones", 1), ("random", 2)]

# The self-test cuts this flag at the bank's port and expects this run to fail
CUT_MEMORY = 0
SELFTEST_PLUSARGS = "+test=bist_fault +seed=27 +fault_bank=0 +fault_memory=0"


def parse_arguments():
    parser = argparse.ArgumentParser(description="run the bank bench on the bank's gate-level netlist")
    parser.add_argument("--bank", default="build/amo_bank/6_final.odb", help="bank netlist or layout database")
    parser.add_argument("--out", default="build/gates_bank", help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true",
                        help=f"cut bist_fail[{CUT_MEMORY}] at the bank's port and expect its fault run to fail")
    return parser.parse_args()


def bank_bench():
    """Return the files and runs of the bank bench from the bank's sign-off configuration."""
    with open("signoff/amo_bank.toml", "rb") as handle:
        config = tomllib.load(handle)
    for entry in config.get("extra_bench", []):
        if entry["top"] == BENCH_TOP:
            return entry["files"], entry["plusargs"]
    fail(f"signoff/amo_bank.toml has no extra bench {BENCH_TOP}")


def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    total_start = time.time()
    out = os.path.join(arguments.out, "selftest") if arguments.selftest else arguments.out
    log_folder = os.path.join(out, "logs")
    os.makedirs(log_folder, exist_ok=True)

    # Read the bank netlist
    bank = netlist_of(arguments.bank, out, log_folder)
    bank_text = open(bank).read()
    if module_names(bank_text) != {"amo_bank"}:
        fail(f"{bank} holds {sorted(module_names(bank_text))}, expected amo_bank alone")
    if re.search(r"\balways\b", bank_text):
        fail(f"{bank} holds behavioural code")
    print(f"gates: bank {bank}")

    # Model the cells
    cells = set(re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s", bank_text, re.M))
    models = write_cell_models(cells, os.path.join(out, "cells"))

    # Cut one fail flag for the self-test
    files, plusargs_list = bank_bench()
    if arguments.selftest:
        bank = os.path.join(out, "amo_bank_cut.v")
        with open(bank, "w") as handle:
            handle.write(cut_fail_flag(bank_text, CUT_MEMORY))
        print(f"gates: self-test, bist_fail[{CUT_MEMORY}] held at 0 in {bank}")
        plusargs_list = [SELFTEST_PLUSARGS]

    # Build with the package first, as the bench imports it
    sources = ["rtl/amo_pkg.sv"] + files + models + [bank]
    binary = build(sources, os.path.join(out, "obj"), arguments.threads, os.path.join(log_folder, "build.log"), BENCH_TOP)

    # Run every entry from each start state, one thread each
    runs = []
    for plusargs in plusargs_list:
        for state_name, state in START_STATES:
            name = re.sub(r"\+", "", plusargs).replace(" ", ",") + f",{state_name}"
            runs.append((name, plusargs, state))
    print(f"gates: {len(runs)} runs, {min(arguments.threads, len(runs))} at a time")
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [pool.submit(run, binary, name, plusargs, state, log_folder) for name, plusargs, state in runs]
        results = []
        for job in jobs:
            name, passed, seconds, _, reason = job.result()
            results.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {seconds:6.1f} s  {name}")
            if not passed:
                print(f"             {reason}")
    failed = results.count(False)
    print(f"gates: {len(results) - failed} passed, {failed} failed, {time.time() - total_start:.0f} s in all")

    # Judge the self-test by the failure of its runs
    if arguments.selftest:
        if failed == len(results):
            print("gates: self-test PASS, the cut fail flag was caught")
            return
        fail("self-test, the cut fail flag was not caught")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
