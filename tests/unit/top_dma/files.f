rtl/vpf_pkg.sv
rtl/top_dma.sv
tests/unit/top_dma/tb_top_dma.sv
