# Assembled netlist checks

# BIST on the gate-level netlists of both levels
# A netlist may be given as a layout database, whose netlist is then written
# without taps, fillers and decaps.
GATES_TOP_NETLIST ?= build/saone_amo/1_synth.v
GATES_BANK_NETLIST ?= build/amo_bank/1_synth.v
GATES_ARGS = --top $(GATES_TOP_NETLIST) --bank $(GATES_BANK_NETLIST) --threads $(THREADS)

.PHONY: bist-netlist bist-netlist-selftest
bist-netlist:
	python3 tests/gates/run_bist_netlist.py $(GATES_ARGS)

bist-netlist-selftest:
	python3 tests/gates/run_bist_netlist.py $(GATES_ARGS) --selftest

# Bank bench on the bank's final netlist, from all ones and from a random start
# The self-test holds one BIST fail flag at 0 at the bank's port, and its fault run must fail.
.PHONY: bank-netlist
bank-netlist:
	python3 tests/gates/run_bank_netlist.py --bank $(BANK_BUILD)/6_final.odb --threads $(THREADS)
	python3 tests/gates/run_bank_netlist.py --bank $(BANK_BUILD)/6_final.odb --threads $(THREADS) --selftest

# Flat timing across the hierarchy
# CORNER in a SPEF path stands for the corner short name, SS or FF. FLAT_OPTIONS takes
# --no-parasitics and --ideal-clocks for layouts that are not routed yet.
FLAT_TOP_NETLIST ?= build/signoff/saone_amo/layout/final.v
FLAT_BANK_NETLIST ?= build/signoff/amo_bank/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/saone_amo/parasitics/CORNER.spef
FLAT_BANK_SPEF ?= build/signoff/amo_bank/parasitics/CORNER.spef
FLAT_OPTIONS ?=
FLAT_ENVIRONMENT = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) THREADS=$(THREADS)

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	$(FLAT_ENVIRONMENT) tests/flat/run_flat.sh $(FLAT_OPTIONS)

flat-timing-selftest:
	$(FLAT_ENVIRONMENT) tests/flat/run_flat.sh $(FLAT_OPTIONS) --selftest
