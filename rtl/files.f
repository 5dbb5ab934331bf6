rtl/cdc_sync.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/reset_ctrl.sv
rtl/async_fifo.sv
rtl/axis_rx.sv
rtl/axis_tx.sv
rtl/ingest.sv
rtl/pass_table.sv
rtl/htx_ctrl.sv
rtl/mq_state_table.sv
rtl/mq_byte_fetch.sv
rtl/prefix_adder.sv
rtl/mq_decoder.sv
rtl/context_logic.sv
rtl/stripe_maps.sv
rtl/column_scheduler.sv
rtl/bitplane_decoder.sv
rtl/byte_buffer.sv
rtl/coef_buffer.sv
rtl/decode_lane.sv
rtl/ht_bit_packer.sv
rtl/ht_cxt_vlc_table.sv
rtl/ht_quad_scanner.sv
rtl/ht_quad_context.sv
rtl/ht_quad_coder.sv
rtl/ht_mel_coder.sv
rtl/ht_magsgn_packer.sv
rtl/ht_refine_coder.sv
rtl/ht_slot_writer.sv
rtl/ht_encoder.sv
rtl/assembler.sv
rtl/rizhao_htx.sv
