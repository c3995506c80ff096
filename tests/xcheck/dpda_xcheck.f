tests/models/ICGx1_ASAP7_75t_L.v
tests/models/fakeram7_2048x39.v
tests/models/fakeram_256x128.v
tests/models/fakeram_256x64.v
tests/models/fakeram7_128x64.v
rtl/dpda_params.sv
rtl/dpda.sv
rtl/dpda_async_fifo.sv
rtl/dpda_basis.sv
rtl/dpda_basis_scale.sv
rtl/dpda_capture.sv
rtl/dpda_clock_gate.sv
rtl/dpda_control.sv
rtl/dpda_correlator.sv
rtl/dpda_fill.sv
rtl/dpda_fill_convert.sv
rtl/dpda_fill_multiply.sv
rtl/dpda_fp_add.sv
rtl/dpda_fp_mul.sv
rtl/dpda_fp_recip.sv
rtl/dpda_lane.sv
rtl/dpda_link.sv
rtl/dpda_link_framing.sv
rtl/dpda_reset_sync.sv
rtl/dpda_solver.sv
rtl/dpda_sram_128x64.sv
rtl/dpda_sram_2048x39.sv
rtl/dpda_sram_256x128.sv
rtl/dpda_sram_256x64.sv
rtl/dpda_sync.sv
tests/xcheck/dpda_xcheck_tb.sv
