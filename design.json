{
  "top": "rdec",
  "files": [
    "rtl/rdec_sram_256x64.sv",
    "rtl/rdec_sram_128x64.sv",
    "rtl/rdec_regfile_64x64.sv",
    "rtl/rdec_clock_gate.sv",
    "rtl/rdec_reset_sync.sv",
    "rtl/rdec_context_table.sv",
    "rtl/rdec_context_store.sv",
    "rtl/rdec_context_select.sv",
    "rtl/rdec_arith_decoder.sv",
    "rtl/rdec_template.sv",
    "rtl/rdec_level_assembly.sv",
    "rtl/rdec_residual_control.sv",
    "rtl/rdec_entropy_skid.sv",
    "rtl/rdec_bitstream.sv",
    "rtl/rdec_entropy.sv",
    "rtl/rdec_dequant_lane.sv",
    "rtl/rdec_dequant.sv",
    "rtl/rdec_coef_walk.sv",
    "rtl/rdec_coef_buffer.sv",
    "rtl/rdec_residual_return.sv",
    "rtl/rdec_recon_fifo.sv",
    "rtl/rdec_axi_regs_counter.sv",
    "rtl/rdec_axi_regs.sv",
    "rtl/rdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdec_tb",
    "files": [
      "tb/macros/rdec_probe_pkg.sv",
      "tb/macros/ICGx1_ASAP7_75t_R.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/rdec_tb_pkg.sv",
      "tb/rdec_tb_channel.sv",
      "tb/rdec_tb_scoreboard.sv",
      "tb/rdec_tb_info_check.sv",
      "tb/rdec_tb_parser.sv",
      "tb/rdec_tb_transform.sv",
      "tb/rdec_tb_axi.sv",
      "tb/rdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes +first_word_gap=24 +return_stall=40",
      "+test=tools",
      "+test=wavefront",
      "+test=dense",
      "+test=isp",
      "+test=malformed",
      "+test=backpressure +tail_words=1",
      "+test=core_reset +release_edges=4",
      "+test=axi_reset",
      "+test=registers",
      "+test=core_reset +release_edges=4 +first_word_gap=24 +reset_case=quiet_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "unit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
