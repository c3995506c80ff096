tests/models/fakeram7_2048x39.v
rtl/dpda_sram_2048x39.sv
rtl/dpda_capture.sv
tests/unit/datapath/tb_capture.sv
