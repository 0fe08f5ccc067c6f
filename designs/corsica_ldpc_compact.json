{
  "top": "corsica_ldpc",
  "files": [
    "build/compact/eco/src/rtl/corsica_ldpc.v",
    "build/compact/eco/src/rtl/ldpc_clock_gate.v",
    "build/compact/eco/src/rtl/ldpc_clock_inverter.v",
    "build/compact/eco/src/rtl/ldpc_cnu.v",
    "build/compact/eco/src/rtl/ldpc_cnu_final.v",
    "build/compact/eco/src/rtl/ldpc_cnu_lane.v",
    "build/compact/eco/src/rtl/ldpc_core.v",
    "build/compact/eco/src/rtl/ldpc_hazard.v",
    "build/compact/eco/src/rtl/ldpc_in_fifo.v",
    "build/compact/eco/src/rtl/ldpc_llr_bank.v",
    "build/compact/eco/src/rtl/ldpc_loader.v",
    "build/compact/eco/src/rtl/ldpc_map_mem.v",
    "build/compact/eco/src/rtl/ldpc_min_tree.v",
    "build/compact/eco/src/rtl/ldpc_msg_mem.v",
    "build/compact/eco/src/rtl/ldpc_out.v",
    "build/compact/eco/src/rtl/ldpc_phi_table.v",
    "build/compact/eco/src/rtl/ldpc_psi_table.v",
    "build/compact/eco/src/rtl/ldpc_q_buffer.v",
    "build/compact/eco/src/rtl/ldpc_read_xbar.v",
    "build/compact/eco/src/rtl/ldpc_reset_sync.v",
    "build/compact/eco/src/rtl/ldpc_row_seq.v",
    "build/compact/eco/src/rtl/ldpc_sync.v",
    "build/compact/eco/src/rtl/ldpc_theta_table.v",
    "build/compact/eco/src/rtl/ldpc_vnu.v",
    "build/compact/eco/src/rtl/ldpc_write_xbar.v"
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
      "+test=run_to_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/compact/eco/src/model/decoder.py",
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
