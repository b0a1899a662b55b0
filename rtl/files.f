rtl/zws_sram_256x128.sv
rtl/zws_sram_256x64.sv
rtl/zws_sram_128x64.sv
rtl/zws_sram_256x34.sv
rtl/zws_sram_256x32.sv
rtl/zws_clock_gate.sv
rtl/zws_sync.sv
rtl/zws_reset_sync.sv
rtl/zws_secded_encode.sv
rtl/zws_secded_decode.sv
rtl/zws_assigner.sv
rtl/zws_desc_cache.sv
rtl/zws_ingress.sv
rtl/zws_staging.sv
rtl/zws_drain.sv
rtl/zws_spill_first.sv
rtl/zws_spill.sv
rtl/zws_axi_master_skid.sv
rtl/zws_axi_master.sv
rtl/zws_regs.sv
rtl/zws_rrb_pipe.sv
rtl/zws_top.sv
