# amo_bank flow settings

export DESIGN_NAME = amo_bank
export DESIGN_NICKNAME = amo_bank
export PLATFORM = asap7
export WORK_HOME = build/amo_bank/orfs
export STAGE_DIR = build/amo_bank

# Synthesis
# DONT_USE_CELLS is given on make's command line, because the platform
# overwrites it. It adds DFFHQx4, which has no scan twin, to the platform's list.
export VERILOG_FILES := $(shell python3 $(dir $(lastword $(MAKEFILE_LIST)))bank_files.py rtl)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/constraints/amo_bank.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Leave the 64-bit adders to ABC instead of the stock full-adder map, because
# the one-cycle fetch-add loop misses 1 GHz with FAx1 and HAxp5 chains.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Memories
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# SCAN_AND_REPAIR_MARGIN is the growth of the cell area from the netlist to
# placement. CORE_MARGIN (2.16 um) is a whole number of rows, sites and M3,
# M4 and M5 tracks, so the core, the macro row and the pins stay on grid.
export TARGET_UTILIZATION = 0.52
export SCAN_AND_REPAIR_MARGIN = 0.10
export ASPECT_RATIO = 1.3
export CORE_MARGIN = 2.16
export MACRO_HALO = 1.08
export PIN_CHANNEL_WIDTH = 8.0
export CHANNEL_DENSITY = 40

# Pins, two M4 tracks apart
export PIN_FILE = flow/pins/amo_bank.pins
export PIN_LAYER = M4
export PIN_PITCH = 0.096
export PIN_GROUP_GAP = 0.96

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Taps
export TAP_DISTANCE = 25
export MIN_ROW_WIDTH = 5.4

# Power grid
# Straps of 0.216 um every 2.7 um put three straps of each supply over every
# memory. OpenROAD's analyzer then estimated at most 0.4% of static drop in the
# placed bank, against the 0.5% allowed.
export SUPPLY_PIN_LAYER = M5
export STRAP_WIDTH = 0.216
export STRAP_SPACING = 0.072
export STRAP_PITCH = 2.7
export STRAP_OFFSET = 1.2

# Placement
export PLACE_DENSITY = 0.60
export CHANNEL_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree, routing and views
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
