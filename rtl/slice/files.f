rtl/common/ce_clock_gate.sv
rtl/common/ce_reset_watch.sv
rtl/common/ce_sram_256x64.sv
rtl/slice/ce_slice_ingress.sv
rtl/slice/ce_merge_buffer.sv
rtl/slice/ce_bank_pipe.sv
rtl/slice/ce_dump_output.sv
rtl/slice/ce_slice.sv
