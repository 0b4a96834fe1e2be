# ---------------------------------------------------------------------------
# measure_sim.mk : Poppy and laypnr commands of the measurement runs
# ---------------------------------------------------------------------------
# Included by tests/measure.mk, which holds the targets. Netlists run with
# the kit's cell models and without their specify blocks.

MEASURE_POPPY ?= poppy

# $(1) file list, $(2) top modules, $(3) cache folder, $(4) seed
measure_sim = $(MEASURE_POPPY) sim -f $(1) $(addprefix --top ,$(2)) -nospecify --timescale 1ns/1ps \
              --threads $(MEASURE_THREADS) --cache $(3) --seed $(4)

# Lines of the simulator's own that follow a testbench's last line
measure_sim_notes = ^- \|^$(MEASURE_POPPY): warning

# Registers start at 0 where unknown starting values would only blur activity
measure_known = -initreg 0 --x-initial 0

# $(1) SAIF file, $(2) instance path joined by dots, $(3) start in ps
measure_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# =========================================================================
# Top level
# =========================================================================
MEASURE_LAYPNR ?= laypnr

# $(1) file list, $(2) top modules, $(3) cache folder, $(4) seed
measure_top_sim = $(MEASURE_POPPY) sim -f $(1) $(addprefix --top ,$(2)) -nospecify --timescale 1ns/1ps \
                  --threads $(MEASURE_TOP_THREADS) --cache $(3) --seed $(4)

# Netlist and DEF of a top database, written by the router for a top that
# has no routed netlist yet. $(1) database, $(2) output path without suffix
measure_top_netlist = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_LANE_LIB=$(abspath $(TOP_MEASURE_LANE_LIB)) \
                      NETLIST_DB=$(abspath $(1)) NETLIST_OUT=$(abspath $(2)) \
                      $(MEASURE_TOP_RUN) $(MEASURE_LAYPNR) -threads $(MEASURE_TOP_THREADS) -exit -no_init \
                      scripts/write_netlist.tcl
