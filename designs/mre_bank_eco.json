{
  "top": "mre_bank",
  "files": [
    "build/eco/src/rtl/mre_pkg.sv",
    "build/eco/src/rtl/mre_clock_gate.sv",
    "build/eco/src/rtl/mre_sync.sv",
    "build/eco/src/rtl/mre_bank.sv",
    "build/eco/src/rtl/mre_bank_align.sv",
    "build/eco/src/rtl/mre_bank_arbiter.sv",
    "build/eco/src/rtl/mre_bank_extract_encode.sv",
    "build/eco/src/rtl/mre_bank_extract_select.sv",
    "build/eco/src/rtl/mre_bank_inbuf.sv",
    "build/eco/src/rtl/mre_bank_merge.sv",
    "build/eco/src/rtl/mre_bank_release.sv",
    "build/eco/src/rtl/mre_bank_retire.sv",
    "build/eco/src/rtl/mre_bank_rotate.sv",
    "build/eco/src/rtl/mre_bank_sweep.sv",
    "build/eco/src/rtl/mre_sram_64x256.sv",
    "build/eco/src/rtl/mre_regfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "build/eco/src/rtl/mre_repacker.sv",
      "build/eco/src/rtl/mre_repacker_binding.sv",
      "build/eco/src/rtl/mre_repacker_generator.sv",
      "build/eco/src/rtl/mre_repacker_intake_buffer.sv",
      "build/eco/src/rtl/mre_repacker_reader.sv",
      "build/eco/src/rtl/mre_repacker_reports.sv",
      "build/eco/src/rtl/mre_repacker_requests.sv",
      "build/eco/src/rtl/mre_repacker_rq_fifo.sv",
      "build/eco/src/rtl/mre_repacker_sent.sv",
      "build/eco/src/rtl/mre_reset_sync.sv",
      "build/eco/src/rtl/mre_sram_2048x39.sv",
      "build/eco/src/rtl/mre_sram_256x34.sv",
      "build/eco/src/rtl/mre_top.sv",
      "build/eco/src/rtl/mre_top_crossing.sv",
      "build/eco/src/rtl/mre_top_descriptor.sv",
      "build/eco/src/rtl/mre_top_enqueue.sv",
      "build/eco/src/rtl/mre_top_ingest.sv",
      "build/eco/src/rtl/mre_top_registers.sv",
      "build/eco/src/rtl/mre_top_request.sv",
      "build/eco/src/rtl/mre_top_ring.sv",
      "build/eco/src/tb/mre_ref_model.sv",
      "build/eco/src/tb/mre_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=sustained_workload +seed=1",
      "+test=window +seed=2",
      "+test=requests +seed=3",
      "+test=queues +seed=5",
      "+test=stalls +seed=4",
      "+test=random +seed=11",
      "+test=ring +seed=6",
      "+test=core_reset_mid_traffic +seed=7",
      "+test=ring_reset_mid_traffic +seed=8",
      "+test=min_resets +seed=9",
      "+test=crossing_reset +seed=10",
      "+test=low_station_ids +seed=12"
    ],
    "instance": "dut.u_bank0",
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/mre_ref_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_bank.tcl",
    "sdc": [
      "constraints/mre_bank.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
