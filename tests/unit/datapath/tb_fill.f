tests/models/fakeram_256x128.v
tests/models/fakeram_256x64.v
tests/models/fakeram7_128x64.v
rtl/dpda_sram_256x128.sv
rtl/dpda_sram_256x64.sv
rtl/dpda_sram_128x64.sv
rtl/dpda_fill_multiply.sv
rtl/dpda_fill_convert.sv
rtl/dpda_fill.sv
tests/unit/datapath/datapath_reference.sv
tests/unit/datapath/tb_fill.sv
