rtl/dme_reset_sync.sv
rtl/dme_regfile.sv
rtl/dme_cfg_bridge.sv
tests/unit/top/tb_regs.sv
