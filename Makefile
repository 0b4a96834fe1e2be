# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off of the persistence filter
# ---------------------------------------------------------------------------
SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8

.PHONY: all
all: signoff

# Per-area rules
-include tools/tools.mk
-include tools/backend.mk
-include tools/top.mk
-include model/model.mk
-include tests/tests.mk
-include tests/measure.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The README's test command. Each step is a target of its own, so that a
# failing step is named and the rest still run. The steps run side by side
# on their own cores: the top's bench on 0-6, the other checks on 7-8 and
# the partition's layout on 9-14. A step written TARGET:FIRST waits for FIRST.
CI_DIR   := $(BUILD)/ci
CI_STEPS := ci-top-bench ci-lane-flow ci-model ci-lane-design:ci-model \
            ci-lane-equivalence:ci-lane-flow ci-lane-early:ci-lane-equivalence \
            ci-top-synth:ci-lane-flow ci-top-early:ci-top-synth
CI_BENCH  = taskset -c 0-6
CI_CHECKS = taskset -c 7-8

.PHONY: ci $(foreach step,$(CI_STEPS),$(firstword $(subst :, ,$(step))))

ci:
	@scripts/run_steps.sh --jobs 4 --logs $(CI_DIR)/logs $(CI_STEPS)

ci-model:
	$(CI_CHECKS) python3 -m pytest -q tests/test_model.py

ci-top-bench:
	$(CI_BENCH) signoff run signoff/vpf_top.toml --only lock,design,bench,mutants,coverage \
	  --out $(CI_DIR)/top-bench -j 7

ci-lane-design:
	$(CI_CHECKS) signoff run signoff/vpf_lane.toml --only lock,design,coverage --out $(CI_DIR)/lane-design -j 2

ci-lane-flow: lane-place check-floorplan

ci-lane-equivalence: lane-equivalence

ci-lane-early: lane-place
	$(LANE_RUN) signoff run signoff/vpf_lane.toml --early $(LANE_DIR)/place.def --out $(CI_DIR)/lane-early \
	  -j $(LANE_THREADS)

# The top is synthesized against the placed partition's views in CI, since
# the routed views need the whole back end.
ci-top-synth: lane-abstract
	$(MAKE) --no-print-directory top-synth TOP_LANE_LEF=$(LANE_DIR)/placed_views/vpf_lane.lef \
	  TOP_LANE_LIB=$(LANE_DIR)/placed_views/vpf_lane_SS.lib TOP_CPUS=7-8 TOP_THREADS=2

ci-top-early: ci-top-synth
	$(CI_CHECKS) signoff run signoff/vpf_top.toml --early $(TOP_DIR)/synth.v --out $(CI_DIR)/top-early -j 2

# ---------------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------------
# Rebuilds each level from the committed files, runs the sign-off command on
# it, then the project's own checks. Every step runs even when one before it
# fails, and the summary names the failures.
#
# The partition's sign-off runs beside the top's layout, and the top's
# sign-off starts once both have ended, so that one sign-off runs at a
# time. Each whole run records its figures in runs/signoff.csv. The
# partition's scan shift, SLVT share and idle power are steps of their own,
# so that a pending row of one of them covers no other.
SIGNOFF_DIR         := $(BUILD)/signoff
SIGNOFF_TOP_THREADS ?= 10
SIGNOFF_STEPS       := lane-backend xbar fourstate \
                       signoff-lane:lane-backend top-backend:lane-backend \
                       scan-shift-lane:signoff-lane slvt:scan-shift-lane \
                       idle-power-lane:slvt flat_timing:top-backend \
                       partition-budget-slack:lane-backend \
                       measure-top:idle-power-lane+top-backend \
                       signoff-top:signoff-lane+top-backend

.PHONY: signoff signoff-lane signoff-top handoff

signoff:
	@scripts/run_steps.sh --jobs 4 --logs $(SIGNOFF_DIR)/logs $(SIGNOFF_STEPS)

signoff-lane: lane-backend
	signoff run signoff/vpf_lane.toml --out $(SIGNOFF_DIR)/vpf_lane -j $(THREADS) --record

signoff-top: lane-backend top-backend
	signoff run signoff/vpf_top.toml --out $(SIGNOFF_DIR)/vpf_top -j $(SIGNOFF_TOP_THREADS) --record

# Named as its pending row, so that a miss that stands there is reported as
# a listed miss.
.PHONY: flat_timing
flat_timing: lane-backend top-backend
	$(MAKE) --no-print-directory flat-timing

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist,
# SPEF and the constraints by mode, with the partition's budgets.
HANDOFF_DIR := $(BUILD)/handoff

handoff: lane-backend top-backend
	@mkdir -p $(HANDOFF_DIR)/vpf_lane $(HANDOFF_DIR)/vpf_top
	cp $(LANE_DIR)/final.gds $(LANE_DIR)/vpf_lane.lef $(LANE_DIR)/vpf_lane_SS.lib \
	  $(LANE_DIR)/vpf_lane_TT.lib $(LANE_DIR)/vpf_lane_FF.lib $(LANE_DIR)/final.v \
	  $(LANE_DIR)/final.spef constraints/vpf_lane_func.sdc constraints/vpf_lane_shift.sdc \
	  constraints/vpf_lane_budget_func.sdc constraints/vpf_lane_budget_shift.sdc \
	  $(HANDOFF_DIR)/vpf_lane/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/views/vpf_top.lef $(TOP_DIR)/views/vpf_top_SS.lib \
	  $(TOP_DIR)/views/vpf_top_TT.lib $(TOP_DIR)/views/vpf_top_FF.lib $(TOP_DIR)/final.v \
	  $(TOP_DIR)/final.spef constraints/vpf_top_func.sdc constraints/vpf_top_shift.sdc \
	  $(HANDOFF_DIR)/vpf_top/

# ---------------------------------------------------------------------------
# Pin order of the west and east edges, for the integration notes
# ---------------------------------------------------------------------------
.PHONY: pin-order
pin-order: $(BUILD)/vpf_top/synth.v
	python3 flow/top/floorplan.py --lef $(TOP_LANE_LEF) --netlist $(BUILD)/vpf_top/synth.v \
	  --geometry $(BUILD)/vpf_top/pin_order_geometry.tcl --pins $(BUILD)/vpf_top/pin_order_pins.tcl \
	  --band $(TOP_BAND) --pin-table doc/pin_order.rst
