rtl/common/hdc_pkg.sv
rtl/common/cdc_sync.sv
rtl/common/reset_bridge.sv
rtl/common/toggle_sync.sv
rtl/common/async_fifo.sv
rtl/top/clock_monitor.sv
rtl/top/clk_rst.sv
rtl/ctl/ctl_subsystem.sv
rtl/ctl/reg_bridge.sv
rtl/ctl/core_regs.sv
rtl/link/sata_pkg.sv
rtl/link/link_skid.sv
rtl/link/sata_rx.sv
rtl/link/sata_tx.sv
rtl/link/link_oob.sv
rtl/link/link_recovery.sv
rtl/link/sata_transport.sv
rtl/link/sata_link.sv
rtl/engine/dma_fifo.sv
rtl/engine/dma_read_context.sv
rtl/engine/dma_write_context.sv
rtl/engine/dma_transmit.sv
rtl/engine/dma_engine.sv
rtl/buffer/sector_buffer.sv
rtl/cache/sdram_cache.sv
rtl/code/gf_pkg.sv
rtl/code/rs_dec_syndrome.sv
rtl/code/rs_dec_ribm.sv
rtl/code/rs_dec_chien.sv
rtl/code/rs_decoder.sv
rtl/code/rs_encoder.sv
rtl/media/formatter.sv
rtl/media/media_seq.sv
rtl/ctl/ctl_muldiv.sv
rtl/ctl/ctl_core.sv
rtl/ctl/ctl_ram.sv
rtl/ctl/ctl_bus.sv
rtl/ctl/ctl_flash.sv
rtl/ctl/ctl_regs.sv
rtl/ctl/ctl_uart.sv
rtl/buffer/buffer_bank.sv
rtl/cache/sdram_pads.sv
rtl/cache/sdram_ctrl.sv
rtl/cache/cache_pipe.sv
rtl/cache/cache_front.sv
rtl/code/rs_enc_page.sv
rtl/media/media_fifo.sv
rtl/media/media_serial.sv
rtl/cache/cache_copy.sv
rtl/top/hdc_top.sv
