# Sign-off and hand-off

HANDOFF = build/handoff

# The Python that has the klayout module
PYTHON_EXE ?= python3

.PHONY: signoff signoff-bank signoff-top signoff-scripts handoff

# Rebuild both levels to GDS, run the sign-off command on each, then the project's own scripts
signoff: signoff-bank signoff-top signoff-scripts
	@echo "signoff: both levels and the project's scripts have run; see build/signoff/*/report.json"

signoff-bank: bank
	signoff run signoff/amo_bank.toml --out build/signoff/amo_bank -j $(THREADS)

# Build the top in a make of its own once the bank is done
# The top's stage stamps name the bank's views when make reads the makefiles. Read before the bank's views
# exist, they would name the provisional ones, and the next make would redo the top from synthesis.
signoff-top: signoff-bank
	$(MAKE) --no-print-directory top
	signoff run signoff/saone_amo.toml --out build/signoff/saone_amo -j $(THREADS)

signoff-scripts: signoff-top
	tests/xcheck/run.sh
	$(MAKE) --no-print-directory scan-shift-bank scan-shift-top
	$(MAKE) --no-print-directory bist-netlist GATES_TOP_NETLIST=build/saone_amo/6_final.odb GATES_BANK_NETLIST=$(BANK_BUILD)/6_final.odb
	$(MAKE) --no-print-directory bank-netlist flat-timing vt-share memory-pads read-paths port-clocks check-floorplan-top-final

