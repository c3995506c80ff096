tests/models/fakeram_256x64.v
rtl/dpda_sram_256x64.sv
rtl/dpda_fp_add.sv
rtl/dpda_fp_mul.sv
rtl/dpda_fp_recip.sv
rtl/dpda_solver.sv
tests/unit/solver/tb_solver.sv
