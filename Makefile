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
# failing step is named and the rest still run.
CI_DIR   := $(BUILD)/ci
CI_STEPS := ci-model ci-top-bench ci-lane-design ci-lane-flow ci-lane-early \
            ci-top-synth ci-top-early

.PHONY: ci $(CI_STEPS)

ci:
	@scripts/run_steps.sh $(CI_STEPS)

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-top-bench:
	signoff run signoff/vpf_top.toml --only lock,design,bench --out $(CI_DIR)/top-bench -j $(THREADS)

ci-lane-design:
	signoff run signoff/vpf_lane.toml --only lock,design --out $(CI_DIR)/lane-design -j $(THREADS)

ci-lane-flow: lane-ci

ci-lane-early: lane-place
	signoff run signoff/vpf_lane.toml --early $(LANE_DIR)/place.def --out $(CI_DIR)/lane-early -j $(THREADS)

# The top is synthesized against the placed partition's views in CI, since
# the routed views need the whole back end.
ci-top-synth: lane-abstract
	$(MAKE) --no-print-directory top-synth TOP_LANE_LEF=$(LANE_DIR)/placed_views/vpf_lane.lef \
	  TOP_LANE_LIB=$(LANE_DIR)/placed_views/vpf_lane_SS.lib

ci-top-early: ci-top-synth
	signoff run signoff/vpf_top.toml --early $(TOP_DIR)/synth.v --out $(CI_DIR)/top-early -j $(THREADS)
