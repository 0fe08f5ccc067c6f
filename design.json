{
  "top": "corsica_ldpc",
  "files": [
    "rtl/corsica_ldpc.v",
    "rtl/ldpc_clock_gate.v",
    "rtl/ldpc_clock_inverter.v",
    "rtl/ldpc_cnu.v",
    "rtl/ldpc_cnu_final.v",
    "rtl/ldpc_cnu_lane.v",
    "rtl/ldpc_core.v",
    "rtl/ldpc_hazard.v",
    "rtl/ldpc_in_fifo.v",
    "rtl/ldpc_llr_bank.v",
    "rtl/ldpc_loader.v",
    "rtl/ldpc_map_mem.v",
    "rtl/ldpc_min_tree.v",
    "rtl/ldpc_msg_mem.v",
    "rtl/ldpc_out.v",
    "rtl/ldpc_phi_table.v",
    "rtl/ldpc_psi_table.v",
    "rtl/ldpc_q_buffer.v",
    "rtl/ldpc_read_xbar.v",
    "rtl/ldpc_reset_sync.v",
    "rtl/ldpc_row_seq.v",
    "rtl/ldpc_sync.v",
    "rtl/ldpc_theta_table.v",
    "rtl/ldpc_vnu.v",
    "rtl/ldpc_write_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "det_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "det_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corsica_ldpc_tb",
    "files": [
      "tb/corsica_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=irregular",
      "+test=packing",
      "+test=lanes",
      "+test=sign_change",
      "+test=malformed",
      "+test=reset_detector",
      "+test=reset_core",
      "+test=reset_repeat",
      "+test=mixed",
      "+test=dense",
      "+test=reset_core +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/corsica_ldpc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hosseini, Chan and Goh, Reconfigurable FPGA LDPC decoder for unstructured codes (2008), Sections II and III-A"
    ]
  }
}
