# saone_amo settings from the clock tree on

# Corners of the repairs and reports
# The memories have a typical view only, which every corner reads.
export REPAIR_CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB) $(MEMORY_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_TYPICAL_LIB) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB) $(MEMORY_LIBS)

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40

# Bank clocks, in ps at the slow corner, and ps per um of wire
# Each bank clock pin is driven by its own buffer, hung on the tree net that brings the bank's port
# registers closest to the spine's registers at the bank pins. The bank's insertion is read from its
# Liberty view unless it is set here.
export BANK_CLOCK_INSERTION =
export BANK_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export BANK_CLOCK_BUFFER_DELAY = 25
export BANK_CLOCK_WIRE_DELAY = 0.3
export BANK_CLOCK_TOLERANCE = 5
export BANK_CLOCK_TRIES = 8

# Station clocks, in ps at the slow corner
# Each station's flops are clocked this much before the mean of the other registers. The south station's
# inputs then meet hold without delay chains, and keep 1000 - 550 - 30 ps, less this offset, for setup. The
# north station is brought to the mean.
export STATION_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export SOUTH_STATION_CLOCK_EARLY = 150
export NORTH_STATION_CLOCK_EARLY = 0

# Port register leaves, in ps at the slow corner and um
export PORT_CLOCK_TOLERANCE = 20
export PORT_CLOCK_REACH = 40

# Clock pin slew at the slow corner that the tree buffers are upsized to meet, in ps
export CLOCK_SLEW_TARGET = 65

# Timing repair, in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export HOLD_BUFFER_PERCENT = 40

# Fill
export TOP_FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
