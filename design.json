{
  "top": "snb",
  "files": [
    "rtl/snb_pkg.sv",
    "rtl/snb.sv",
    "rtl/snb_axi_issue.sv",
    "rtl/snb_axi_out.sv",
    "rtl/snb_cfg.sv",
    "rtl/snb_chi_link.sv",
    "rtl/snb_clk_mux.sv",
    "rtl/snb_clk_test_mux.sv",
    "rtl/snb_cmpl_fifo.sv",
    "rtl/snb_first_one.sv",
    "rtl/snb_mesh_ctrl.sv",
    "rtl/snb_rbuf.sv",
    "rtl/snb_rd_return.sv",
    "rtl/snb_req_decode.sv",
    "rtl/snb_req_fifo.sv",
    "rtl/snb_req_sched.sv",
    "rtl/snb_reset_sync.sv",
    "rtl/snb_rsp_gen.sv",
    "rtl/snb_secded_dec.sv",
    "rtl/snb_secded_enc.sv",
    "rtl/snb_sram_2p_128x64.sv",
    "rtl/snb_sram_2p_32x46.sv",
    "rtl/snb_sram_2p_64x64.sv",
    "rtl/snb_sync.sv",
    "rtl/snb_wbuf.sv",
    "rtl/snb_xing_ctrl.sv",
    "rtl/snb_xing_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mesh_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem_pll_a",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "mem_pll_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mesh_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snb_tb",
    "files": [
      "model/snb_ref_pkg.sv",
      "tb/snb_tb_pkg.sv",
      "tb/snb_tb_axi_mem.sv",
      "tb/snb_tb_chi.sv",
      "tb/snb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "SNB_UPSET"
    ],
    "plusargs": [
      "+test=workload",
      "+test=write_hold63",
      "+test=reset_mesh",
      "+test=reset_mem",
      "+test=clock_switch",
      "+test=same_line",
      "+test=errors",
      "+test=link",
      "+test=config",
      "+test=opcodes",
      "+test=credits",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/snb_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snb/setup.tcl",
    "sdc": [
      "constraints/snb_high.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}