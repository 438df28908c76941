rtl/dme_reset_sync.sv
rtl/dme_clock_gate.sv
rtl/dme_sram_256x32.sv
rtl/dme_sram_256x64.sv
rtl/dme_buffer_pair.sv
rtl/dme_loader_framer.sv
rtl/dme_loader.sv
tests/models/sg13g2_slgcp_1.sv
tests/unit/top/tb_buffer_consumer.sv
tests/unit/top/tb_loader.sv
