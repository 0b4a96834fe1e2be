# ---------------------------------------------------------------------------
# route_def.tcl : DEF of the routed top for extraction
# ---------------------------------------------------------------------------
read_db $::env(TOP_BUILD)/route.odb
write_def $::env(TOP_BUILD)/route.def
