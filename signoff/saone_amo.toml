# The supplies' feed points under the bumps are generated with the top's power grid
include = ["signoff/saone_amo.limits.toml", "signoff/saone_amo.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/saone_amo/1_synth.v"
odb = "build/saone_amo/6_final.odb"
gds = "build/saone_amo/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/saone_amo_func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/saone_amo_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/saone_amo_shift.sdc"]

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/amo_regfile_model.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/amo_regfile_model.sv", "tb/models/fakeregfile_64x64.sv"]

# Bank partition
[[macro]]
name = "amo_bank"
lef = "build/amo_bank/abstract/amo_bank.lef"
gds = "build/amo_bank/6_final.gds"
lib = { slow = "build/amo_bank/abstract/amo_bank_slow.lib", typical = "build/amo_bank/abstract/amo_bank_typical.lib", fast = "build/amo_bank/abstract/amo_bank_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside reset pins, each released through its own two-flop synchronizer"

# Unused APB bits
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register of the map has a field above bit 23 (BIST_FAIL is the widest), so these read bits are always zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable registers SETUP and BIST_CONTROL use bits 15:0 at most, and the map ignores the rest"

# APB crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle*", "u_apb_reset_sync.reset_n*"]
reason = "the APB request toggle and the APB reset level, each through the two flops of amo_sync in u_command_port"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_port.acknowledge_toggle*", "u_command_port.done_toggle*", "u_command_port.busy*", "u_broadcast.engine_ready*", "u_core_reset_sync.reset_n*"]
reason = "the acknowledge and BIST done toggles, the busy and ready levels and the core reset level, each through the two flops of amo_sync in u_apb_slave"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_bist*", "u_apb_slave.request_barrier*", "u_apb_slave.request_target*"]
reason = "held command data, loaded before request_toggle flips and taken by u_command_port only on the toggle's event"

[[crossing]]
scheme = "qualified"
from = ["u_command_port.acknowledge_refused*", "u_bist_sequencer.fail*"]
reason = "the held setup answer and BIST fail bits, taken by u_apb_slave only on the acknowledge or done toggle's event"

# Constant bank outputs
# The bank ties rsp_data[103:99], the high bits of the status field, low, since no status code exceeds 0x05.
# Its Liberty view gives a constant output no arc, so the top sees them as unclocked.
[[crossing]]
scheme = "static"
from = ["u_bank*.rsp_data[99]", "u_bank*.rsp_data[100]", "u_bank*.rsp_data[101]", "u_bank*.rsp_data[102]", "u_bank*.rsp_data[103]"]
reason = "tied low inside every bank (TIELOx1), because the status codes end at 0x05"

# South station clocked early
# The pass-through inputs have a minimum delay of 0 against the mean arrival. The station's flops are clocked
# about 150 ps before the other registers at the slow corner, which meets their hold without delay chains and
# leaves them 270 ps of the 1 ns cycle for setup, and their only fan-out is the north station a die height away.
[[timing.offset]]
name = ["u_passthrough_south.*"]
reason = "useful skew for the pass-through inputs, set by SOUTH_STATION_CLOCK_EARLY in the top's clock tree stage"

# Scan ports outside shift
# scan_en is held low in func and bist, so the chain ends carry no data there. They get a small outside
# budget, which keeps every path constrained, against the clock of the flop behind them: pclk for chain 91,
# clk for the others.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
