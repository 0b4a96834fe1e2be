# ---------------------------------------------------------------------------
# tests.mk : testbench, crossbar bench and four-state runs
# ---------------------------------------------------------------------------

# =========================================================================
# Sources
# =========================================================================
BENCH_DIR      := $(BUILD)/bench
BENCH_JOBS     ?= 3
BENCH_RUNS     := tests/bench_runs.txt
BENCH_PERIOD   := +period_ns=1
BENCH_RTL      := rtl/vpf_pkg.sv $(filter-out rtl/vpf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_KIT      := $(BENCH_DIR)/kit/fakeram_256x64.v \
                  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB       := tb/vpf_tb_stream_check.sv tb/vpf_tb.sv
XBAR_TB        := $(BENCH_TB) tests/xbar_tb.sv
BENCH_SOURCES  := $(BENCH_RTL) $(BENCH_KIT) $(BENCH_TB)
XBAR_SOURCES   := $(BENCH_RTL) $(BENCH_KIT) $(XBAR_TB)

# The options of the sign-off build: warnings stop nothing, unknown initial
# values, and the generated code split into several files and functions.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                   --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
                   -j $(BENCH_JOBS)

# =========================================================================
# Builds
# =========================================================================
# The kit's SRAM model ORs a write into the old word. A corrected copy is made
# in the build folder at run time, so that rewritten regions read back right.
$(BENCH_DIR)/kit/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(BENCH_DIR)/kit
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_DIR)/verilator/Vvpf_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator $(VERILATOR_FLAGS) --top-module vpf_tb --Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator/build.log; exit 1)

$(BENCH_DIR)/xbar/Vxbar_tb: $(XBAR_SOURCES)
	@mkdir -p $(BENCH_DIR)/xbar
	verilator $(VERILATOR_FLAGS) --top-module xbar_tb --Mdir $(BENCH_DIR)/xbar $(XBAR_SOURCES) \
	  > $(BENCH_DIR)/xbar/build.log 2>&1 || (tail -40 $(BENCH_DIR)/xbar/build.log; exit 1)

# =========================================================================
# Runs
# =========================================================================
# One run per line of the run list. A run passes when its last line of its
# own (the simulator's report lines start with '- ') is BENCH PASS.
.PHONY: bench
bench: $(BENCH_DIR)/verilator/Vvpf_tb
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; \
	while read -r plusargs; do \
	  [ -z "$$plusargs" ] && continue; \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout 600 $(BENCH_DIR)/verilator/Vvpf_tb $$plusargs $(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    printf '%-24s PASS %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-24s FAIL %6.1f s  (%s)\n' "$$name" "$$seconds" "$$log"; status=1; \
	  fi; \
	done < $(BENCH_RUNS); \
	exit $$status

# The crossbar bench holds the testbench and runs case rate8. Its verdict is
# the XBAR line; the testbench's own verdict is shown beside it.
.PHONY: xbar
xbar: $(BENCH_DIR)/xbar/Vxbar_tb
	@mkdir -p $(BENCH_DIR)/logs
	@timeout 600 $(BENCH_DIR)/xbar/Vxbar_tb +test=rate8 $(BENCH_PERIOD) > $(BENCH_DIR)/logs/xbar.log 2>&1; \
	sed -n '/^crossbar round trip/,/^XBAR /p' $(BENCH_DIR)/logs/xbar.log; \
	grep '^BENCH ' $(BENCH_DIR)/logs/xbar.log; \
	grep -q '^XBAR PASS' $(BENCH_DIR)/logs/xbar.log && ! grep -q '^XBAR ERROR' $(BENCH_DIR)/logs/xbar.log

# Targets that name the four-state simulator
-include tools/sim.mk
