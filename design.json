{
  "top": "rizhao_htx",
  "files": [
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/reset_ctrl.sv",
    "rtl/async_fifo.sv",
    "rtl/axis_rx.sv",
    "rtl/axis_tx.sv",
    "rtl/ingest.sv",
    "rtl/pass_table.sv",
    "rtl/htx_ctrl.sv",
    "rtl/mq_state_table.sv",
    "rtl/mq_byte_fetch.sv",
    "rtl/prefix_adder.sv",
    "rtl/mq_decoder.sv",
    "rtl/context_logic.sv",
    "rtl/stripe_maps.sv",
    "rtl/column_scheduler.sv",
    "rtl/bitplane_decoder.sv",
    "rtl/byte_buffer.sv",
    "rtl/coef_buffer.sv",
    "rtl/decode_lane.sv",
    "rtl/ht_bit_packer.sv",
    "rtl/ht_cxt_vlc_table.sv",
    "rtl/ht_quad_scanner.sv",
    "rtl/ht_quad_context.sv",
    "rtl/ht_quad_coder.sv",
    "rtl/ht_mel_coder.sv",
    "rtl/ht_magsgn_packer.sv",
    "rtl/ht_refine_coder.sv",
    "rtl/ht_slot_writer.sv",
    "rtl/ht_encoder.sv",
    "rtl/assembler.sv",
    "rtl/rizhao_htx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rizhao_htx_tb",
    "files": [
      "tb/axis_checker.sv",
      "tb/rizhao_htx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed +then=vlc_rows",
      "+test=reject +short_over",
      "+test=zeropass +set=order +then=zeropass",
      "+test=large +then=packer",
      "+test=reload +then=visits +timed",
      "+test=backpressure",
      "+test=core_reset_input",
      "+test=core_reset_output",
      "+test=fabric_reset_input",
      "+test=fabric_reset_output",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/htx/transcode.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/sdc/rizhao_htx.sdc"
    ]
  },
  "goal": {
    "figure": "lane_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T T.800 | ISO/IEC 15444-1, Annex C and Annex D",
      "ITU-T T.814 | ISO/IEC 15444-15",
      "An FPGA-Based Fast Two-Symbol Processing Architecture for JPEG 2000 Arithmetic Coding, section 3.1"
    ]
  }
}
