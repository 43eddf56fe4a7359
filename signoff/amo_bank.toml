include = "signoff/amo_bank.limits.toml"
design = "designs/amo_bank.json"

[files]
synth = "build/amo_bank/1_synth.v"
odb = "build/amo_bank/6_final.odb"
gds = "build/amo_bank/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/amo_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/amo_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/amo_bank.sdc"]

# Port budgets of the partition, derived in the plan
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/amo_regfile_model.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/amo_regfile_model.sv", "tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["rsp_data[99]", "rsp_data[100]", "rsp_data[101]", "rsp_data[102]", "rsp_data[103]"]
reason = "status[7:3] of the response word: every status code (0x00 to 0x05) fits in status[2:0], so synthesis ties the upper bits low"

# Bank unit bench
# The memory model numbers its bank from a u_bankN instance, and this bench names the bank dut, so its faults give bank -1.
[[extra_bench]]
top = "amo_bank_tb"
files = [
  "tb/models/amo_regfile_model.sv",
  "tb/models/fakeregfile_128x64.sv",
  "tb/models/fakeregfile_64x64.sv",
  "tests/bank/amo_bank_tb.sv",
]
plusargs = [
  "+test=directed +seed=21",
  "+test=random +seed=22",
  "+test=random +seed=23",
  "+test=bist +seed=24",
  "+test=resets +seed=25",
  "+test=resets +seed=26",
  "+test=bist_fault +seed=27 +fault_bank=0 +fault_memory=0",
  "+test=bist_fault +seed=28 +fault_bank=0 +fault_memory=4 +fault_row=10 +fault_aggressor=11",
  "+test=bist_fault +seed=29 +fault_bank=0 +fault_memory=5 +fault_value=0 +fault_bit=9",
  "+test=bist_fault +seed=30 +fault_bank=0 +fault_memory=2 +fault_row=19 +fault_aggressor=20",
]
