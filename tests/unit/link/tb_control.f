rtl/dpda_control.sv
tests/unit/link/tb_control.sv
