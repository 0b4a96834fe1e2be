rtl/vpf_sync.sv
rtl/top_ring.sv
tests/unit/top_ring/tb_top_ring.sv
