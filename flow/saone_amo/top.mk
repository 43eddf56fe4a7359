# saone_amo flow targets

THREADS ?= 4

TOP_BUILD = build/saone_amo
TOP_FLOW = flow/saone_amo
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) NUM_CORES=$(THREADS) \
  "DONT_USE_CELLS=$(TOP_DONT_USE)"

# Bank abstract
# The bank flow's abstract is used once it exists. Until then the provisional one is written from the bank's port list.
ifneq ($(wildcard build/amo_bank/abstract/amo_bank.lef),)
TOP_BANK_VIEWS = build/amo_bank/abstract/amo_bank.lef $(wildcard build/amo_bank/abstract/amo_bank_*.lib)
else
TOP_BANK_VIEWS = $(TOP_BUILD)/bank/amo_bank.lef
endif

$(TOP_BUILD)/bank/amo_bank.lef: $(TOP_FLOW)/bank_abstract.py rtl/amo_bank.sv rtl/amo_pkg.sv $(wildcard flow/pins/amo_bank.pins)
	python3 $(TOP_FLOW)/bank_abstract.py --lef $@ --lib $(TOP_BUILD)/bank/amo_bank.lib

TOP_COMMON = $(TOP_FLOW)/config.mk $(TOP_FLOW)/load.tcl flow/constraints/saone_amo_func.sdc

# Run one OpenROAD script in the ORFS environment and time it: script, log name, extra variables
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@start=$$(date +%s); \
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/$(1).tcl) RUN_LOG_NAME_STEM=$(2) \
	  TOP_BUILD=$(abspath $(TOP_BUILD)) $(3) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1; }; \
	echo "saone_amo: $(2) took $$(( $$(date +%s) - start )) s, log in $(TOP_BUILD)/logs/$(2).log"
endef

# Synthesis
$(TOP_BUILD)/1_synth.v: $(shell python3 $(TOP_FLOW)/spine_files.py rtl) $(TOP_FLOW)/config.mk flow/constraints/saone_amo_func.sdc $(TOP_BANK_VIEWS)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@start=$$(date +%s); \
	$(TOP_ORFS) clean_synth > /dev/null; \
	$(TOP_ORFS) synth > $(TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "saone_amo: 1_synth took $$(( $$(date +%s) - start )) s, log in $(TOP_BUILD)/logs/1_synth.log"
	@cp $(TOP_BUILD)/orfs/results/asap7/saone_amo/base/1_2_yosys.v $@
	@cp $(TOP_BUILD)/orfs/reports/asap7/saone_amo/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	@awk '/ cells$$/ && !total {total = $$1} / amo_bank$$/ {banks = $$1} \
	  END {print "saone_amo: spine " total - banks " cells besides " banks " banks"}' $(TOP_BUILD)/reports/1_synth_stat.txt

# Floorplan, power grid and pins
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)
	$(call top_stage,floorplan,2_1_floorplan)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.csv $(TOP_COMMON)
	$(call top_stage,pdn,2_2_pdn)

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/2_2_pdn.odb $(TOP_FLOW)/pins.tcl flow/pins/saone_amo.pins $(TOP_COMMON)
	$(call top_stage,pins,2_3_pins)

# Scan swap and placement
$(TOP_BUILD)/3_1_scan.odb: $(TOP_BUILD)/2_3_pins.odb $(TOP_FLOW)/scan.tcl $(wildcard flow/scripts/scan_swap.tcl) $(TOP_COMMON)
	$(call top_stage,scan,3_1_scan)

$(TOP_BUILD)/3_2_gplace.odb: $(TOP_BUILD)/3_1_scan.odb $(TOP_FLOW)/global_place.tcl $(TOP_COMMON)
	$(call top_stage,global_place,3_2_gplace)

$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/3_2_gplace.odb $(TOP_FLOW)/detail_place.tcl $(TOP_COMMON)
	$(call top_stage,detail_place,3_3_place)

