# ---------------------------------------------------------------------------
# measure.mk : scan shift, SLVT share and idle power of the lane
# ---------------------------------------------------------------------------
MEASURE_DIR     := $(BUILD)/measure
MEASURE_CPUS    ?= 0-2,8
MEASURE_THREADS ?= 4
MEASURE_TIMEOUT ?= 1800
MEASURE_RUN      = taskset -c $(MEASURE_CPUS) timeout $(MEASURE_TIMEOUT)

LANE_DIR        ?= $(BUILD)/vpf_lane
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
MEASURE_NETLIST ?= $(LANE_DIR)/final.v
MEASURE_SPEF    ?= $(LANE_DIR)/final.spef
MEASURE_SYNTH   ?= $(LANE_DIR)/synth.v

# Simulator commands
include tools/measure_sim.mk

.PHONY: measure-lane measure-selftest scan-shift-lane scan-shift-selftest slvt slvt-selftest idle-power-lane

measure-lane: scan-shift-lane slvt idle-power-lane

measure-selftest: scan-shift-selftest slvt-selftest idle-power-selftest

# =========================================================================
# Kit models at run time
# =========================================================================
# The kit ships RVT cell models only. The LVT and SLVT models are the same
# with the flavour's suffix, so copies are renamed in the build folder.
KIT_STDCELL  := $(PLATFORM_DIR)/verilog/stdcell
KIT_RVT      := $(sort $(wildcard $(KIT_STDCELL)/asap7sc7p5t_*_RVT_TT_*.v))
KIT_SRAM     := $(PLATFORM_DIR)/verilog/fakeram_256x64.v
MEASURE_KIT  := $(MEASURE_DIR)/kit

