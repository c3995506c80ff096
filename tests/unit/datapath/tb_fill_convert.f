rtl/dpda_fill_convert.sv
tests/unit/datapath/datapath_reference.sv
tests/unit/datapath/tb_fill_convert.sv
