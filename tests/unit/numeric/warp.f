../../models/sg13g2_slgcp_1.sv
../../../rtl/dme_clock_gate.sv
../../../rtl/dme_warp_mesh.sv
../../../rtl/dme_warp_sample.sv
../../../rtl/dme_warp.sv
tb_warp.sv
