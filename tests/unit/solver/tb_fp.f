rtl/dpda_fp_add.sv
rtl/dpda_fp_mul.sv
rtl/dpda_fp_recip.sv
tests/unit/solver/tb_fp.sv
