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
$(BENCH_DIR)/kit/fakeram_256x64.v $(BENCH_DIR)/xbar_gates/kit/fakeram_256x64.v: \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(@D)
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

# =========================================================================
# Crossbar bench on the routed netlists
# =========================================================================
# The top netlist with eight copies of the partition netlist, on the kit's
# cell models and the corrected SRAM model. The bench holds scan_en low.
XBAR_GATES_DIR  := $(BENCH_DIR)/xbar_gates
XBAR_GATES_TOP  ?= $(TOP_DIR)/final.v
XBAR_GATES_LANE ?= $(LANE_DIR)/final.v
XBAR_GATES_CPUS ?= 12-14
XBAR_GATES_RUN  ?= +test=rate8
CELL_MODELS     := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
XBAR_GATES_SRC   = rtl/vpf_pkg.sv $(XBAR_GATES_DIR)/kit/fakeram_256x64.v $(XBAR_GATES_TOP) $(XBAR_GATES_LANE) \
                   $(XBAR_GATES_DIR)/kit/cells.v $(XBAR_TB)

# The kit has models of the RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are the RVT ones under their own names.
$(XBAR_GATES_DIR)/kit/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS); done > $@

# The netlists are not prerequisites, because their rules would run the
# layout. The model is built again when a checksum of its sources changes.
$(XBAR_GATES_DIR)/sources.sha256: FORCE $(XBAR_GATES_DIR)/kit/cells.v $(XBAR_GATES_DIR)/kit/fakeram_256x64.v
	@for netlist in $(XBAR_GATES_TOP) $(XBAR_GATES_LANE); do \
	  [ -f $$netlist ] || { echo "xbar-gates: netlist $$netlist is missing"; exit 1; }; \
	done
	@sha256sum $(XBAR_GATES_SRC) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(XBAR_GATES_DIR)/model/Vxbar_tb: $(XBAR_GATES_DIR)/sources.sha256
	@mkdir -p $(@D)
	taskset -c $(XBAR_GATES_CPUS) verilator $(VERILATOR_FLAGS) -DXBAR_GATES --top-module xbar_tb --Mdir $(@D) \
	  $(XBAR_GATES_SRC) > $(XBAR_GATES_DIR)/build.log 2>&1 || (tail -40 $(XBAR_GATES_DIR)/build.log; exit 1)

# Same verdict as the RTL run. XBAR_GATES_RUN takes the bench's plusargs,
# and +round_trip=N sets another expected delay.
.PHONY: xbar-gates
xbar-gates: $(XBAR_GATES_DIR)/model/Vxbar_tb
	@mkdir -p $(XBAR_GATES_DIR)/logs
	@log=$(XBAR_GATES_DIR)/logs/$$(echo "$(XBAR_GATES_RUN)" | tr -d '+' | tr ' ' ',').log; \
	echo "netlists: top $(XBAR_GATES_TOP), partition $(XBAR_GATES_LANE)"; \
	start=$$(date +%s); \
	taskset -c $(XBAR_GATES_CPUS) timeout 7200 $< $(XBAR_GATES_RUN) $(BENCH_PERIOD) > $$log 2>&1; \
	echo "simulation $$(( $$(date +%s) - start )) s, log $$log"; \
	sed -n '/^crossbar round trip/,/^XBAR /p' $$log; \
	grep '^BENCH ' $$log; \
	grep -q '^XBAR PASS' $$log && ! grep -q '^XBAR ERROR' $$log

# Targets that name the four-state simulator
-include tools/sim.mk

# =========================================================================
# Unit testbenches
# =========================================================================
# Each folder under tests/unit with a files.f is one bench, whose top module
# is tb_<folder>. It passes when its last line starts with PASS. The lane
# slab bench reads a case that its generator writes first.
UNIT_DIR     := $(BENCH_DIR)/unit
UNIT_BENCHES := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/unit/*/files.f))))
UNIT_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j $(BENCH_JOBS)
LANE_SLAB_RTL := rtl/vpf_pkg.sv rtl/vpf_clock_gate.sv rtl/vpf_sync.sv rtl/vpf_reset_sync.sv rtl/vpf_sram.sv \
                 $(sort $(wildcard rtl/lane_*.sv)) rtl/vpf_lane.sv tests/unit/lane_slab/sram_model.sv \
                 tests/unit/lane_slab/tb_lane_slab.sv \
                 -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES)) unit-lane_slab

unit: $(addprefix unit-,$(UNIT_BENCHES)) unit-lane_slab

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@rm -rf $(UNIT_DIR)/$* && mkdir -p $(UNIT_DIR)/$*
	@verilator $(UNIT_FLAGS) --top-module tb_$* --Mdir $(UNIT_DIR)/$* -f tests/unit/$*/files.f \
	  > $(UNIT_DIR)/$*/build.log 2>&1 || (tail -20 $(UNIT_DIR)/$*/build.log; exit 1)
	@timeout 900 $(UNIT_DIR)/$*/Vtb_$* > $(UNIT_DIR)/$*/run.log 2>&1; \
	last=$$(grep -v '^- ' $(UNIT_DIR)/$*/run.log | tail -1); \
	printf '%-12s %s\n' "$*" "$$last"; \
	case "$$last" in PASS*) ;; *) exit 1 ;; esac

unit-lane_slab:
	@rm -rf $(UNIT_DIR)/lane_slab && mkdir -p $(UNIT_DIR)/lane_slab
	@python3 tests/unit/lane_slab/gen_lane_case.py --out $(UNIT_DIR)/lane_slab/case > $(UNIT_DIR)/lane_slab/case.log
	@verilator $(UNIT_FLAGS) --top-module tb_lane_slab --Mdir $(UNIT_DIR)/lane_slab $(LANE_SLAB_RTL) \
	  > $(UNIT_DIR)/lane_slab/build.log 2>&1 || (tail -20 $(UNIT_DIR)/lane_slab/build.log; exit 1)
	@timeout 900 $(UNIT_DIR)/lane_slab/Vtb_lane_slab +case=$(UNIT_DIR)/lane_slab/case \
	  > $(UNIT_DIR)/lane_slab/run.log 2>&1; \
	last=$$(grep -v '^- ' $(UNIT_DIR)/lane_slab/run.log | tail -1); \
	printf '%-12s %s\n' "lane_slab" "$$last"; \
	case "$$last" in PASS*) ;; *) exit 1 ;; esac