# Timing by mode
$(TOP_BUILD)/reports/3_timing_%.rpt: $(TOP_BUILD)/3_3_place.odb $(TOP_FLOW)/timing.tcl flow/constraints/saone_amo_%.sdc $(TOP_COMMON)
	$(call top_stage,timing,3_timing_$*,TOP_MODE=$*)
	@grep -E "^saone_amo: $* (wns|tns)" $(TOP_BUILD)/logs/3_timing_$*.log

.PHONY: top-synth top-floorplan top-place top-timing top-image check-floorplan-top check-floorplan-top-selftest
top-synth: $(TOP_BUILD)/1_synth.v

top-floorplan: $(TOP_BUILD)/2_3_pins.odb

top-place: $(TOP_BUILD)/3_3_place.odb top-timing top-image

top-timing: $(foreach mode,func bist shift,$(TOP_BUILD)/reports/3_timing_$(mode).rpt)

top-image: $(TOP_BUILD)/3_3_place.png

# Picture of the placed top
$(TOP_BUILD)/3_3_place.png: $(TOP_BUILD)/3_3_place.odb $(TOP_FLOW)/image.tcl
	$(call top_stage,image,3_image,QT_QPA_PLATFORM=offscreen)
	@echo "saone_amo: picture in $@"

# Floorplan check on the placed top
# The self-test feeds the check a database with a bank turned away from the spine and a pin moved off its edge,
# and settings that route on M9, and passes only if the check fails on each.
TOP_CHECK = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_floorplan_top.tcl) \
  PIN_ORDER=$(abspath flow/pins/saone_amo.pins)
TOP_SELFTEST = $(TOP_BUILD)/selftest

check-floorplan-top: $(TOP_BUILD)/3_3_place.odb flow/scripts/check_floorplan_top.tcl
	set -o pipefail; $(TOP_CHECK) RUN_LOG_NAME_STEM=check_floorplan_top CHECK_DB=$(abspath $<) | grep -E "^(PASS|FAIL|check)"

check-floorplan-top-selftest: $(TOP_BUILD)/3_3_place.odb flow/scripts/check_floorplan_top.tcl
	@mkdir -p $(TOP_SELFTEST)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/floorplan_faults.tcl) RUN_LOG_NAME_STEM=floorplan_faults \
	  FAULT_INPUT=$(abspath $<) FAULT_OUTPUT=$(abspath $(TOP_SELFTEST)/3_3_place_faulty.odb) > $(TOP_SELFTEST)/faults.log
	@echo "check-floorplan-top-selftest: faulty database"
	@set -o pipefail; if $(TOP_CHECK) RUN_LOG_NAME_STEM=check_floorplan_top_selftest \
	  CHECK_DB=$(abspath $(TOP_SELFTEST)/3_3_place_faulty.odb) | grep -E "^(PASS|FAIL|check)"; then \
	  echo "check-floorplan-top-selftest: FAIL, the faulty database passed"; exit 1; fi
	@echo "check-floorplan-top-selftest: faulty settings"
	@set -o pipefail; if $(TOP_CHECK) RUN_LOG_NAME_STEM=check_floorplan_top_selftest MAX_ROUTING_LAYER=M9 \
	  CHECK_DB=$(abspath $<) | grep -E "^(PASS|FAIL|check)"; then \
	  echo "check-floorplan-top-selftest: FAIL, the faulty settings passed"; exit 1; fi
	@echo "check-floorplan-top-selftest: PASS, the check failed on both faulty inputs"

# Bump map
# The committed bump map follows the die. Rewrite it after the die changes, since pdn.tcl refuses bumps that miss
# their straps.
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/2_1_floorplan.odb
	$(call top_stage,bumps,bumps,BUMP_FILE=$(abspath $(TOP_FLOW)/bumps.csv))
	@grep "saone_amo: wrote" $(TOP_BUILD)/logs/bumps.log
