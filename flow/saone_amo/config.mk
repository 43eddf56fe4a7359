# saone_amo flow settings

export REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = saone_amo
export DESIGN_NICKNAME = saone_amo
export WORK_HOME = $(REPO_DIR)/build/saone_amo/orfs

# Sources
export VERILOG_FILES := $(shell python3 $(REPO_DIR)/flow/saone_amo/spine_files.py $(REPO_DIR)/rtl)
export SYNTH_HDL_FRONTEND = slang

# Leave adders to ABC
# The platform's adder map finds half adders in the buffers' push and pop selects and maps them to HAxp5, a weak
# cell that DONT_USE_CELLS otherwise bars, which put 75 ps on the late pop.
export ADDER_MAP_FILE =
export SDC_FILE = $(REPO_DIR)/flow/constraints/saone_amo_func.sdc

# Hardened bank
# The bank is a black box from its Liberty views. Use the bank flow's abstract once it exists, else the
# provisional one from bank_abstract.py. A corner whose view is missing takes the slow one.
BANK_ABSTRACT = $(REPO_DIR)/build/amo_bank/abstract
ifneq ($(wildcard $(BANK_ABSTRACT)/amo_bank.lef),)
  export BANK_LEF = $(BANK_ABSTRACT)/amo_bank.lef
  BANK_ANY_LIB = $(firstword $(wildcard $(BANK_ABSTRACT)/amo_bank_slow.lib) $(wildcard $(BANK_ABSTRACT)/amo_bank_*.lib))
  export BANK_LIB = $(BANK_ANY_LIB)
  export BANK_SLOW_LIB = $(firstword $(wildcard $(BANK_ABSTRACT)/amo_bank_slow.lib) $(BANK_ANY_LIB))
  export BANK_TYPICAL_LIB = $(firstword $(wildcard $(BANK_ABSTRACT)/amo_bank_typical.lib) $(BANK_SLOW_LIB))
  export BANK_FAST_LIB = $(firstword $(wildcard $(BANK_ABSTRACT)/amo_bank_fast.lib) $(BANK_SLOW_LIB))
else
  export BANK_LEF = $(REPO_DIR)/build/saone_amo/bank/amo_bank.lef
  export BANK_LIB = $(REPO_DIR)/build/saone_amo/bank/amo_bank.lib
  export BANK_SLOW_LIB = $(BANK_LIB)
  export BANK_TYPICAL_LIB = $(BANK_LIB)
  export BANK_FAST_LIB = $(BANK_LIB)
endif

# Memories inside the bank
# Their views are read so that the bank's and the memories' derates in the SDC name existing cells.
MEMORIES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(BANK_LEF) $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LIBS = $(BANK_LIB) $(MEMORY_LIBS)

# Library
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and fill
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
