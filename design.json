{
  "top": "jbd_chip",
  "files": [
    "rtl/jbd_pkg.sv",
    "rtl/jbd_sync.sv",
    "rtl/jbd_clock_gate.sv",
    "rtl/jbd_clock_mux.sv",
    "rtl/jbd_clock_buffer.sv",
    "rtl/jbd_sram_512x64.sv",
    "rtl/jbd_sram_ctx.sv",
    "rtl/jbd_host_fifo.sv",
    "rtl/jbd_spi.sv",
    "rtl/jbd_regs.sv",
    "rtl/jbd_bist_march.sv",
    "rtl/jbd_bist_collar.sv",
    "rtl/jbd_bist.sv",
    "rtl/jbd_mq_decoder.sv",
    "rtl/jbd_row_stream.sv",
    "rtl/jbd_context.sv",
    "rtl/jbd_pattern_writer.sv",
    "rtl/jbd_gray_accum.sv",
    "rtl/jbd_parser.sv",
    "rtl/jbd_decode_memory.sv",
    "rtl/jbd_decode.sv",
    "rtl/jbd_grid.sv",
    "rtl/jbd_pattern_fetch.sv",
    "rtl/jbd_lane.sv",
    "rtl/jbd_band_port.sv",
    "rtl/jbd_band_fill.sv",
    "rtl/jbd_band_ctrl.sv",
    "rtl/jbd_drain.sv",
    "rtl/jbd_render.sv",
    "rtl/jbd_core.sv",
    "rtl/jbd_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "HCLK",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "SCLK",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "RSTn",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jbd_tb",
    "files": [
      "tb/jbd_tb_host.sv",
      "tb/jbd_tb_spi.sv",
      "tb/jbd_tb_engine.sv",
      "tb/jbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=workload",
      "+test=bist",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=operators",
      "+test=edges",
      "+test=regions",
      "+test=malformed",
      "+test=repairs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/jbd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jbd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
