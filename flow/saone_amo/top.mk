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
# The bank flow's files are hashed but never named as prerequisites, so that no top target runs a bank stage.
ifneq ($(wildcard build/amo_bank/abstract/amo_bank.lef),)
TOP_BANK_VIEWS =
TOP_OUTSIDE = build/amo_bank/abstract/amo_bank.lef $(wildcard build/amo_bank/abstract/amo_bank_*.lib)
else
TOP_BANK_VIEWS = $(TOP_BUILD)/bank/amo_bank.lef $(TOP_BUILD)/bank/amo_bank.lib
TOP_OUTSIDE =
endif

# Bank layout
# The bank's GDS is merged once the bank flow has written it. Until then the banks stay empty cells of the
# GDS. The fakeregfiles have no layout in the kit, so they may be empty.
TOP_BANK_GDS = $(wildcard build/amo_bank/6_final.gds)
TOP_GDS_FILES = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[RL]_220121a.gds) $(abspath $(TOP_BANK_GDS))
TOP_GDS_ALLOW_EMPTY = fakeregfile_.*$(if $(TOP_BANK_GDS),,|amo_bank)

TOP_ABSTRACT_INPUTS = $(TOP_FLOW)/bank_abstract.py rtl/amo_bank.sv rtl/amo_pkg.sv $(wildcard flow/pins/amo_bank.pins)
TOP_COMMON = $(TOP_FLOW)/config.mk $(TOP_FLOW)/load.tcl flow/constraints/saone_amo_func.sdc $(TOP_BANK_VIEWS)
TOP_BACKEND = $(TOP_COMMON) $(TOP_FLOW)/backend.mk $(TOP_FLOW)/backend.tcl

# Stamp the inputs of each stage
# A stage is redone when the hash of its inputs changes, whatever their dates. The list of names is hashed
# with the contents, so the switch from the provisional to the bank flow's views redoes every stage.
$(TOP_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(TOP_OUTSIDE) $(TOP_OUTSIDE_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "saone_amo: inputs of $* changed"; fi

# Keep the timing reports' stamps, which make would otherwise delete as intermediate files
# The pattern must be the one of the rule that writes them.
.PRECIOUS: $(TOP_BUILD)/%.hash

$(TOP_BUILD)/bank/amo_bank.hash: $(TOP_ABSTRACT_INPUTS)
$(TOP_BUILD)/1_synth.hash: $(shell python3 $(TOP_FLOW)/spine_files.py rtl) $(TOP_FLOW)/spine_files.py $(TOP_COMMON)
$(TOP_BUILD)/2_1_floorplan.hash: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl flow/pins/saone_amo.pins $(TOP_COMMON)
$(TOP_BUILD)/2_2_pdn.hash: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.csv $(TOP_COMMON)
$(TOP_BUILD)/2_3_pins.hash: $(TOP_BUILD)/2_2_pdn.odb $(TOP_FLOW)/pins.tcl flow/pins/saone_amo.pins $(TOP_COMMON)
$(TOP_BUILD)/3_1_scan.hash: $(TOP_BUILD)/2_3_pins.odb $(TOP_FLOW)/scan.tcl $(wildcard flow/scripts/scan_swap.tcl) $(TOP_COMMON)
$(TOP_BUILD)/3_2_gplace.hash: $(TOP_BUILD)/3_1_scan.odb $(TOP_FLOW)/global_place.tcl $(wildcard flow/scripts/scan_stitch.tcl) \
  $(TOP_COMMON)
$(TOP_BUILD)/3_3_place.hash: $(TOP_BUILD)/3_2_gplace.odb $(TOP_FLOW)/detail_place.tcl $(TOP_COMMON)
$(TOP_BUILD)/4_1_cts.hash: $(TOP_BUILD)/3_3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_BACKEND)
$(TOP_BUILD)/4_2_repair.hash: $(TOP_BUILD)/4_1_cts.odb $(TOP_FLOW)/repair.tcl $(TOP_BACKEND)
$(TOP_BUILD)/5_1_grt.hash: $(TOP_BUILD)/4_2_repair.odb $(TOP_FLOW)/global_route.tcl $(TOP_BACKEND)
$(TOP_BUILD)/5_2_route.hash: $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/detail_route.tcl $(TOP_BACKEND)
$(TOP_BUILD)/5_3_eco.hash: $(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/eco.tcl $(TOP_BACKEND)
$(TOP_BUILD)/6_final.hash: $(TOP_BUILD)/5_3_eco.odb $(TOP_FLOW)/final.tcl $(TOP_BACKEND)
$(TOP_BUILD)/6_final_gds.hash: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/config.mk $(TOP_BANK_VIEWS)
$(TOP_BUILD)/6_final_gds.hash: private TOP_OUTSIDE_GDS = $(TOP_BANK_GDS)
$(TOP_BUILD)/reports/3_timing_%.hash: $(TOP_BUILD)/3_3_place.odb $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/backend.tcl flow/constraints/saone_amo_%.sdc \
  $(TOP_COMMON)
$(TOP_BUILD)/reports/6_timing_%.hash: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/timing.tcl flow/constraints/saone_amo_%.sdc \
  $(TOP_BACKEND)

# Provisional bank abstract
$(TOP_BUILD)/bank/amo_bank.lef: $(TOP_BUILD)/bank/amo_bank.hash
	python3 $(TOP_FLOW)/bank_abstract.py --lef $@ --lib $(TOP_BUILD)/bank/amo_bank.lib

$(TOP_BUILD)/bank/amo_bank.lib: $(TOP_BUILD)/bank/amo_bank.lef ;

# Run one OpenROAD script in the ORFS environment and time it: script, log name, extra variables
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "saone_amo: $(2) starts with $(THREADS) threads"
	@start=$$(date +%s); \
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/$(1).tcl) RUN_LOG_NAME_STEM=$(2) \
	  TOP_BUILD=$(abspath $(TOP_BUILD)) $(3) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(2).log; echo "saone_amo: $(2) FAILED, log in $(TOP_BUILD)/logs/$(2).log"; exit 1; }; \
	echo "saone_amo: $(2) took $$(( $$(date +%s) - start )) s, log in $(TOP_BUILD)/logs/$(2).log"
