../../../rtl/dme_normalizer.sv
tb_normalizer.sv
