tests/models/fakeram7_2048x39.v
tests/models/fakeram7_128x64.v
rtl/dpda_sram_2048x39.sv
rtl/dpda_sram_128x64.sv
rtl/dpda_basis_scale.sv
rtl/dpda_basis.sv
tests/unit/datapath/datapath_reference.sv
tests/unit/datapath/tb_basis.sv