$(MEASURE_KIT)/cells.f: $(KIT_RVT)
	@mkdir -p $(MEASURE_KIT)
	@test -n "$(KIT_RVT)" || { echo "no RVT cell models in $(KIT_STDCELL)"; exit 1; }
	@rm -f $@.new; for model in $(KIT_RVT); do \
	  echo $$model >> $@.new; \
	  for flavour in L SL; do \
	    copy=$(MEASURE_KIT)/$$(basename $$model | sed "s/_RVT_/_$${flavour}VT_/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# For power the SRAM writes without the model's OR into the old word, holds
# its output while disabled, starts at zero and keeps its words on an
# unknown address, so that no unknown value reaches the lane's logic and
# every net has a defined activity.
$(MEASURE_KIT)/fakeram_256x64_power.v: $(KIT_SRAM)
	@mkdir -p $(MEASURE_KIT)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    -e "s/rd_out <= 'x;/rd_out <= rd_out;/" \
	    -e 's/corrupt_mem_on_X_p = 1;/corrupt_mem_on_X_p = 0;/' \
	    -e 's/^   integer j;/   integer j;\n   integer k;\n   initial begin\n      rd_out = 0;\n      for (k = 0; k < WORD_DEPTH; k = k + 1) mem[k] = 0;\n   end/' \
	    $< > $@.new
	@test $$(grep -c 'mem\[addr_in\] <= wd_in;\|rd_out <= rd_out;\|corrupt_mem_on_X_p = 0;\|mem\[k\] = 0;' $@.new) -eq 4 \
	  || { echo "the SRAM model no longer matches its edits"; exit 1; }
	@mv $@.new $@

# =========================================================================
# Scan shift through every chain
# =========================================================================
# The chain table and the netlist's wrapper are traced from the netlist;
# the run must pass every chain of that table.
# $(1) netlist, $(2) folder
define scan_shift
	@mkdir -p $(2)
	python3 scripts/scan_shift.py --netlist $(1) --out $(2)
	@printf '%s\n' tests/scan/scan_shift_tb.sv $(2)/scan_dut.sv $(1) > $(2)/files.f
	@cat $(MEASURE_KIT)/cells.f >> $(2)/files.f
	@echo $(KIT_SRAM) >> $(2)/files.f
	@$(MEASURE_RUN) $(call measure_sim,$(2)/files.f,scan_shift_tb,$(2)/cache,1) +incdir+$(2) \
	  +seed=1 +four_state > $(2)/sim.log 2>&1; \
	echo "simulator exit $$?" > $(2)/exit.txt
	@grep -E '^(CHAIN|SCAN)' $(2)/sim.log || true
	python3 scripts/scan_shift.py --netlist $(1) --out $(2) --check $(2)/sim.log
	@grep -qx 'simulator exit 0' $(2)/exit.txt || { cat $(2)/exit.txt; exit 1; }
endef

scan-shift-lane: $(MEASURE_NETLIST) $(MEASURE_KIT)/cells.f
	$(call scan_shift,$(MEASURE_NETLIST),$(MEASURE_DIR)/scan_lane)

# Bad inputs: a cut link, which the trace must name, and a flop held out
# of shift, which only the simulation can find.
SCAN_BAD := $(MEASURE_DIR)/scan_bad

scan-shift-selftest: $(MEASURE_NETLIST) $(MEASURE_KIT)/cells.f
	@mkdir -p $(SCAN_BAD)
	python3 tests/scan/break_chain.py --netlist $(MEASURE_NETLIST) --chain 2 --pin SI --out $(SCAN_BAD)/cut.v
	@if python3 scripts/scan_shift.py --netlist $(SCAN_BAD)/cut.v --out $(SCAN_BAD)/cut > $(SCAN_BAD)/cut.log; then \
	  echo "scan check passed a netlist with a cut chain"; exit 1; fi
	@grep '^SCAN FAIL chain 2:' $(SCAN_BAD)/cut.log
	python3 tests/scan/break_chain.py --netlist $(MEASURE_NETLIST) --chain 1 --pin SE --out $(SCAN_BAD)/held.v
	@if $(MAKE) --no-print-directory scan-shift-lane MEASURE_NETLIST=$(SCAN_BAD)/held.v \
	  MEASURE_DIR=$(SCAN_BAD)/held > $(SCAN_BAD)/held.log 2>&1; then \
	  echo "scan check passed a netlist with a flop held out of shift"; exit 1; fi
	@grep '^SCAN FAIL chain 1:' $(SCAN_BAD)/held.log
	@if grep '^SCAN FAIL chain [^1]' $(SCAN_BAD)/held.log; then echo "a sound chain failed"; exit 1; fi
	@echo "SELFTEST PASS scan shift fails on both bad netlists"

# =========================================================================
# SLVT share
# =========================================================================
# The synthesized netlist is read as it stands: naming it as a prerequisite
# would start synthesis, whose rule belongs to the flow.
slvt: $(MEASURE_NETLIST)
	python3 scripts/slvt_share.py $(MEASURE_SYNTH) $(MEASURE_NETLIST)

# Bad input: the synthesized netlist with every RVT cell swapped to SLVT
slvt-selftest:
	@mkdir -p $(MEASURE_DIR)/slvt_bad
	sed 's/^\( *[A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /' $(MEASURE_SYNTH) > $(MEASURE_DIR)/slvt_bad/all_slvt.v
	@if python3 scripts/slvt_share.py $(MEASURE_DIR)/slvt_bad/all_slvt.v > $(MEASURE_DIR)/slvt_bad/log.txt; then \
	  echo "SLVT check passed a netlist over its limit"; exit 1; fi
	@grep '^SLVT FAIL' $(MEASURE_DIR)/slvt_bad/log.txt
	@echo "SELFTEST PASS SLVT share fails over its limit"

# =========================================================================
# Idle power ratio of the lane
# =========================================================================
# Workload: the testbench's workload run with every lane routed records
# u_lane0's ports, and a lone routed lane replays that record, with its
# activity taken over slabs 1 to 4 (vol beats 2048 to 10240), where the
# rate is steady. Idle: the lane alone after reset, every input held idle
# and both clocks running. Both at TT with the routed parasitics.
# The RTL, testbench and cases are read from POWER_SOURCE, which
# measure-snapshot can point at the last commit when the working tree runs
# ahead of the routed netlist.
POWER_DIR         := $(MEASURE_DIR)/power_lane
POWER_SOURCE      ?= .
POWER_TOP_RTL      = $(POWER_SOURCE)/rtl/vpf_pkg.sv $(filter-out $(addprefix $(POWER_SOURCE)/rtl/,vpf_pkg.sv \
                     vpf_lane.sv lane_%.sv),$(sort $(wildcard $(POWER_SOURCE)/rtl/*.sv)))
POWER_BENCH        = $(abspath $(POWER_TOP_RTL) $(MEASURE_NETLIST) \
                     $(POWER_SOURCE)/tb/vpf_tb_stream_check.sv $(POWER_SOURCE)/tb/vpf_tb.sv \
                     tests/power/lane_activity.sv)
POWER_CASE         = $(wildcard $(POWER_SOURCE)/tests/cases/workload/*.txt)
POWER_FIRST_BEAT  := 2048
POWER_LAST_BEAT   := 10240
POWER_IDLE_FROM   := 400000
POWER_TOOL_FILES  := flow/power/lane_power.tcl constraints/vpf_lane_func.sdc

.PHONY: measure-snapshot measure-force
measure-force:

measure-snapshot:
	rm -rf $(MEASURE_DIR)/snapshot && mkdir -p $(MEASURE_DIR)/snapshot
	git archive HEAD rtl tb tests/cases | tar -x -C $(MEASURE_DIR)/snapshot
	@echo "$$(git rev-parse --short HEAD) $$(git log -1 --format=%ci)" > $(MEASURE_DIR)/snapshot/commit.txt
	@cat $(MEASURE_DIR)/snapshot/commit.txt

# File lists
$(POWER_DIR)/bench.f: $(POWER_BENCH) $(MEASURE_KIT)/cells.f $(MEASURE_KIT)/fakeram_256x64_power.v measure-force
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(POWER_BENCH) > $@.new
	@sed 's|^\([^/]\)|$(CURDIR)/\1|' $(MEASURE_KIT)/cells.f >> $@.new
	@echo $(abspath $(MEASURE_KIT)/fakeram_256x64_power.v) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) testbench
define power_list
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(1) $(MEASURE_NETLIST) > $@
	@cat $(MEASURE_KIT)/cells.f >> $@
	@echo $(MEASURE_KIT)/fakeram_256x64_power.v >> $@
endef

$(POWER_DIR)/idle.f: tests/power/lane_idle_tb.sv $(MEASURE_NETLIST) $(MEASURE_KIT)/cells.f \
                     $(MEASURE_KIT)/fakeram_256x64_power.v
	$(call power_list,tests/power/lane_idle_tb.sv)

$(POWER_DIR)/replay.f: tests/power/lane_replay_tb.sv $(MEASURE_NETLIST) $(MEASURE_KIT)/cells.f \
                       $(MEASURE_KIT)/fakeram_256x64_power.v
	$(call power_list,tests/power/lane_replay_tb.sv)

# The full run checks the routed lanes against the case, gives the times
# of the window and records u_lane0's ports.
$(POWER_DIR)/lane0.trace: $(POWER_DIR)/bench.f $(POWER_BENCH) $(POWER_CASE)
	@echo "workload run on the routed lanes, sources from $(POWER_SOURCE)"
	@(cd $(POWER_SOURCE) && $(MEASURE_RUN) $(call measure_sim,$(abspath $<),vpf_tb lane_activity, \
	  $(abspath $(POWER_DIR)/cache),1) $(measure_known) +test=workload +period_ns=1 \
	  +record=$(abspath $@.new)) > $(POWER_DIR)/workload_full.log 2>&1 \
	  || { grep -v '^ACTIVITY' $(POWER_DIR)/workload_full.log | tail -20; exit 1; }
	@grep -E '^(FIGURE|checks|BENCH)' $(POWER_DIR)/workload_full.log
	@test "$$(grep -v '^\s*$$' $(POWER_DIR)/workload_full.log | grep -v '^- ' | tail -1)" = "BENCH PASS" \
	  || { echo "workload run failed"; exit 1; }
	@mv $@.new $@

$(POWER_DIR)/window.txt: $(POWER_DIR)/lane0.trace
	python3 scripts/idle_power.py window --log $(POWER_DIR)/workload_full.log --first-beat $(POWER_FIRST_BEAT) \
	  --last-beat $(POWER_LAST_BEAT) > $@.new
	@mv $@.new $@

# The replay ends at the window's end, so its activity covers the window
# alone. The lone lane must give every output value of the record. Its
# testbench runs at a precision of 100 fs, in which the simulator counts
# the window's start.
$(POWER_DIR)/workload.saif: $(POWER_DIR)/replay.f $(POWER_DIR)/window.txt
	@read start end < $(POWER_DIR)/window.txt; echo "window $$start to $$end ps"; \
	$(MEASURE_RUN) $(call measure_sim,$<,lane_replay_tb,$(POWER_DIR)/cache_replay,1) $(measure_known) \
	  $(call measure_activity,$@.new,lane_replay_tb.u_lane,$$((start * 10))) +trace=$(POWER_DIR)/lane0.trace \
	  +stop_ps=$$end > $(POWER_DIR)/replay.log 2>&1 || { tail -20 $(POWER_DIR)/replay.log; exit 1; }
	@grep '^REPLAY' $(POWER_DIR)/replay.log
	@grep -qx 'REPLAY PASS' $(POWER_DIR)/replay.log
	@mv $@.new $@

$(POWER_DIR)/idle.saif: $(POWER_DIR)/idle.f
	$(MEASURE_RUN) $(call measure_sim,$<,lane_idle_tb,$(POWER_DIR)/cache_idle,1) $(measure_known) \
	  $(call measure_activity,$@.new,lane_idle_tb.u_lane,$(POWER_IDLE_FROM)) > $(POWER_DIR)/idle.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/idle.log; exit 1; }
	@grep -x 'IDLE PASS' $(POWER_DIR)/idle.log
	@mv $@.new $@

# Pin activity and power
.SECONDARY: $(POWER_DIR)/workload_pins.saif $(POWER_DIR)/idle_pins.saif

POWER_SCOPE_workload  := lane_replay_tb/u_lane
POWER_SCOPE_idle      := lane_idle_tb/u_lane
POWER_WINDOW_workload := --window $(POWER_DIR)/window.txt

$(POWER_DIR)/%_pins.saif: $(POWER_DIR)/%.saif $(MEASURE_NETLIST)
	python3 scripts/idle_power.py pins --netlist $(MEASURE_NETLIST) --saif $< \
	  --scope $(POWER_SCOPE_$*) $(POWER_WINDOW_$*) --out $@.new
	@mv $@.new $@

$(POWER_DIR)/%/power.rpt: $(POWER_DIR)/%_pins.saif $(MEASURE_SPEF) $(POWER_TOOL_FILES)
	@mkdir -p $(POWER_DIR)/$*
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_REPORTS=$(POWER_DIR)/$* POWER_NETLIST=$(MEASURE_NETLIST) \
	  POWER_SDC=constraints/vpf_lane_func.sdc POWER_SPEF=$(MEASURE_SPEF) POWER_SAIF=$< \
	  POWER_SCOPE=$(POWER_SCOPE_$*) $(MEASURE_RUN) openroad -exit -no_init -threads $(MEASURE_THREADS) \
	  flow/power/lane_power.tcl < /dev/null > $(POWER_DIR)/$*/log.txt 2>&1 \
	  || { grep -i error $(POWER_DIR)/$*/log.txt | tail -20; rm -f $@; exit 1; }
	@test -s $@ || { echo "no power report"; exit 1; }

idle-power-lane: $(POWER_DIR)/workload/power.rpt $(POWER_DIR)/idle/power.rpt
	python3 scripts/idle_power.py report --workload $(POWER_DIR)/workload --idle $(POWER_DIR)/idle \
	  --netlist $(MEASURE_NETLIST) | tee $(POWER_DIR)/ratio.txt; exit $${PIPESTATUS[0]}

# Bad inputs: the two cases swapped, so that idle reads above the
# workload, and a record whose 1000th output value has one bit flipped,
# which the replay must refuse.
.PHONY: idle-power-selftest
idle-power-selftest: $(POWER_DIR)/workload/power.rpt $(POWER_DIR)/idle/power.rpt $(POWER_DIR)/replay.f
	@if python3 scripts/idle_power.py report --workload $(POWER_DIR)/idle --idle $(POWER_DIR)/workload \
	  > $(POWER_DIR)/selftest.log; then echo "idle power check passed swapped cases"; exit 1; fi
	@grep '^IDLE FAIL' $(POWER_DIR)/selftest.log
	@head -20000 $(POWER_DIR)/lane0.trace | python3 -c 'import sys; \
	  lines = sys.stdin.read().splitlines(); \
	  index = [number for number, line in enumerate(lines) if line.startswith("O ")][999]; \
	  kind, time, value = lines[index].split(); \
	  lines[index] = f"{kind} {time} {value[:-1]}{int(value[-1], 16) ^ 1:x}"; \
	  print("\n".join(lines))' > $(POWER_DIR)/flipped.trace
	@if $(MEASURE_RUN) $(call measure_sim,$(POWER_DIR)/replay.f,lane_replay_tb,$(POWER_DIR)/cache_replay,1) \
	  $(measure_known) +trace=$(POWER_DIR)/flipped.trace > $(POWER_DIR)/flipped.log 2>&1; then \
	  echo "replay passed a flipped record"; exit 1; fi
	@grep -x 'REPLAY FAIL' $(POWER_DIR)/flipped.log
	@echo "SELFTEST PASS idle power ratio fails on swapped cases, replay on a flipped record"