endef

# Synthesis
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "saone_amo: 1_synth starts"
	@start=$$(date +%s); \
	$(TOP_ORFS) clean_synth > /dev/null; \
	$(TOP_ORFS) synth > $(TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "saone_amo: 1_synth took $$(( $$(date +%s) - start )) s, log in $(TOP_BUILD)/logs/1_synth.log"
	@cp $(TOP_BUILD)/orfs/results/asap7/saone_amo/base/1_2_yosys.v $@
	@cp $(TOP_BUILD)/orfs/reports/asap7/saone_amo/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	@awk '/ cells$$/ && !total {total = $$1} / amo_bank$$/ {banks = $$1} \
	  END {print "saone_amo: spine " total - banks " cells besides " banks " banks"}' $(TOP_BUILD)/reports/1_synth_stat.txt

# Floorplan, power grid and pins
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/2_1_floorplan.hash
	$(call top_stage,floorplan,2_1_floorplan)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_2_pdn.hash
	$(call top_stage,pdn,2_2_pdn)
	@grep -E "^saone_amo: " $(TOP_BUILD)/logs/2_2_pdn.log
	@cmp -s $(TOP_BUILD)/2_2_pdn_sources.toml signoff/saone_amo.power.toml || \
	  { echo "saone_amo: the grid's feed points differ from signoff/saone_amo.power.toml; run make top-power-sources"; \
	    rm $@; exit 1; }

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/2_3_pins.hash
	$(call top_stage,pins,2_3_pins)

# Scan swap and placement
$(TOP_BUILD)/3_1_scan.odb: $(TOP_BUILD)/3_1_scan.hash
	$(call top_stage,scan,3_1_scan)

$(TOP_BUILD)/3_2_gplace.odb: $(TOP_BUILD)/3_2_gplace.hash
	$(call top_stage,global_place,3_2_gplace)

$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/3_3_place.hash
	$(call top_stage,detail_place,3_3_place)

# Timing by mode
$(TOP_BUILD)/reports/3_timing_%.rpt: $(TOP_BUILD)/reports/3_timing_%.hash
	$(call top_stage,timing,3_timing_$*,TOP_MODE=$* TOP_STAGE=3_3_place)
	@grep -E "^saone_amo: $* (wns|tns)" $(TOP_BUILD)/logs/3_timing_$*.log

$(TOP_BUILD)/reports/6_timing_%.rpt: $(TOP_BUILD)/reports/6_timing_%.hash
	$(call top_stage,timing,6_timing_$*,TOP_MODE=$* TOP_STAGE=6_final)
	@grep -E "^saone_amo: $* .*(wns|tns|hold)" $(TOP_BUILD)/logs/6_timing_$*.log

# Clock tree and repair
$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/4_1_cts.hash
	$(call top_stage,cts,4_1_cts)
	@grep -E "^(cts|saone_amo): " $(TOP_BUILD)/logs/4_1_cts.log

$(TOP_BUILD)/4_2_repair.odb: $(TOP_BUILD)/4_2_repair.hash
	$(call top_stage,repair,4_2_repair)
	@grep -E "^(repair|saone_amo): |RSZ-00(41|59|60|62)" $(TOP_BUILD)/logs/4_2_repair.log

# Global and detailed routing
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_1_grt.hash
	$(call top_stage,global_route,5_1_grt)
	@grep -E "^(grt|saone_amo): |GRT-0(096|103|116)|[Tt]otal overflow|^Total" $(TOP_BUILD)/logs/5_1_grt.log

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_route.hash
	$(call top_stage,detail_route,5_2_route)
	@grep -E "^(drt|saone_amo): " $(TOP_BUILD)/logs/5_2_route.log

# ECO on the routed top: repairs on its extraction, then incremental routing
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_3_eco.hash
	$(call top_stage,eco,5_3_eco)
	@grep -E "^(eco|saone_amo): " $(TOP_BUILD)/logs/5_3_eco.log

# Fill, final netlist and DEF
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.hash
	$(call top_stage,final,6_final)
	@grep -E "^(final|saone_amo): " $(TOP_BUILD)/logs/6_final.log

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# GDS
# The technology file names its LEFs relative to the DEF's folder, so it is written for this one.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final_gds.hash
	@mkdir -p $(TOP_BUILD)/logs
	@echo "saone_amo: 6_final.gds with $(if $(TOP_BANK_GDS),$(TOP_BANK_GDS),no bank GDS, the banks are empty cells)"
	@$(TOP_ORFS) do-klayout_tech do-klayout RESULTS_DIR=$(abspath $(TOP_BUILD)) > $(TOP_BUILD)/logs/6_gds.log 2>&1
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=saone_amo \
	  -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(TOP_BUILD))/orfs/objects/asap7/saone_amo/base/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/6_gds.log; echo "saone_amo: 6_final.gds FAILED"; exit 1; }; \
	echo "saone_amo: 6_final.gds took $$(( $$(date +%s) - start )) s, log in $(TOP_BUILD)/logs/6_gds.log"

