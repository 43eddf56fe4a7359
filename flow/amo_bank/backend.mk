# amo_bank settings from the clock tree on

# Corners of the repairs after the tree and of the views
# The memories have a typical view only, which every corner reads.
export REPAIR_CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40

# Memory clock, in ps at the slow corner
# The memories are clocked this much ahead of the registers, which pays their
# 50 ps hold time with skew instead of hold buffers.
export MEMORY_CLOCK_OFFSET = 40
export MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export MEMORY_CLOCK_TRUNKS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# Timing repair, in ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Fill
export BANK_FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
