rtl/dpda_sync.sv
rtl/dpda_reset_sync.sv
rtl/dpda_async_fifo.sv
rtl/dpda_link_framing.sv
rtl/dpda_link.sv
tests/unit/link/tb_link.sv
