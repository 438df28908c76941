../../models/sg13g2_slgcp_1.sv
../../../rtl/dme_clock_gate.sv
../../../rtl/dme_divider.sv
../../../rtl/dme_peak_fitter.sv
tb_peak_fitter.sv
