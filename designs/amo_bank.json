{
  "top": "amo_bank",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/amo_clock_gate.sv",
    "rtl/amo_ram_128x64.sv",
    "rtl/amo_ram_64x64.sv",
    "rtl/amo_bist.sv",
    "rtl/amo_req_queue.sv",
    "rtl/amo_hazard.sv",
    "rtl/amo_word_store.sv",
    "rtl/amo_alu.sv",
    "rtl/amo_barrier.sv",
    "rtl/amo_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "saone_amo_tb",
    "files": [
      "rtl/amo_sync.sv",
      "rtl/amo_reset_sync.sv",
      "rtl/amo_passthrough.sv",
      "rtl/amo_skid_buffer.sv",
      "rtl/amo_ingress.sv",
      "rtl/amo_broadcast.sv",
      "rtl/amo_credit_buffer.sv",
      "rtl/amo_merge.sv",
      "rtl/amo_config_agent.sv",
      "rtl/amo_bist_sequencer.sv",
      "rtl/amo_command_port.sv",
      "rtl/amo_apb_slave.sv",
      "rtl/saone_amo.sv",
      "tb/models/amo_regfile_model.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "model/amo_ref_pkg.sv",
      "tb/saone_amo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forward +seed=2",
      "+test=random +seed=3",
      "+test=barriers +seed=4",
      "+test=backpressure +seed=5",
      "+test=resets +seed=6",
      "+test=reset_bist +seed=7",
      "+test=bist +seed=8",
      "+test=bist_fault +seed=9 +fault_bank=3 +fault_memory=1 +fault_value=0 +fault_bit=9",
      "+test=bist_fault +seed=10 +fault_every_bank +fault_memory=4 +fault_row=19 +fault_aggressor=20 +second_bank=2 +second_memory=5 +second_bit=12",
      "+test=setups +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/amo_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amo_bank/config.mk",
    "sdc": [
      "flow/constraints/amo_bank.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}