# Collect the hand-off views of both levels
handoff: bank
	$(MAKE) --no-print-directory top top-views
	@mkdir -p $(HANDOFF)
	cp $(BANK_BUILD)/6_final.gds $(HANDOFF)/amo_bank.gds
	cp build/amo_bank/abstract/amo_bank.lef $(HANDOFF)/amo_bank.lef
	cp build/amo_bank/abstract/amo_bank_*.lib $(HANDOFF)/
	cp build/saone_amo/6_final.gds $(HANDOFF)/saone_amo.gds
	cp build/saone_amo/abstract/saone_amo.lef $(HANDOFF)/saone_amo.lef
	cp build/saone_amo/abstract/saone_amo_*.lib $(HANDOFF)/
	cp flow/constraints/saone_amo_*.sdc flow/constraints/amo_bank.sdc $(HANDOFF)/
	SCAN_DB=$(BANK_BUILD)/6_final.odb SCAN_NETLIST=$(HANDOFF)/amo_bank.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(HANDOFF)/amo_bank_netlist.log 2>&1
	SCAN_DB=build/saone_amo/6_final.odb SCAN_NETLIST=$(HANDOFF)/saone_amo.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(HANDOFF)/saone_amo_netlist.log 2>&1
	@if ls build/signoff/amo_bank/parasitics/*.spef > /dev/null 2>&1; then \
	  for spef in build/signoff/amo_bank/parasitics/*.spef; do cp $$spef $(HANDOFF)/amo_bank_$$(basename $$spef); done; \
	else echo "handoff: no bank SPEF yet, run make signoff-bank"; exit 1; fi
	@if ls build/signoff/saone_amo/parasitics/*.spef > /dev/null 2>&1; then \
	  for spef in build/signoff/saone_amo/parasitics/*.spef; do cp $$spef $(HANDOFF)/saone_amo_$$(basename $$spef); done; \
	else echo "handoff: no top SPEF yet, run make signoff-top"; exit 1; fi
	@echo "handoff: views in $(HANDOFF)"
	@ls $(HANDOFF)

# Hold both final layouts to the SLVT share, and show that the count fails a tight limit
.PHONY: vt-share
vt-share:
	VT_DB=$(BANK_BUILD)/6_final.odb VT_FLAVOUR=SL VT_LIMIT_PCT=25 openroad -no_init -exit tests/measure/vt_share.tcl
	VT_DB=build/saone_amo/6_final.odb VT_FLAVOUR=SL VT_LIMIT_PCT=25 openroad -no_init -exit tests/measure/vt_share.tcl
	! VT_DB=$(BANK_BUILD)/6_final.odb VT_FLAVOUR=L VT_LIMIT_PCT=0 openroad -no_init -exit tests/measure/vt_share.tcl
	@echo "vt-share: the count failed a 0% limit on LVT cells, as it must"

# Trace every memory's read data to its first flops in the signed-off bank
# No cell in series may take an input from the BIST controller or the scan enable. The self-test counts the
# 64-bit unit's result register, which feeds the forward on every read path, as test logic, and must fail.
READ_PATHS = READ_NETLIST=build/signoff/amo_bank/layout/final.v READ_SPEF=build/signoff/amo_bank/parasitics/SS.spef \
  READ_SDC=flow/constraints/amo_bank.sdc

.PHONY: read-paths
read-paths:
	@mkdir -p build/read_paths
	$(READ_PATHS) READ_TEST_PATTERN='^u_bist\.' READ_REPORT=build/read_paths/read_paths.rpt \
	  sta -no_init -no_splash -exit tests/measure/read_paths.tcl > build/read_paths/read_paths.log; \
	  status=$$?; grep "^read_paths\|^memory\|^u_" build/read_paths/read_paths.log; exit $$status
	! $(READ_PATHS) READ_TEST_PATTERN='^(u_bist\.|u_alu\.result)' READ_REPORT=build/read_paths/selftest.rpt \
	  sta -no_init -no_splash -exit tests/measure/read_paths.tcl > build/read_paths/selftest.log
	@echo "read-paths: the result register taken as test logic failed, as it must"

# Check the clock of every top port path in each mode
# Each register behind a port must be on the clock that the port's delays name. The self-test adds delays
# against clk to the ends of the pclk scan chain, and must fail.
PORT_CLOCKS = PORT_NETLIST=build/signoff/saone_amo/layout/final.v PORT_BANK_LIB=build/amo_bank/abstract/amo_bank_slow.lib \
  REPO_DIR=$(CURDIR)

.PHONY: port-clocks
port-clocks:
	@mkdir -p build/port_clocks
	@for mode in func bist shift; do \
	  $(PORT_CLOCKS) PORT_MODE=$$mode sta -no_init -no_splash -exit tests/measure/port_clocks.tcl \
	    > build/port_clocks/$$mode.log 2>&1; status=$$?; grep "^port_clocks" build/port_clocks/$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@! $(PORT_CLOCKS) PORT_MODE=shift PORT_BREAK=1 sta -no_init -no_splash -exit tests/measure/port_clocks.tcl \
	  > build/port_clocks/selftest.log 2>&1
	@grep "^port_clocks" build/port_clocks/selftest.log
	@echo "port-clocks: the pclk chain's ends timed against clk failed, as they must"

# Report the shift paths at the ends of the pclk scan chain at SS and FF, with the shift constraints and in
# their earlier form, where the two ports were timed against clk; for the run record, not a check
CHAIN_END = CHAIN_NETLIST=build/signoff/saone_amo/layout/final.v REPO_DIR=$(CURDIR)

.PHONY: chain-end-hold
chain-end-hold:
	@mkdir -p build/chain_end_hold
	@for corner in SS FF; do \
	  lib=build/amo_bank/abstract/amo_bank_$$( [ $$corner = SS ] && echo slow || echo fast ).lib; \
	  for earlier in 1 0; do \
	    name=$${corner}_$$( [ $$earlier = 1 ] && echo earlier || echo now ); \
	    $(CHAIN_END) CHAIN_SPEF=build/signoff/saone_amo/parasitics/$$corner.spef CHAIN_BANK_LIB=$$lib \
	      CHAIN_CORNER=$$corner CHAIN_EARLIER=$$earlier CHAIN_REPORT=build/chain_end_hold/$$name.rpt \
	      sta -no_init -no_splash -exit tests/measure/chain_end_hold.tcl > build/chain_end_hold/$$name.log 2>&1 \
	      || { tail -5 build/chain_end_hold/$$name.log; exit 1; }; \
	    grep "^chain_end_hold" build/chain_end_hold/$$name.log; \
	  done; \
	done

# The same paths on the top's global-routed database with wires estimated from placement, before it is routed
.PHONY: chain-end-early
chain-end-early:
	@mkdir -p build/chain_end_hold
	@for corner in slow fast; do \
	  for earlier in 1 0; do \
	    name=early_$${corner}_$$( [ $$earlier = 1 ] && echo earlier || echo now ); \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/measure/chain_end_early.tcl RUN_LOG_NAME_STEM=chain_end_$$name \
	      TOP_BUILD=$(abspath $(TOP_BUILD)) REPO_DIR=$(CURDIR) CHAIN_CORNER=$$corner CHAIN_EARLIER=$$earlier \
	      CHAIN_REPORT=$(CURDIR)/build/chain_end_hold/$$name.rpt > build/chain_end_hold/$$name.log 2>&1 \
	      || { tail -5 build/chain_end_hold/$$name.log; exit 1; }; \
	    grep "^chain_end_hold" build/chain_end_hold/$$name.log; \
	  done; \
	done

# Place the top's memory pad markers
# The top's DRC reads the kit's memories inside the bank's GDS as empty cells, so the via pads of the bank's
# memory grid on the memories' M4 supply pins read as M4 width and spacing markers. Every such marker must lie
# inside a memory's outline, and one placed outside must fail.
.PHONY: memory-pads
memory-pads:
	$(PYTHON_EXE) tests/drc/memory_pads.py
	! $(PYTHON_EXE) tests/drc/memory_pads.py --selftest
	@echo "memory-pads: a marker outside every memory failed, as it must"

# Map the drc windows checked so far
# The lists in runs/ were written by drawn_windows.py --save from every drc draw on the final layouts, since the
# draws take hours. The bank's DEF is the one that its sign-off run writes. runs/drc_windows_top.txt is of the
# current top layout, whose DEF gives the logic cells in the undrawn windows. The other top lists are of the
# layouts of runs saone_amo_09 and saone_amo_10, which are no longer built, so their logic cells are not counted;
# the current layout has the same floorplan and bank placements, and holds the same bank GDS, so their draws
# still count for the bank's own shapes.
.PHONY: drc-windows
drc-windows:
	$(PYTHON_EXE) tests/drc/drawn_windows.py runs/drc_windows_bank.txt --def build/signoff/amo_bank/layout/final.def
	$(PYTHON_EXE) tests/drc/drawn_windows.py runs/drc_windows_top.txt --gds build/saone_amo/6_final.gds \
	  --def build/saone_amo/6_final.def --bank-windows runs/drc_windows_bank.txt
	$(PYTHON_EXE) tests/drc/drawn_windows.py runs/drc_windows_top_10.txt --gds build/saone_amo/6_final.gds \
	  --bank-windows runs/drc_windows_bank.txt
	$(PYTHON_EXE) tests/drc/drawn_windows.py runs/drc_windows_top_09.txt runs/drc_windows_top_10.txt --gds build/saone_amo/6_final.gds \
	  --bank-windows runs/drc_windows_bank.txt | grep "the bank's"

# Shift every chain of the assembled final netlists
# The four banks' 16 chains each take scan ports 0 to 63 in bank order, and the spine's chains follow from 64.
SCAN_TOP_OUT = build/scan/saone_amo
SCAN_BANK_CHAINS = $(BANK_BUILD)/3_scan_chains.rpt
SCAN_TOP_ARGS = --top saone_amo --netlist $(SCAN_TOP_OUT)/amo_bank.v --netlist $(SCAN_TOP_OUT)/saone_amo.v \
  --chains build/saone_amo/reports/3_scan_chains.rpt \
  $(foreach offset,0 16 32 48,--chains $(offset)=$(SCAN_BANK_CHAINS))

.PHONY: scan-shift-top
scan-shift-top:
	@mkdir -p $(SCAN_TOP_OUT)
	SCAN_DB=$(BANK_BUILD)/6_final.odb SCAN_NETLIST=$(SCAN_TOP_OUT)/amo_bank.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_TOP_OUT)/amo_bank_netlist.log 2>&1
	SCAN_DB=build/saone_amo/6_final.odb SCAN_NETLIST=$(SCAN_TOP_OUT)/saone_amo.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_TOP_OUT)/saone_amo_netlist.log 2>&1
	python3 tests/scan/scan_shift.py $(SCAN_TOP_ARGS) --out $(SCAN_TOP_OUT)/shift
	python3 tests/scan/scan_shift.py $(SCAN_TOP_ARGS) --out $(SCAN_TOP_OUT)/selftest --break-chain 70
