#!/usr/bin/env python3
"""Unit bench self-test."""

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
COPY = os.path.join(ROOT, "build", "unit_selftest")
TREES = ["rtl", "tb", "model", "tests", "designs", "signoff"]

# Bench script, RTL file, text and its broken form
BREAKS = [
    ("tests/bank/run.sh", "rtl/amo_barrier.sv",
     "    if (!reset_n || clear)\n      wake_valid <= 1'b0;",
     "    if (clear)\n      wake_valid <= 1'b0;"),
    ("tests/spine/run.sh", "rtl/amo_command_port.sv",
     "acknowledge_refused <= setup_answered && setup_refused;",
     "acknowledge_refused <= setup_answered;"),
    ("tests/bist/run_tests.sh", "rtl/amo_bist.sv",
     "mismatch[m][g] <= |read_data[m][g * GROUP_BITS +: GROUP_BITS];",
     "mismatch[m][g] <= 1'b0;"),
]


def main():
    failures = 0
    for script, source, text, broken in BREAKS:
        print(f"unit self-test: {script} with {source} broken", flush=True)

        # Copy the sources and break one line
        shutil.rmtree(COPY, ignore_errors=True)
        for tree in TREES:
            shutil.copytree(os.path.join(ROOT, tree), os.path.join(COPY, tree))
        path = os.path.join(COPY, source)
        content = open(path).read()
        if content.count(text) != 1:
            print(f"unit self-test: FAIL, the text to break is not in {source} exactly once")
            sys.exit(1)
        open(path, "w").write(content.replace(text, broken))

        # Run the copy's script, which must fail
        log = os.path.join(ROOT, "build", f"unit_selftest_{os.path.basename(os.path.dirname(script))}.log")
        with open(log, "w") as handle:
            result = subprocess.run(["sh" if script.endswith("run.sh") else "bash", os.path.join(COPY, script)],
                                    cwd=COPY, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            print(f"unit self-test: FAIL, {script} passed on the broken {source}, see {log}")
            failures += 1
        else:
            print(f"unit self-test: {script} failed, as it must")
    shutil.rmtree(COPY, ignore_errors=True)
    if failures:
        sys.exit(1)
    print("unit self-test: PASS")


if __name__ == "__main__":
    main()
