# ---------------------------------------------------------------------------
# measure_sim.mk : Poppy commands of the measurement runs
# ---------------------------------------------------------------------------
# Included by tests/measure.mk, which holds the targets. Netlists run with
# the kit's cell models and without their specify blocks.

MEASURE_POPPY ?= poppy

# $(1) file list, $(2) top modules, $(3) cache folder, $(4) seed
measure_sim = $(MEASURE_POPPY) sim -f $(1) $(addprefix --top ,$(2)) -nospecify --timescale 1ns/1ps \
              --threads $(MEASURE_THREADS) --cache $(3) --seed $(4)

# Registers start at 0 where unknown starting values would only blur activity
measure_known = -initreg 0 --x-initial 0

# $(1) SAIF file, $(2) instance path joined by dots, $(3) start in ps
measure_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
