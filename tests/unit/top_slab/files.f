rtl/vpf_pkg.sv
rtl/top_slab.sv
tests/unit/top_slab/tb_top_slab.sv