# Abstract and timing views, one corner a session
TOP_VIEWS = $(TOP_BUILD)/abstract
TOP_CORNERS = slow typical fast

$(TOP_VIEWS)/saone_amo_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/views.tcl flow/constraints/saone_amo_func.sdc
	$(call top_stage,views,6_views_$*,VIEW_CORNER=$*)

$(TOP_VIEWS)/saone_amo.lef: $(TOP_VIEWS)/saone_amo_typical.lib

.PHONY: top-views
top-views: $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/saone_amo_$(corner).lib) $(TOP_VIEWS)/saone_amo.lef

.PHONY: top top-synth top-floorplan top-place top-timing top-image top-cts top-route top-final top-final-timing
.PHONY: check-floorplan-top check-floorplan-top-final check-floorplan-top-selftest
top: top-place top-cts top-route top-final

top-synth: $(TOP_BUILD)/1_synth.v

top-floorplan: $(TOP_BUILD)/2_3_pins.odb

top-place: $(TOP_BUILD)/3_3_place.odb top-timing top-image

top-timing: $(foreach mode,func bist shift,$(TOP_BUILD)/reports/3_timing_$(mode).rpt)

top-image: $(TOP_BUILD)/3_3_place.png

top-cts: $(TOP_BUILD)/4_2_repair.odb

top-route: $(TOP_BUILD)/5_3_eco.odb

top-final: $(TOP_BUILD)/6_final.gds top-final-timing $(TOP_BUILD)/6_final.png

top-final-timing: $(foreach mode,func bist shift,$(TOP_BUILD)/reports/6_timing_$(mode).rpt)

# Pictures of the placed and the finished top
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb $(TOP_FLOW)/image.tcl
	$(call top_stage,image,$*_image,QT_QPA_PLATFORM=offscreen TOP_IMAGE_STAGE=$*)
	@echo "saone_amo: picture in $@"

# Floorplan check on the placed top
# The self-test feeds the check a database with a bank turned away from the spine and a pin moved off its edge,
# and settings that route on M9, and passes only if the check fails on each.
TOP_CHECK = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_floorplan_top.tcl) \
  PIN_ORDER=$(abspath flow/pins/saone_amo.pins)
TOP_SELFTEST = $(TOP_BUILD)/selftest

check-floorplan-top: $(TOP_BUILD)/3_3_place.odb flow/scripts/check_floorplan_top.tcl
	set -o pipefail; $(TOP_CHECK) RUN_LOG_NAME_STEM=check_floorplan_top CHECK_DB=$(abspath $<) | grep -E "^(PASS|FAIL|check)"

check-floorplan-top-final: $(TOP_BUILD)/6_final.odb flow/scripts/check_floorplan_top.tcl
	set -o pipefail; $(TOP_CHECK) RUN_LOG_NAME_STEM=check_floorplan_top_final CHECK_DB=$(abspath $<) | grep -E "^(PASS|FAIL|check)"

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

# Sign-off's feed points follow the bumps and the grid
.PHONY: top-power-sources
top-power-sources:
	rm -f $(TOP_BUILD)/2_2_pdn.odb
	-$(MAKE) --no-print-directory $(TOP_BUILD)/2_2_pdn.odb
	cp $(TOP_BUILD)/2_2_pdn_sources.toml signoff/saone_amo.power.toml

# Bump map
# The committed bump map follows the die. Rewrite it after the die changes, since pdn.tcl refuses bumps that miss
# their straps.
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/2_1_floorplan.odb
	$(call top_stage,bumps,bumps,BUMP_FILE=$(abspath $(TOP_FLOW)/bumps.csv))
	@grep "saone_amo: wrote" $(TOP_BUILD)/logs/bumps.log
