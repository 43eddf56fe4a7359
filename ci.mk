# Continuous integration

CI_OUT = build/ci
CI_TOOLS = signoff verilator iverilog vvp yosys openroad sta python3

.PHONY: ci ci-tools ci-function-top ci-function-bank ci-xcheck ci-flow ci-early-bank ci-early-top ci-floorplan

ci: ci-tools ci-function-top ci-function-bank ci-xcheck ci-flow ci-floorplan ci-early-bank ci-early-top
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

# Judge constraints and taps before routing
ci-early-bank: ci-flow
	signoff run signoff/amo_bank.toml --early $(BANK_BUILD)/3_global_place.odb --out $(CI_OUT)/amo_bank_early -j $(THREADS)

ci-early-top:
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/saone_amo.toml --early build/saone_amo/1_synth.v --out $(CI_OUT)/saone_amo_early -j $(THREADS)
