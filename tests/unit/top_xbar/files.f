rtl/vpf_pkg.sv
rtl/top_xbar_stage.sv
rtl/top_xbar.sv
tests/unit/top_xbar/tb_top_xbar.sv
