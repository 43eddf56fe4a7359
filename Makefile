# Saone-AMO build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
THREADS ?= 4

.PHONY: all
all: bank-place

-include flow/saone_amo/top.mk
-include models/model.mk

# Bank partition
BANK_BUILD = build/amo_bank
BANK_FLOW = flow/amo_bank
BANK_RTL := $(shell python3 $(BANK_FLOW)/bank_files.py rtl)
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_FLOW)/config.mk NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(BANK_DONT_USE)"
BANK_RESULTS = $(BANK_BUILD)/orfs/results/asap7/amo_bank/base
BANK_REPORTS = $(BANK_BUILD)/orfs/reports/asap7/amo_bank/base
BANK_COMMON = $(BANK_FLOW)/config.mk flow/scripts/stage.tcl flow/constraints/amo_bank.sdc
BANK_PROGRESS = ^((floorplan|pdn|scan|stage|timing|check|scan_swap|scan_stitch|global_place|cts|route|fill|views):|wns |tns |worst slack)
BANK_BACKEND = $(BANK_COMMON) $(BANK_FLOW)/backend.mk

# Run one Tcl stage in the ORFS environment: script, stage name, variables
define bank_stage
	@mkdir -p $(BANK_BUILD)/logs
	@echo "amo_bank: $(2) starts with $(THREADS) threads"
	@start=$$(date +%s); \
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_FLOW)/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) 2>&1 \
	  | tee $(BANK_BUILD)/logs/$(2).log | { grep --line-buffered -E '$(BANK_PROGRESS)' || true; } \
	  || { tail -n 20 $(BANK_BUILD)/logs/$(2).log; echo "amo_bank: $(2) FAILED, log in $(BANK_BUILD)/logs/$(2).log"; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(BANK_BUILD)/logs/$(2).log; then \
	  echo "amo_bank: $(2) FAILED, a constraint matches nothing"; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(2) $$seconds s" >> $(BANK_BUILD)/logs/times.txt; \
	echo "amo_bank: $(2) took $$seconds s"
endef

# Stamp the inputs of each stage
# A stage is redone when the hash of its inputs changes, whatever their dates.
$(BANK_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "amo_bank: inputs of $* changed"; fi

.PHONY: FORCE
FORCE:

$(BANK_BUILD)/1_synth.hash: $(BANK_RTL) $(BANK_FLOW)/bank_files.py $(BANK_FLOW)/config.mk flow/constraints/amo_bank.sdc
$(BANK_BUILD)/2_floorplan.hash: $(BANK_BUILD)/1_synth.v $(BANK_FLOW)/floorplan.tcl flow/pins/amo_bank.pins $(BANK_COMMON)
$(BANK_BUILD)/2_taps.hash: $(BANK_BUILD)/2_floorplan.odb $(BANK_FLOW)/taps.tcl $(BANK_COMMON)
$(BANK_BUILD)/2_pdn.hash: $(BANK_BUILD)/2_taps.odb $(BANK_FLOW)/pdn.tcl $(BANK_COMMON)
$(BANK_BUILD)/3_scan.hash: $(BANK_BUILD)/2_pdn.odb $(BANK_FLOW)/scan.tcl $(wildcard flow/scripts/scan_swap.tcl) $(BANK_COMMON)
$(BANK_BUILD)/3_global_place.hash: $(BANK_BUILD)/3_scan.odb $(BANK_FLOW)/global_place.tcl $(wildcard flow/scripts/scan_stitch.tcl) $(BANK_COMMON)
$(BANK_BUILD)/3_place.hash: $(BANK_BUILD)/3_global_place.odb $(BANK_FLOW)/place.tcl $(BANK_COMMON)
$(BANK_BUILD)/4_cts.hash: $(BANK_BUILD)/3_place.odb $(BANK_FLOW)/cts.tcl $(BANK_BACKEND)
$(BANK_BUILD)/5_1_grt.hash: $(BANK_BUILD)/4_cts.odb $(BANK_FLOW)/global_route.tcl $(BANK_BACKEND)
$(BANK_BUILD)/5_2_route.hash: $(BANK_BUILD)/5_1_grt.odb $(BANK_FLOW)/detail_route.tcl $(BANK_BACKEND)
$(BANK_BUILD)/5_2_extract.hash: $(BANK_BUILD)/5_2_route.odb $(BANK_FLOW)/extract.tcl $(BANK_COMMON)
$(BANK_BUILD)/5_3_eco.hash: $(BANK_BUILD)/5_2_route.odb $(BANK_BUILD)/5_2_route.spef $(BANK_FLOW)/eco.tcl $(BANK_BACKEND)
$(BANK_BUILD)/5_4_fill.hash: $(BANK_BUILD)/5_3_eco.odb $(BANK_FLOW)/fill.tcl $(BANK_BACKEND)
$(BANK_BUILD)/6_final.hash: $(BANK_BUILD)/5_4_fill.odb $(BANK_FLOW)/final.tcl $(BANK_BACKEND)

# Synthesis
$(BANK_BUILD)/1_synth.v: $(BANK_BUILD)/1_synth.hash
	@mkdir -p $(BANK_BUILD)/logs
	@echo "amo_bank: 1_synth starts with $(THREADS) threads"
	@start=$$(date +%s); \
	$(BANK_ORFS) clean_synth > /dev/null; \
	$(BANK_ORFS) synth > $(BANK_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(BANK_BUILD)/logs/1_synth.log; echo "amo_bank: 1_synth FAILED"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "1_synth $$seconds s" >> $(BANK_BUILD)/logs/times.txt; \
	echo "amo_bank: 1_synth took $$seconds s"
	cp $(BANK_RESULTS)/1_2_yosys.v $@
	cp $(BANK_REPORTS)/synth_stat.txt $(BANK_BUILD)/1_synth_stat.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(BANK_BUILD)/1_synth_stat.txt | awk '{print "amo_bank: " $$1 " cells"}'
	@grep "Chip area" $(BANK_BUILD)/1_synth_stat.txt | sed 's/^ */amo_bank: /'

# Floorplan, taps and power grid
$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/2_floorplan.hash
	$(call bank_stage,floorplan,2_floorplan)

$(BANK_BUILD)/2_taps.odb: $(BANK_BUILD)/2_taps.hash
	$(call bank_stage,taps,2_taps)

$(BANK_BUILD)/2_pdn.odb: $(BANK_BUILD)/2_pdn.hash
	$(call bank_stage,pdn,2_pdn)

# Scan swap and placement
$(BANK_BUILD)/3_scan.odb: $(BANK_BUILD)/3_scan.hash
	$(call bank_stage,scan,3_scan)

$(BANK_BUILD)/3_global_place.odb: $(BANK_BUILD)/3_global_place.hash
	$(call bank_stage,global_place,3_global_place)

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/3_place.hash
	$(call bank_stage,place,3_place)

# Clock tree
$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/4_cts.hash
	$(call bank_stage,cts,4_cts)

# Routing
$(BANK_BUILD)/5_1_grt.odb: $(BANK_BUILD)/5_1_grt.hash
	$(call bank_stage,global_route,5_1_grt)

$(BANK_BUILD)/5_2_route.odb: $(BANK_BUILD)/5_2_route.hash
	$(call bank_stage,detail_route,5_2_route)

# Extract only when the routed database or the script changes
# The SPEF's header carries the date of extraction, and the ECO stage hashes the SPEF.
$(BANK_BUILD)/5_2_route.spef: $(BANK_BUILD)/5_2_extract.hash
	$(call bank_stage,extract,5_2_extract,EXTRACT_SOURCE=5_2_route)

$(BANK_BUILD)/5_3_eco.odb: $(BANK_BUILD)/5_3_eco.hash
	$(call bank_stage,eco,5_3_eco)

$(BANK_BUILD)/5_4_fill.odb: $(BANK_BUILD)/5_4_fill.hash
	$(call bank_stage,fill,5_4_fill)

# Final database and GDS
# The GDS is streamed by the ORFS merge from the DEF in its results folder,
# with the platform's layer map and the cells kept as instances.
$(BANK_BUILD)/6_final.odb: $(BANK_BUILD)/6_final.hash
	$(call bank_stage,final,6_final)

$(BANK_BUILD)/6_final.gds: $(BANK_BUILD)/6_final.odb
	@echo "amo_bank: streaming the GDS"
	$(BANK_ORFS) do-gds > $(BANK_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(BANK_BUILD)/logs/6_gds.log; echo "amo_bank: GDS FAILED"; exit 1; }
	cp $(BANK_RESULTS)/6_final.gds $@
	@grep -E "^\[(INFO|WARNING|ERROR)\].*(cells|Orphan|orphan|ignored|missing)" $(BANK_BUILD)/logs/6_gds.log || true
	@echo "amo_bank: GDS in $@"

# Abstract and timing views, one corner a session
# A view's source is the final database, or 4_cts for an early set that lets
# the top start before the bank is routed.
BANK_VIEWS = $(BANK_BUILD)/abstract
BANK_CORNERS = slow typical fast

$(BANK_VIEWS)/amo_bank_%.lib: $(BANK_BUILD)/6_final.odb $(BANK_FLOW)/views.tcl
	$(call bank_stage,views,6_views_$*,VIEW_CORNER=$* VIEW_SOURCE=6_final)

$(BANK_VIEWS)/amo_bank.lef: $(BANK_VIEWS)/amo_bank_typical.lib

.PHONY: bank-views-early
bank-views-early: $(BANK_BUILD)/4_cts.odb
	$(foreach corner,$(BANK_CORNERS),$(call bank_stage,views,4_views_$(corner),VIEW_CORNER=$(corner) VIEW_SOURCE=4_cts)
	)

# Pictures of the placed and routed bank
$(BANK_BUILD)/%.png: $(BANK_BUILD)/%.odb $(BANK_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  openroad -no_init -no_splash -exit $(BANK_FLOW)/image.tcl > $(BANK_BUILD)/logs/$*_image.log 2>&1
	@echo "amo_bank: picture in $@"

# Floorplan check on the placed bank
# The self-test gives the check a database with an unmirrored macro and a pin
# on the north edge, then settings that route up to M7, and passes only if
# the check fails on both.
BANK_SELFTEST = $(BANK_BUILD)/selftest

.PHONY: bank bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-views bank-image check-floorplan check-floorplan-selftest
bank: bank-views bank-final bank-image


bank-synth: $(BANK_BUILD)/1_synth.v

bank-floorplan: $(BANK_BUILD)/2_pdn.odb

bank-place: $(BANK_BUILD)/3_place.odb

bank-cts: $(BANK_BUILD)/4_cts.odb

bank-route: $(BANK_BUILD)/5_2_route.odb

bank-final: $(BANK_BUILD)/6_final.gds

bank-views: $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/amo_bank_$(corner).lib) $(BANK_VIEWS)/amo_bank.lef

bank-image: $(BANK_BUILD)/3_place.png $(BANK_BUILD)/6_final.png

check-floorplan: $(BANK_BUILD)/3_place.odb
	$(BANK_ORFS) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(BANK_BUILD)/3_place.odb | grep -E "^(PASS|FAIL|check)"

check-floorplan-selftest: $(BANK_BUILD)/3_place.odb
	@mkdir -p $(BANK_SELFTEST)
	$(BANK_ORFS) run RUN_SCRIPT=flow/scripts/floorplan_faults.tcl RUN_LOG_NAME_STEM=floorplan_faults \
	  FAULT_INPUT=$(BANK_BUILD)/3_place.odb FAULT_OUTPUT=$(BANK_SELFTEST)/3_place_faulty.odb > $(BANK_SELFTEST)/faults.log
	printf 'include $(BANK_FLOW)/config.mk\nexport MAX_ROUTING_LAYER = M7\n' > $(BANK_SELFTEST)/config.mk
	@echo "check-floorplan-selftest: faulty database"
	@if $(BANK_ORFS) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_selftest \
	  CHECK_DB=$(BANK_SELFTEST)/3_place_faulty.odb | grep -E "^(PASS|FAIL|check)"; then \
	  echo "check-floorplan-selftest: FAIL, the faulty database passed"; exit 1; fi
	@echo "check-floorplan-selftest: faulty settings"
	@if $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_SELFTEST)/config.mk \
	  NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(BANK_DONT_USE)" run RUN_SCRIPT=flow/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_selftest CHECK_DB=$(BANK_BUILD)/3_place.odb | grep -E "^(PASS|FAIL|check)"; then \
	  echo "check-floorplan-selftest: FAIL, the faulty settings passed"; exit 1; fi
	@echo "check-floorplan-selftest: PASS, the check failed on both faulty inputs"
include ci.mk
include signoff.mk
-include gates.mk
