rtl/common/ce_clock_gate.sv
rtl/common/ce_reset_watch.sv
rtl/common/ce_sync.sv
rtl/common/ce_sram_64x256.sv
rtl/top/ce_reset_sync.sv
rtl/top/ce_fifo.sv
rtl/top/ce_fetch_pipe.sv
rtl/top/ce_command.sv
rtl/top/ce_update_steer.sv
rtl/top/ce_dump_seq.sv
rtl/top/ce_dump_buffer.sv
rtl/top/ce_axi_write.sv
rtl/top/ce_axi_read.sv
rtl/top/ce_ring.sv
rtl/top/ce_regs.sv
rtl/top/ce_apb_slave.sv
rtl/top/ce_top.sv
