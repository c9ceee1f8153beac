{
  "top": "mre_repacker",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_repacker.sv",
    "rtl/mre_repacker_binding.sv",
    "rtl/mre_repacker_generator.sv",
    "rtl/mre_repacker_intake_buffer.sv",
    "rtl/mre_repacker_reader.sv",
    "rtl/mre_repacker_reports.sv",
    "rtl/mre_repacker_requests.sv",
    "rtl/mre_repacker_rq_fifo.sv",
    "rtl/mre_repacker_sent.sv",
    "rtl/mre_sram_256x34.sv"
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
      "rtl/mre_bank.sv",
      "rtl/mre_bank_align.sv",
      "rtl/mre_bank_arbiter.sv",
      "rtl/mre_bank_extract_encode.sv",
      "rtl/mre_bank_extract_select.sv",
      "rtl/mre_bank_inbuf.sv",
      "rtl/mre_bank_merge.sv",
      "rtl/mre_bank_release.sv",
      "rtl/mre_bank_retire.sv",
      "rtl/mre_bank_rotate.sv",
      "rtl/mre_bank_sweep.sv",
      "rtl/mre_regfile_64x64.sv",
      "rtl/mre_reset_sync.sv",
      "rtl/mre_sram_2048x39.sv",
      "rtl/mre_sram_64x256.sv",
      "rtl/mre_top.sv",
      "rtl/mre_top_crossing.sv",
      "rtl/mre_top_descriptor.sv",
      "rtl/mre_top_enqueue.sv",
      "rtl/mre_top_ingest.sv",
      "rtl/mre_top_registers.sv",
      "rtl/mre_top_request.sv",
      "rtl/mre_top_ring.sv",
      "tb/mre_ref_model.sv",
      "tb/mre_tb.sv"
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
    "instance": "dut.u_repacker",
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram7_256x34"
  ],
  "spec": "doc/spec.rst",
  "model": "tb/mre_ref_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_repacker.tcl",
    "sdc": [
      "constraints/mre_repacker.sdc"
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
