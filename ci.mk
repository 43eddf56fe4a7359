# Continuous integration

CI_OUT = build/ci
CI_TOOLS = signoff verilator iverilog vvp yosys openroad sta python3

.PHONY: ci ci-tools ci-function-top ci-function-bank ci-xcheck ci-flow ci-early-bank ci-early-top ci-floorplan scan-shift-bank unit

ci: ci-tools ci-function-top ci-function-bank unit ci-xcheck ci-flow ci-floorplan scan-shift-bank ci-early-bank ci-early-top
	@echo "ci: every check passed"

# Check that every tool is installed
ci-tools:
	@for tool in $(CI_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done
	@test -n "$$FLOW_HOME" && test -d "$$FLOW_HOME/platforms/asap7" || { echo "ci: FLOW_HOME has no asap7 platform"; exit 1; }
	@echo "ci: tools found: $(CI_TOOLS)"

# Run the bench, coverage and mutants at both levels
ci-function-top:
	signoff run signoff/saone_amo.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/saone_amo -j $(THREADS)

ci-function-bank:
	signoff run signoff/amo_bank.toml --only lock,design,bench,mutants --out $(CI_OUT)/amo_bank -j $(THREADS)

# Run the unit benches of the bank, the spine and the BIST controller, then each on a copy with one line broken
unit:
	tests/bank/run.sh
	tests/spine/run.sh
	THREADS=$(THREADS) tests/bist/run_tests.sh
	python3 tests/unit_selftest.py

# Check four-state reset values, and that the check fails on a broken copy
ci-xcheck:
	tests/xcheck/run.sh
	tests/xcheck/run.sh selftest

# Run the bank's flow through global placement
ci-flow:
	$(MAKE) --no-print-directory $(BANK_BUILD)/3_global_place.odb

# Hold the placed bank to the floorplan and scan targets, and show that the check fails on bad input
ci-floorplan: ci-flow
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest
	python3 tests/scan/check_chains.py $(BANK_BUILD)/3_scan_chains.rpt --chains 16
	@mkdir -p $(CI_OUT)
	sed 's/^\(0 *[a-z]* *\)[0-9]*/\1301/' $(BANK_BUILD)/3_scan_chains.rpt > $(CI_OUT)/long_chain.rpt
	! python3 tests/scan/check_chains.py $(CI_OUT)/long_chain.rpt --chains 16
	@echo "ci: the chain check failed on a chain of 301 flops, as it must"

# Judge constraints and taps before routing
ci-early-bank: ci-flow
	signoff run signoff/amo_bank.toml --early $(BANK_BUILD)/3_global_place.odb --out $(CI_OUT)/amo_bank_early -j $(THREADS)

ci-early-top:
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/saone_amo.toml --early build/saone_amo/1_synth.v --out $(CI_OUT)/saone_amo_early -j $(THREADS)

# Shift a pattern through every chain of the placed bank, and show that a wrong chain length fails
SCAN_OUT = build/scan
scan-shift-bank: $(BANK_BUILD)/3_place.odb
	@mkdir -p $(SCAN_OUT)/amo_bank
	SCAN_DB=$(BANK_BUILD)/3_place.odb SCAN_NETLIST=$(SCAN_OUT)/amo_bank/amo_bank.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_OUT)/amo_bank/write_netlist.log 2>&1
	python3 tests/scan/scan_shift.py --top amo_bank --netlist $(SCAN_OUT)/amo_bank/amo_bank.v \
	  --chains $(BANK_BUILD)/3_scan_chains.rpt --out $(SCAN_OUT)/amo_bank
	python3 tests/scan/scan_shift.py --top amo_bank --netlist $(SCAN_OUT)/amo_bank/amo_bank.v \
	  --chains $(BANK_BUILD)/3_scan_chains.rpt --out $(SCAN_OUT)/amo_bank_selftest --break-chain 3
