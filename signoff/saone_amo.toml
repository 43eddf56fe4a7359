include = "signoff/saone_amo.limits.toml"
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

# Scan ports outside shift
# scan_en is held low in func and bist, so the chain ends carry no data there. They get a small outside
# budget against clk, which keeps every path constrained.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
