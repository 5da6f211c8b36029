{
  "top": "aft_slice",
  "files": [
    "rtl/aft_clock_gate.sv",
    "rtl/aft_sync.sv",
    "rtl/aft_reset_sync.sv",
    "rtl/aft_tp_ram.sv",
    "rtl/aft_bank_pool.sv",
    "rtl/aft_write_buffer.sv",
    "rtl/aft_dec_queue.sv",
    "rtl/aft_slot_table.sv",
    "rtl/aft_port_records.sv",
    "rtl/aft_history.sv",
    "rtl/aft_cred_out.sv",
    "rtl/aft_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aft_tb",
    "files": [
      "rtl/aft_clock_gate.sv",
      "rtl/aft_sync.sv",
      "rtl/aft_reset_sync.sv",
      "rtl/aft_sp_ram.sv",
      "rtl/aft_req_lane.sv",
      "rtl/aft_cfg_lookup.sv",
      "rtl/aft_slot_calc.sv",
      "rtl/aft_count_release.sv",
      "rtl/aft_count_array.sv",
      "rtl/aft_queue_count.sv",
      "rtl/aft_steer.sv",
      "rtl/aft_crossbar.sv",
      "rtl/aft_rsp_out.sv",
      "rtl/aft_cred_merge.sv",
      "rtl/aft_mesh_fifo.sv",
      "rtl/aft_flit_decode.sv",
      "rtl/aft_init_credit.sv",
      "rtl/aft_top.sv",
      "tb/aft_model.sv",
      "tb/aft_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single_slice +seed=2",
      "+test=collisions +seed=3",
      "+test=limits +seed=4",
      "+test=room +seed=5",
      "+test=completions +seed=6",
      "+test=core_reset +seed=7",
      "+test=mesh_reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=models +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/aft_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aft_slice/config.mk",
    "sdc": [
      "constraints/aft_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
