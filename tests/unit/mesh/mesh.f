rtl/dme_clock_gate.sv
rtl/dme_sram_256x32.sv
rtl/dme_sram_256x48.sv
rtl/dme_mesh_unit.sv
rtl/dme_mesh_median.sv
rtl/dme_mn_reader.sv
rtl/dme_mesh_fitter.sv
tests/models/sg13g2_slgcp_1.sv
tests/unit/mesh/tb_mesh_fitter.sv
