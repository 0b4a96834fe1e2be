# ---------------------------------------------------------------------------
# sim.mk : bench runs in the Poppy four-state simulator
# ---------------------------------------------------------------------------
POPPY        ?= poppy
POPPY_DIR    := $(BENCH_DIR)/poppy
POPPY_FLAGS  := --timescale 1ns/1ps --threads 1 --build-threads 1 --cache $(POPPY_DIR)/cache
POPPY_SEED   ?= 1

$(POPPY_DIR)/bench.f: $(BENCH_SOURCES)
	@mkdir -p $(POPPY_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

# =========================================================================
# Every run of the list
# =========================================================================
.PHONY: bench-poppy
bench-poppy: $(POPPY_DIR)/bench.f
	@mkdir -p $(POPPY_DIR)/logs
	@status=0; \
	while read -r plusargs; do \
	  [ -z "$$plusargs" ] && continue; \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(POPPY_DIR)/logs/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout 1800 $(POPPY) sim -f $(POPPY_DIR)/bench.f --top vpf_tb --seed $(POPPY_SEED) $(POPPY_FLAGS) \
	    $$plusargs $(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  last=$$(grep -v '^\s*$$' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-24s PASS %7.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-24s FAIL %7.1f s  (%s)\n' "$$name" "$$seconds" "$$log"; status=1; \
	  fi; \
	done < $(BENCH_RUNS); \
	exit $$status

# =========================================================================
# Four-state run
# =========================================================================
# Registers start unknown. The bench fails the run when any control output
# (every output but the tdata buses) is X or Z once reset has acted.
.PHONY: fourstate
fourstate: $(POPPY_DIR)/bench.f
	@mkdir -p $(POPPY_DIR)/logs
	@timeout 1800 $(POPPY) sim -f $(POPPY_DIR)/bench.f --top vpf_tb --seed $(POPPY_SEED) $(POPPY_FLAGS) \
	  +test=reset_both +seed=3 $(BENCH_PERIOD) > $(POPPY_DIR)/logs/fourstate.log 2>&1; \
	code=$$?; \
	grep -E '^(ERROR|checks|BENCH)' $(POPPY_DIR)/logs/fourstate.log | tail -20; \
	last=$$(grep -v '^\s*$$' $(POPPY_DIR)/logs/fourstate.log | tail -1); \
	[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]
