# ---------------------------------------------------------------------------
# measure.mk : scan shift, SLVT share, idle power and partition budgets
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

# =========================================================================
# Top level
# =========================================================================
# The top is measured with its partitions: its netlist holds eight
# instances of vpf_lane, and the partition's routed netlist is read beside
# it. Input files are tested in the recipes and not named as
# prerequisites, so that no target here starts a stage of the flow.
MEASURE_TOP_DIR       ?= $(BUILD)/measure_top
MEASURE_TOP_CPUS      ?= 12-14
MEASURE_TOP_THREADS   ?= 3
# The block's workload simulation takes about 1,300 s alone; at 1,800 s it
# ran out of time once while other runs shared its cores.
MEASURE_TOP_TIMEOUT   ?= 3600
MEASURE_TOP_RUN        = taskset -c $(MEASURE_TOP_CPUS) timeout $(MEASURE_TOP_TIMEOUT)
MEASURE_TOP_KIT       := $(MEASURE_TOP_DIR)/kit

TOP_MEASURE_NETLIST   ?= $(TOP_DIR)/final.v
TOP_MEASURE_SPEF      ?= $(TOP_DIR)/final.spef
TOP_MEASURE_DEF       ?=
TOP_MEASURE_SYNTH     ?= $(TOP_DIR)/synth.v
TOP_MEASURE_LANE      ?= $(LANE_DIR)/final.v
TOP_MEASURE_LANE_SPEF ?= $(LANE_DIR)/final.spef
TOP_MEASURE_LANE_LEF  ?= $(LANE_DIR)/vpf_lane.lef
TOP_MEASURE_LANE_LIB  ?= $(LANE_DIR)/vpf_lane_TT.lib

.PHONY: measure-top measure-top-selftest measure-top-netlist scan-shift-top scan-shift-top-selftest \
        slvt-top slvt-top-selftest idle-power-top idle-power-top-selftest

measure-top: scan-shift-top slvt-top idle-power-block

measure-top-selftest: scan-shift-top-selftest slvt-top-selftest idle-power-block-selftest

# $(1) files that must exist
measure_top_inputs = @for file in $(1); do test -s $$file || { echo "MEASURE ERROR no file $$file"; exit 1; }; done

# The kit's models are prepared by the partition's rules in this folder
ifneq ($(abspath $(MEASURE_DIR)),$(abspath $(MEASURE_TOP_DIR)))
$(MEASURE_TOP_KIT)/cells.f $(MEASURE_TOP_KIT)/fakeram_256x64_power.v:
	@$(MAKE) --no-print-directory MEASURE_DIR=$(MEASURE_TOP_DIR) $@
endif

# =========================================================================
# Netlist of a top that is not routed yet
# =========================================================================
# A copy of the database is taken first, because the flow may rewrite it.
# The measurements then run with TOP_MEASURE_NETLIST and TOP_MEASURE_DEF
# set to the files written here and TOP_MEASURE_SPEF empty, and the power
# of the top's wires is then estimated from its placement.
TOP_MEASURE_DB     ?= $(TOP_DIR)/repair.odb
TOP_SCRATCH_DIR    := $(MEASURE_TOP_DIR)/netlist

measure-top-netlist:
	$(call measure_top_inputs,$(TOP_MEASURE_DB) $(TOP_MEASURE_LANE_LIB))
	@mkdir -p $(TOP_SCRATCH_DIR)
	cp $(TOP_MEASURE_DB) $(TOP_SCRATCH_DIR)/vpf_top.odb
	@echo "$$(sha256sum $(TOP_MEASURE_DB) | cut -c1-16) $$(date -u -r $(TOP_MEASURE_DB) +%FT%TZ) $(TOP_MEASURE_DB)" \
	  > $(TOP_SCRATCH_DIR)/source.txt
	$(call measure_top_netlist,$(TOP_SCRATCH_DIR)/vpf_top.odb,$(TOP_SCRATCH_DIR)/vpf_top) \
	  < /dev/null > $(TOP_SCRATCH_DIR)/log.txt 2>&1 || { tail -20 $(TOP_SCRATCH_DIR)/log.txt; exit 1; }
	@test -s $(TOP_SCRATCH_DIR)/vpf_top.v && test -s $(TOP_SCRATCH_DIR)/vpf_top.def
	@cat $(TOP_SCRATCH_DIR)/source.txt
	@echo "TOP_MEASURE_NETLIST=$(TOP_SCRATCH_DIR)/vpf_top.v TOP_MEASURE_DEF=$(TOP_SCRATCH_DIR)/vpf_top.def" \
	  "TOP_MEASURE_SPEF="

# =========================================================================
# Scan shift through the top's chains
# =========================================================================
# Each chain is traced from its scan output through the top's flops into
# the partition chain that feeds it, on through that chain in the
# partition's netlist, and back out into the top, so that the table of
# lengths and parities covers both levels. The simulation then shifts
# every chain of the block.
TOP_SCAN_DIR ?= $(MEASURE_TOP_DIR)/scan_top

# $(1) top netlist, $(2) folder
define scan_shift_top
	$(call measure_top_inputs,$(1) $(TOP_MEASURE_LANE))
	@mkdir -p $(2)
	python3 scripts/scan_shift.py --netlist $(1) --partition $(TOP_MEASURE_LANE) --out $(2) \
	  | tee $(2)/chains.txt; exit $${PIPESTATUS[0]}
	@printf '%s\n' tests/scan/scan_shift_tb.sv $(2)/scan_dut.sv $(1) $(TOP_MEASURE_LANE) > $(2)/files.f
	@cat $(MEASURE_TOP_KIT)/cells.f >> $(2)/files.f
	@echo $(KIT_SRAM) >> $(2)/files.f
	@$(MEASURE_TOP_RUN) $(call measure_top_sim,$(2)/files.f,scan_shift_tb,$(2)/cache,1) +incdir+$(2) \
	  +seed=1 +four_state > $(2)/sim.log 2>&1; \
	echo "simulator exit $$?" > $(2)/exit.txt
	@grep -E '^(CHAIN|SCAN)' $(2)/sim.log || true
	python3 scripts/scan_shift.py --netlist $(1) --partition $(TOP_MEASURE_LANE) --out $(2) \
	  --check $(2)/sim.log > $(2)/check.txt; status=$$?; grep '^SCAN' $(2)/check.txt; exit $$status
	@grep -qx 'simulator exit 0' $(2)/exit.txt || { cat $(2)/exit.txt; exit 1; }
endef

scan-shift-top: $(MEASURE_TOP_KIT)/cells.f
	$(call scan_shift_top,$(TOP_MEASURE_NETLIST),$(TOP_SCAN_DIR))

# Bad inputs: a cut link into a top flop of chain 5 and a cut link from
# u_lane3 into u_lane4 on the ring_clk chain, which the trace must name,
# and a top flop of chain 13 held out of shift, which only the simulation
# can find.
TOP_SCAN_BAD := $(MEASURE_TOP_DIR)/scan_bad

# $(1) chain, $(2) pin, $(3) name of the copy
define scan_cut_top
	python3 tests/scan/break_chain.py --netlist $(TOP_MEASURE_NETLIST) --partition $(TOP_MEASURE_LANE) \
	  --chain $(1) --pin $(2) --out $(TOP_SCAN_BAD)/$(3).v
	@if python3 scripts/scan_shift.py --netlist $(TOP_SCAN_BAD)/$(3).v --partition $(TOP_MEASURE_LANE) \
	  --out $(TOP_SCAN_BAD)/$(3) > $(TOP_SCAN_BAD)/$(3).log; then \
	  echo "scan check passed a top netlist with a cut chain"; exit 1; fi
	@grep '^SCAN FAIL chain $(1):' $(TOP_SCAN_BAD)/$(3).log
endef

scan-shift-top-selftest: $(MEASURE_TOP_KIT)/cells.f
	$(call measure_top_inputs,$(TOP_MEASURE_NETLIST) $(TOP_MEASURE_LANE))
	@mkdir -p $(TOP_SCAN_BAD)
	$(call scan_cut_top,5,SI,cut_flop)
	$(call scan_cut_top,32,scan_in,cut_partition)
	python3 tests/scan/break_chain.py --netlist $(TOP_MEASURE_NETLIST) --partition $(TOP_MEASURE_LANE) \
	  --chain 13 --pin SE --out $(TOP_SCAN_BAD)/held.v
	@if $(MAKE) --no-print-directory scan-shift-top TOP_MEASURE_NETLIST=$(TOP_SCAN_BAD)/held.v \
	  TOP_SCAN_DIR=$(TOP_SCAN_BAD)/held > $(TOP_SCAN_BAD)/held.log 2>&1; then \
	  echo "scan check passed a top netlist with a flop held out of shift"; exit 1; fi
	@grep '^SCAN FAIL chain 13:' $(TOP_SCAN_BAD)/held.log
	@if grep '^SCAN FAIL chain' $(TOP_SCAN_BAD)/held.log | grep -v '^SCAN FAIL chain 13:'; then \
	  echo "a sound chain failed"; exit 1; fi
	@echo "SELFTEST PASS top scan shift fails on all three bad netlists"

# =========================================================================
# SLVT share of the top's own cells
# =========================================================================
slvt-top:
	$(call measure_top_inputs,$(TOP_MEASURE_SYNTH) $(TOP_MEASURE_NETLIST) $(TOP_MEASURE_LANE))
	python3 scripts/slvt_share_top.py --partition vpf_lane=$(TOP_MEASURE_LANE) $(TOP_MEASURE_SYNTH) \
	  $(TOP_MEASURE_NETLIST)

# Bad input: the top's synthesized netlist with every RVT cell swapped to SLVT
slvt-top-selftest:
	$(call measure_top_inputs,$(TOP_MEASURE_SYNTH))
	@mkdir -p $(MEASURE_TOP_DIR)/slvt_bad
	sed 's/^\( *[A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /' $(TOP_MEASURE_SYNTH) > $(MEASURE_TOP_DIR)/slvt_bad/all_slvt.v
	@if python3 scripts/slvt_share_top.py --partition vpf_lane $(MEASURE_TOP_DIR)/slvt_bad/all_slvt.v \
	  > $(MEASURE_TOP_DIR)/slvt_bad/log.txt; then echo "SLVT check passed a top over its limit"; exit 1; fi
	@grep '^SLVT FAIL' $(MEASURE_TOP_DIR)/slvt_bad/log.txt
	@echo "SELFTEST PASS top SLVT share fails over its limit"

# =========================================================================
# Idle power ratio of the whole block
# =========================================================================
# A gate-level run of the whole block with routed partitions takes too
# long, so each run holds the top's netlist, one partition as its routed
# netlist (u_lane$(TOP_POWER_LANE), under the module name
# vpf_lane_routed) and the other seven as RTL. The top's own cells and the
# routed partition are measured, and the other partitions are taken equal
# to the routed one.
#
# Workload: the testbench's workload run with every partition as RTL
# checks the top's netlist against the case and gives the times of vol
# beats 2048 and 10240 (slabs 1 to 4, steady rate). The mixed run then
# repeats it up to the window's end, with the activity of the window.
# Idle: after reset the block receives nothing, with both clocks running.
# The window opens at TOP_POWER_IDLE_FROM ns, long after the top's gates
# have stopped the partition clocks, and the testbench fails if any
# partition clock has an edge in it. Both cases at TT, the partition with
# its routed parasitics and the top with its own, or with wires estimated
# from placement where it has no SPEF yet.
TOP_POWER_DIR         := $(MEASURE_TOP_DIR)/power
TOP_POWER_SOURCE      ?= $(POWER_SOURCE)
TOP_POWER_LANE        ?= 0
TOP_POWER_IDLE_FROM   ?= 1000
TOP_POWER_IDLE_CYCLES ?= 10000
TOP_POWER_ROOT_workload := vpf_tb/dut
TOP_POWER_ROOT_idle     := top_idle_tb/dut

TOP_POWER_LANE_RTL  = $(addprefix $(TOP_POWER_SOURCE)/rtl/,vpf_pkg.sv vpf_sram.sv vpf_clock_gate.sv vpf_sync.sv \
                      vpf_reset_sync.sv) $(sort $(wildcard $(TOP_POWER_SOURCE)/rtl/lane_*.sv)) \
                      $(TOP_POWER_SOURCE)/rtl/vpf_lane.sv
TOP_POWER_BENCH     = $(TOP_POWER_SOURCE)/tb/vpf_tb_stream_check.sv $(TOP_POWER_SOURCE)/tb/vpf_tb.sv \
                      tests/power/lane_activity.sv
TOP_POWER_INPUTS    = $(TOP_MEASURE_NETLIST) $(or $(TOP_MEASURE_SPEF),$(TOP_MEASURE_DEF)) $(TOP_MEASURE_LANE) \
                      $(TOP_MEASURE_LANE_SPEF) $(TOP_MEASURE_LANE_LEF) $(TOP_MEASURE_LANE_LIB) \
                      $(TOP_POWER_LANE_RTL) $(TOP_POWER_BENCH) tests/power/top_window.sv tests/power/top_idle_tb.sv \
                      $(wildcard $(TOP_POWER_SOURCE)/tests/cases/workload/*.txt)

.SECONDARY: $(addprefix $(TOP_POWER_DIR)/,workload_top.saif workload_lane.saif idle_top.saif idle_lane.saif \
            workload_top_pins.saif workload_lane_pins.saif idle_top_pins.saif idle_lane_pins.saif)

# Every file below follows this list of the inputs' sizes and times, so
# that a new netlist runs them again.
$(TOP_POWER_DIR)/inputs.txt: measure-force
	$(call measure_top_inputs,$(TOP_POWER_INPUTS))
	@mkdir -p $(TOP_POWER_DIR)
	@for file in $(abspath $(TOP_POWER_INPUTS)); do echo "$$(stat -c '%s %Y' $$file) $$file"; done > $@.new
	@echo "lane $(TOP_POWER_LANE) idle $(TOP_POWER_IDLE_FROM) $(TOP_POWER_IDLE_CYCLES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlists of the mixed runs
$(TOP_POWER_DIR)/lane_routed.v: $(TOP_POWER_DIR)/inputs.txt
	sed 's/^module vpf_lane\b/module vpf_lane_routed/' $(TOP_MEASURE_LANE) > $@.new
	@test $$(grep -c '^module vpf_lane_routed\b' $@.new) -eq 1 \
	  || { echo "no module vpf_lane in $(TOP_MEASURE_LANE)"; exit 1; }
	@mv $@.new $@

$(TOP_POWER_DIR)/top_mixed.v: $(TOP_POWER_DIR)/inputs.txt
	sed 's/^\( *\)vpf_lane u_lane$(TOP_POWER_LANE) (/\1vpf_lane_routed u_lane$(TOP_POWER_LANE) (/' \
	  $(TOP_MEASURE_NETLIST) > $@.new
	@test $$(grep -c '^ *vpf_lane_routed u_lane$(TOP_POWER_LANE) (' $@.new) -eq 1 \
	  || { echo "no instance u_lane$(TOP_POWER_LANE) in $(TOP_MEASURE_NETLIST)"; exit 1; }
	@mv $@.new $@

# File lists
# $(1) files
define top_power_list
	@printf '%s\n' $(abspath $(1)) > $@
	@cat $(MEASURE_TOP_KIT)/cells.f >> $@
	@echo $(abspath $(MEASURE_TOP_KIT)/fakeram_256x64_power.v) >> $@
endef

TOP_POWER_KIT = $(MEASURE_TOP_KIT)/cells.f $(MEASURE_TOP_KIT)/fakeram_256x64_power.v

$(TOP_POWER_DIR)/full.f: $(TOP_POWER_DIR)/inputs.txt $(TOP_POWER_KIT)
	$(call top_power_list,$(TOP_POWER_LANE_RTL) $(TOP_MEASURE_NETLIST) $(TOP_POWER_BENCH))

TOP_POWER_MIXED = $(TOP_POWER_DIR)/top_mixed.v $(TOP_POWER_DIR)/lane_routed.v

$(TOP_POWER_DIR)/mixed.f: $(TOP_POWER_MIXED) $(TOP_POWER_KIT)
	$(call top_power_list,$(TOP_POWER_LANE_RTL) $(TOP_POWER_MIXED) $(TOP_POWER_BENCH) tests/power/top_window.sv)

$(TOP_POWER_DIR)/idle.f: $(TOP_POWER_MIXED) $(TOP_POWER_KIT)
	$(call top_power_list,$(TOP_POWER_LANE_RTL) $(TOP_POWER_MIXED) tests/power/top_idle_tb.sv)

# Workload with every partition as RTL, to the end of the case
$(TOP_POWER_DIR)/workload_full.log: $(TOP_POWER_DIR)/full.f
	@echo "workload run, top netlist with RTL partitions, sources from $(TOP_POWER_SOURCE)"
	@(cd $(TOP_POWER_SOURCE) && $(MEASURE_TOP_RUN) $(call measure_top_sim,$(abspath $<),vpf_tb lane_activity, \
	  $(abspath $(TOP_POWER_DIR)/cache_full),1) $(measure_known) +test=workload +period_ns=1) > $@.new 2>&1 \
	  || { grep -v '^ACTIVITY' $@.new | tail -20; exit 1; }
	@grep -E '^(FIGURE|checks|BENCH)' $@.new
	@test "$$(grep -v '^\s*$$' $@.new | grep -v '$(measure_sim_notes)' | tail -1)" = "BENCH PASS" \
	  || { echo "workload run failed"; exit 1; }
	@mv $@.new $@

$(TOP_POWER_DIR)/workload_window.txt: $(TOP_POWER_DIR)/workload_full.log
	python3 scripts/idle_power.py window --log $< --first-beat $(POWER_FIRST_BEAT) \
	  --last-beat $(POWER_LAST_BEAT) > $@.new
	@mv $@.new $@

# Workload with the routed partition, from reset to the window's end. Its
# vol beat at the window's start must fall at the time of the full run.
$(TOP_POWER_DIR)/workload.saif: $(TOP_POWER_DIR)/mixed.f $(TOP_POWER_DIR)/workload_window.txt
	@read start end < $(TOP_POWER_DIR)/workload_window.txt; \
	echo "workload window $$start to $$end ps, u_lane$(TOP_POWER_LANE) routed"; \
	(cd $(TOP_POWER_SOURCE) && $(MEASURE_TOP_RUN) $(call measure_top_sim,$(abspath $<),vpf_tb lane_activity top_window, \
	  $(abspath $(TOP_POWER_DIR)/cache_mixed),1) $(measure_known) \
	  $(call measure_activity,$(abspath $@.new),vpf_tb.dut,$$start) +test=workload +period_ns=1 +stop_ps=$$end) \
	  > $(TOP_POWER_DIR)/workload.log 2>&1 || { grep -v '^ACTIVITY' $(TOP_POWER_DIR)/workload.log | tail -20; exit 1; }; \
	grep -qx "ACTIVITY vol beat $(POWER_FIRST_BEAT) at $$start ps" $(TOP_POWER_DIR)/workload.log \
	  || { echo "vol beat $(POWER_FIRST_BEAT) of the mixed run is not at $$start ps"; exit 1; }
	@grep '^WINDOW' $(TOP_POWER_DIR)/workload.log
	@grep -qx 'WINDOW PASS' $(TOP_POWER_DIR)/workload.log
	@mv $@.new $@

# Idle, from reset
$(TOP_POWER_DIR)/idle.saif: $(TOP_POWER_DIR)/idle.f
	$(MEASURE_TOP_RUN) $(call measure_top_sim,$<,top_idle_tb,$(TOP_POWER_DIR)/cache_idle,1) $(measure_known) \
	  $(call measure_activity,$@.new,top_idle_tb.dut,$(TOP_POWER_IDLE_FROM)000) \
	  +window_from_ns=$(TOP_POWER_IDLE_FROM) +window_cycles=$(TOP_POWER_IDLE_CYCLES) \
	  > $(TOP_POWER_DIR)/idle.log 2>&1 || { tail -20 $(TOP_POWER_DIR)/idle.log; exit 1; }
	@grep '^IDLE' $(TOP_POWER_DIR)/idle.log
	@grep -qx 'IDLE PASS' $(TOP_POWER_DIR)/idle.log
	@echo "$(TOP_POWER_IDLE_FROM)000 $$(( ($(TOP_POWER_IDLE_FROM) + $(TOP_POWER_IDLE_CYCLES)) * 1000 ))" \
	  > $(TOP_POWER_DIR)/idle_window.txt
	@mv $@.new $@

# Nets of each level, then pin activity
$(TOP_POWER_DIR)/%_top.saif: $(TOP_POWER_DIR)/%.saif
	python3 scripts/top_power.py split --saif $< --path $(TOP_POWER_ROOT_$*) --out $@.new
	@mv $@.new $@

$(TOP_POWER_DIR)/%_lane.saif: $(TOP_POWER_DIR)/%.saif
	python3 scripts/top_power.py split --saif $< --path $(TOP_POWER_ROOT_$*)/u_lane$(TOP_POWER_LANE) --out $@.new
	@mv $@.new $@

$(TOP_POWER_DIR)/%_top_pins.saif: $(TOP_POWER_DIR)/%_top.saif
	python3 scripts/idle_power.py pins --netlist $(TOP_MEASURE_NETLIST) --saif $< --scope $(TOP_POWER_ROOT_$*) \
	  --window $(TOP_POWER_DIR)/$*_window.txt --out $@.new
	@mv $@.new $@

$(TOP_POWER_DIR)/%_lane_pins.saif: $(TOP_POWER_DIR)/%_lane.saif
	python3 scripts/idle_power.py pins --netlist $(TOP_MEASURE_LANE) --saif $< \
	  --scope $(TOP_POWER_ROOT_$*)/u_lane$(TOP_POWER_LANE) --window $(TOP_POWER_DIR)/$*_window.txt --out $@.new
	@mv $@.new $@

# Power of each level
$(TOP_POWER_DIR)/top_%/power.rpt: $(TOP_POWER_DIR)/%_top_pins.saif scripts/top_power.tcl constraints/vpf_top_func.sdc
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_REPORTS=$(@D) POWER_NETLIST=$(TOP_MEASURE_NETLIST) \
	  POWER_SPEF=$(TOP_MEASURE_SPEF) POWER_DEF=$(TOP_MEASURE_DEF) POWER_SDC=constraints/vpf_top_func.sdc \
	  POWER_LANE_LEF=$(TOP_MEASURE_LANE_LEF) POWER_LANE_LIB=$(TOP_MEASURE_LANE_LIB) POWER_SAIF=$< \
	  POWER_SCOPE=$(TOP_POWER_ROOT_$*) $(MEASURE_TOP_RUN) openroad -exit -no_init -threads $(MEASURE_TOP_THREADS) \
	  scripts/top_power.tcl < /dev/null > $(@D)/log.txt 2>&1 \
	  || { grep -i error $(@D)/log.txt | tail -20; rm -f $@; exit 1; }
	@test -s $@ || { echo "no power report"; exit 1; }

# In the idle case the partition's clk is stopped by the top's gate, and
# its constraints leave clk undefined.
TOP_POWER_LANE_SDC_workload := constraints/vpf_lane_func.sdc
TOP_POWER_LANE_SDC_idle     := tests/power/lane_gated.sdc

$(TOP_POWER_DIR)/lane_%/power.rpt: $(TOP_POWER_DIR)/%_lane_pins.saif $(POWER_TOOL_FILES) tests/power/lane_gated.sdc
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_REPORTS=$(@D) POWER_NETLIST=$(TOP_MEASURE_LANE) \
	  POWER_SDC=$(TOP_POWER_LANE_SDC_$*) POWER_SPEF=$(TOP_MEASURE_LANE_SPEF) POWER_SAIF=$< \
	  POWER_SCOPE=$(TOP_POWER_ROOT_$*)/u_lane$(TOP_POWER_LANE) $(MEASURE_TOP_RUN) openroad -exit -no_init \
	  -threads $(MEASURE_TOP_THREADS) flow/power/lane_power.tcl < /dev/null > $(@D)/log.txt 2>&1 \
	  || { grep -i error $(@D)/log.txt | tail -20; rm -f $@; exit 1; }
	@test -s $@ || { echo "no power report"; exit 1; }

TOP_POWER_REPORTS = $(addprefix $(TOP_POWER_DIR)/,top_workload/power.rpt top_idle/power.rpt \
                    lane_workload/power.rpt lane_idle/power.rpt)

idle-power-top: $(TOP_POWER_REPORTS)
	@echo "top netlist $(TOP_MEASURE_NETLIST), parasitics $(or $(TOP_MEASURE_SPEF),estimated from $(TOP_MEASURE_DEF))" \
	  > $(TOP_POWER_DIR)/ratio.txt
	@echo "partition netlist $(TOP_MEASURE_LANE), parasitics $(TOP_MEASURE_LANE_SPEF)" >> $(TOP_POWER_DIR)/ratio.txt
	@grep -E '^IDLE (u_lane|clk)' $(TOP_POWER_DIR)/idle.log >> $(TOP_POWER_DIR)/ratio.txt
	@grep '^WINDOW end' $(TOP_POWER_DIR)/workload.log >> $(TOP_POWER_DIR)/ratio.txt
	@cat $(TOP_POWER_DIR)/ratio.txt
	python3 scripts/top_power.py report --top-workload $(TOP_POWER_DIR)/top_workload \
	  --top-idle $(TOP_POWER_DIR)/top_idle --lane-workload $(TOP_POWER_DIR)/lane_workload \
	  --lane-idle $(TOP_POWER_DIR)/lane_idle --lane $(TOP_POWER_LANE) $(if $(TOP_MEASURE_SPEF),,--estimated) \
	  | tee -a $(TOP_POWER_DIR)/ratio.txt; exit $${PIPESTATUS[0]}

# Bad inputs: the two cases swapped, so that idle reads above the
# workload, and a top whose partition clock gates are held open by their
# test enable, which the idle run must refuse.
TOP_POWER_BAD := $(TOP_POWER_DIR)/selftest

idle-power-top-selftest: $(TOP_POWER_REPORTS) $(TOP_POWER_DIR)/idle.f
	@mkdir -p $(TOP_POWER_BAD)
	@if python3 scripts/top_power.py report --top-workload $(TOP_POWER_DIR)/top_idle \
	  --top-idle $(TOP_POWER_DIR)/top_workload --lane-workload $(TOP_POWER_DIR)/lane_idle \
	  --lane-idle $(TOP_POWER_DIR)/lane_workload > $(TOP_POWER_BAD)/swapped.log; then \
	  echo "idle power check passed swapped cases"; exit 1; fi
	@grep '^IDLE FAIL' $(TOP_POWER_BAD)/swapped.log
	python3 tests/power/open_gates.py --netlist $(TOP_POWER_DIR)/top_mixed.v --out $(TOP_POWER_BAD)/gates_open.v
	@sed 's|^$(abspath $(TOP_POWER_DIR)/top_mixed.v)$$|$(abspath $(TOP_POWER_BAD)/gates_open.v)|' \
	  $(TOP_POWER_DIR)/idle.f > $(TOP_POWER_BAD)/idle.f
	@grep -qx '$(abspath $(TOP_POWER_BAD)/gates_open.v)' $(TOP_POWER_BAD)/idle.f
	@if $(MEASURE_TOP_RUN) $(call measure_top_sim,$(TOP_POWER_BAD)/idle.f,top_idle_tb,$(TOP_POWER_BAD)/cache,1) \
	  $(measure_known) +window_from_ns=$(TOP_POWER_IDLE_FROM) +window_cycles=1000 \
	  > $(TOP_POWER_BAD)/gates_open.log 2>&1; then echo "idle run passed with the gates held open"; exit 1; fi
	@grep -E '^ERROR u_lane' $(TOP_POWER_BAD)/gates_open.log | head -3
	@grep -qx 'IDLE FAIL' $(TOP_POWER_BAD)/gates_open.log
	@echo "SELFTEST PASS block idle power fails on swapped cases and on gates held open"

# =========================================================================
# Idle power ratio of the block, every partition measured
# =========================================================================
# One run holds the top's netlist and all eight partitions as their routed
# netlist, so that the top's own cells and u_lane0 to u_lane7 each take
# their own activity from the same workload and idle runs. Each part is
# then analysed alone at TT with its own parasitics, and the block's
# figure is the sum of the nine. The workload window is that of the run
# with RTL partitions above.
TOP_BLOCK_DIR    := $(MEASURE_TOP_DIR)/power_block
TOP_BLOCK_LANES  := 0 1 2 3 4 5 6 7
TOP_BLOCK_WINDOW_workload := $(TOP_POWER_DIR)/workload_window.txt
TOP_BLOCK_WINDOW_idle     := $(TOP_BLOCK_DIR)/idle_window.txt
TOP_BLOCK_NETLISTS = $(TOP_POWER_SOURCE)/rtl/vpf_pkg.sv $(TOP_MEASURE_NETLIST) $(TOP_MEASURE_LANE)

.PHONY: idle-power-block idle-power-block-selftest

$(TOP_BLOCK_DIR)/workload.f: $(TOP_POWER_DIR)/inputs.txt $(TOP_POWER_KIT)
	@mkdir -p $(@D)
	$(call top_power_list,$(TOP_BLOCK_NETLISTS) $(TOP_POWER_BENCH) tests/power/top_window.sv)

$(TOP_BLOCK_DIR)/idle.f: $(TOP_POWER_DIR)/inputs.txt $(TOP_POWER_KIT)
	@mkdir -p $(@D)
	$(call top_power_list,$(TOP_BLOCK_NETLISTS) tests/power/top_idle_tb.sv)

# Workload, from reset to the window's end
$(TOP_BLOCK_DIR)/workload.saif: $(TOP_BLOCK_DIR)/workload.f $(TOP_BLOCK_WINDOW_workload)
	@read start end < $(TOP_BLOCK_WINDOW_workload); began=$$(date +%s); \
	echo "workload window $$start to $$end ps, every partition routed"; \
	(cd $(TOP_POWER_SOURCE) && $(MEASURE_TOP_RUN) $(call measure_top_sim,$(abspath $<),vpf_tb lane_activity top_window, \
	  $(abspath $(TOP_BLOCK_DIR)/cache_workload),1) $(measure_known) \
	  $(call measure_activity,$(abspath $@.new),vpf_tb.dut,$$start) +test=workload +period_ns=1 +stop_ps=$$end) \
	  > $(TOP_BLOCK_DIR)/workload.log 2>&1 || { grep -v '^ACTIVITY' $(TOP_BLOCK_DIR)/workload.log | tail -20; exit 1; }; \
	echo "simulation $$(( $$(date +%s) - began )) s" | tee -a $(TOP_BLOCK_DIR)/workload.log; \
	grep -qx "ACTIVITY vol beat $(POWER_FIRST_BEAT) at $$start ps" $(TOP_BLOCK_DIR)/workload.log \
	  || { echo "vol beat $(POWER_FIRST_BEAT) of the routed run is not at $$start ps"; exit 1; }
	@grep '^WINDOW' $(TOP_BLOCK_DIR)/workload.log
	@grep -qx 'WINDOW PASS' $(TOP_BLOCK_DIR)/workload.log
	@mv $@.new $@

# Idle, from reset
$(TOP_BLOCK_DIR)/idle.saif: $(TOP_BLOCK_DIR)/idle.f
	@began=$$(date +%s); \
	$(MEASURE_TOP_RUN) $(call measure_top_sim,$<,top_idle_tb,$(TOP_BLOCK_DIR)/cache_idle,1) $(measure_known) \
	  $(call measure_activity,$@.new,top_idle_tb.dut,$(TOP_POWER_IDLE_FROM)000) \
	  +window_from_ns=$(TOP_POWER_IDLE_FROM) +window_cycles=$(TOP_POWER_IDLE_CYCLES) \
	  > $(TOP_BLOCK_DIR)/idle.log 2>&1 || { tail -20 $(TOP_BLOCK_DIR)/idle.log; exit 1; }; \
	echo "simulation $$(( $$(date +%s) - began )) s" | tee -a $(TOP_BLOCK_DIR)/idle.log
	@grep '^IDLE' $(TOP_BLOCK_DIR)/idle.log
	@grep -qx 'IDLE PASS' $(TOP_BLOCK_DIR)/idle.log
	@echo "$(TOP_POWER_IDLE_FROM)000 $$(( ($(TOP_POWER_IDLE_FROM) + $(TOP_POWER_IDLE_CYCLES)) * 1000 ))" \
	  > $(TOP_BLOCK_WINDOW_idle)
	@mv $@.new $@

# Activity and power of the top's own cells. $(1) case
define top_block_top
$(TOP_BLOCK_DIR)/$(1)_top.saif: $(TOP_BLOCK_DIR)/$(1).saif
	python3 scripts/top_power.py split --saif $$< --path $(TOP_POWER_ROOT_$(1)) --out $$@.new
	@mv $$@.new $$@

$(TOP_BLOCK_DIR)/$(1)_top_pins.saif: $(TOP_BLOCK_DIR)/$(1)_top.saif
	python3 scripts/idle_power.py pins --netlist $(TOP_MEASURE_NETLIST) --saif $$< --scope $(TOP_POWER_ROOT_$(1)) \
	  --window $(TOP_BLOCK_WINDOW_$(1)) --out $$@.new
	@mv $$@.new $$@

$(TOP_BLOCK_DIR)/top_$(1)/power.rpt: $(TOP_BLOCK_DIR)/$(1)_top_pins.saif scripts/top_power.tcl \
                                     constraints/vpf_top_func.sdc
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_REPORTS=$$(@D) POWER_NETLIST=$(TOP_MEASURE_NETLIST) \
	  POWER_SPEF=$(TOP_MEASURE_SPEF) POWER_DEF=$(TOP_MEASURE_DEF) POWER_SDC=constraints/vpf_top_func.sdc \
	  POWER_LANE_LEF=$(TOP_MEASURE_LANE_LEF) POWER_LANE_LIB=$(TOP_MEASURE_LANE_LIB) POWER_SAIF=$$< \
	  POWER_SCOPE=$(TOP_POWER_ROOT_$(1)) $(MEASURE_TOP_RUN) openroad -exit -no_init -threads $(MEASURE_TOP_THREADS) \
	  scripts/top_power.tcl < /dev/null > $$(@D)/log.txt 2>&1 \
	  || { grep -i error $$(@D)/log.txt | tail -20; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "no power report"; exit 1; }
endef

# Activity and power of one partition. $(1) case, $(2) index
define top_block_lane
$(TOP_BLOCK_DIR)/$(1)_lane$(2).saif: $(TOP_BLOCK_DIR)/$(1).saif
	python3 scripts/top_power.py split --saif $$< --path $(TOP_POWER_ROOT_$(1))/u_lane$(2) --out $$@.new
	@mv $$@.new $$@

$(TOP_BLOCK_DIR)/$(1)_lane$(2)_pins.saif: $(TOP_BLOCK_DIR)/$(1)_lane$(2).saif
	python3 scripts/idle_power.py pins --netlist $(TOP_MEASURE_LANE) --saif $$< \
	  --scope $(TOP_POWER_ROOT_$(1))/u_lane$(2) --window $(TOP_BLOCK_WINDOW_$(1)) --out $$@.new
	@mv $$@.new $$@

$(TOP_BLOCK_DIR)/lane$(2)_$(1)/power.rpt: $(TOP_BLOCK_DIR)/$(1)_lane$(2)_pins.saif $(POWER_TOOL_FILES) \
                                          $(TOP_POWER_LANE_SDC_$(1))
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_REPORTS=$$(@D) POWER_NETLIST=$(TOP_MEASURE_LANE) \
	  POWER_SDC=$(TOP_POWER_LANE_SDC_$(1)) POWER_SPEF=$(TOP_MEASURE_LANE_SPEF) POWER_SAIF=$$< \
	  POWER_SCOPE=$(TOP_POWER_ROOT_$(1))/u_lane$(2) $(MEASURE_TOP_RUN) openroad -exit -no_init \
	  -threads $(MEASURE_TOP_THREADS) flow/power/lane_power.tcl < /dev/null > $$(@D)/log.txt 2>&1 \
	  || { grep -i error $$(@D)/log.txt | tail -20; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "no power report"; exit 1; }
endef

$(foreach case,workload idle,$(eval $(call top_block_top,$(case))))
$(foreach case,workload idle,$(foreach lane,$(TOP_BLOCK_LANES),$(eval $(call top_block_lane,$(case),$(lane)))))

.SECONDARY: $(foreach case,workload idle,$(TOP_BLOCK_DIR)/$(case).saif $(TOP_BLOCK_DIR)/$(case)_top.saif \
            $(TOP_BLOCK_DIR)/$(case)_top_pins.saif $(foreach lane,$(TOP_BLOCK_LANES), \
            $(TOP_BLOCK_DIR)/$(case)_lane$(lane).saif $(TOP_BLOCK_DIR)/$(case)_lane$(lane)_pins.saif))

TOP_BLOCK_REPORTS = $(foreach case,workload idle,$(TOP_BLOCK_DIR)/top_$(case)/power.rpt \
                    $(foreach lane,$(TOP_BLOCK_LANES),$(TOP_BLOCK_DIR)/lane$(lane)_$(case)/power.rpt))

# $(1) case read as the workload, $(2) case read as idle
top_block_parts = --top $(TOP_BLOCK_DIR)/top_$(1) $(TOP_BLOCK_DIR)/top_$(2) $(foreach lane,$(TOP_BLOCK_LANES), \
                  --part u_lane$(lane) $(TOP_BLOCK_DIR)/lane$(lane)_$(1) $(TOP_BLOCK_DIR)/lane$(lane)_$(2))

# The clock arrival at the partitions comes from the routed top's and the
# routed partition's clock reports, read as they stand.
TOP_MEASURE_ARRIVALS  ?= $(dir $(TOP_MEASURE_NETLIST))finish_arrivals.txt
TOP_MEASURE_LANE_ARRIVALS ?= $(LANE_DIR)/finish/arrivals.txt

idle-power-block: $(TOP_BLOCK_REPORTS)
	@echo "top netlist $(TOP_MEASURE_NETLIST), parasitics $(TOP_MEASURE_SPEF)" > $(TOP_BLOCK_DIR)/ratio.txt
	@echo "partition netlist $(TOP_MEASURE_LANE), parasitics $(TOP_MEASURE_LANE_SPEF)" >> $(TOP_BLOCK_DIR)/ratio.txt
	@grep -E '^(IDLE (u_lane|clk)|simulation)' $(TOP_BLOCK_DIR)/idle.log >> $(TOP_BLOCK_DIR)/ratio.txt
	@grep -E '^(WINDOW end|simulation)' $(TOP_BLOCK_DIR)/workload.log >> $(TOP_BLOCK_DIR)/ratio.txt
	@cat $(TOP_BLOCK_DIR)/ratio.txt
	python3 scripts/idle_power.py skew --top-arrivals $(TOP_MEASURE_ARRIVALS) \
	  --partition-arrivals $(TOP_MEASURE_LANE_ARRIVALS) | tee -a $(TOP_BLOCK_DIR)/ratio.txt; exit $${PIPESTATUS[0]}
	python3 scripts/idle_power.py block $(call top_block_parts,workload,idle) \
	  | tee -a $(TOP_BLOCK_DIR)/ratio.txt; exit $${PIPESTATUS[0]}

# Bad inputs: the two cases swapped for every part, so that idle reads
# above the workload, u_lane0's reports given for all eight partitions,
# as the estimate from one partition did, and a top whose partition clock
# gates are held open, which the idle run must refuse.
TOP_BLOCK_BAD := $(TOP_BLOCK_DIR)/selftest

idle-power-block-selftest: $(TOP_BLOCK_REPORTS) $(TOP_BLOCK_DIR)/idle.f
	@mkdir -p $(TOP_BLOCK_BAD)
	@if python3 scripts/idle_power.py block $(call top_block_parts,idle,workload) \
	  > $(TOP_BLOCK_BAD)/swapped.log; then \
	  echo "block idle power check passed swapped cases"; exit 1; fi
	@grep '^IDLE FAIL' $(TOP_BLOCK_BAD)/swapped.log
	@if python3 scripts/idle_power.py block --top $(TOP_BLOCK_DIR)/top_workload $(TOP_BLOCK_DIR)/top_idle \
	  $(foreach lane,$(TOP_BLOCK_LANES),--part u_lane$(lane) $(TOP_BLOCK_DIR)/lane0_workload \
	  $(TOP_BLOCK_DIR)/lane0_idle) > $(TOP_BLOCK_BAD)/one_lane.log; then \
	  echo "block idle power check passed one partition's reports for all eight"; exit 1; fi
	@grep '^IDLE ERROR u_lane1 workload reads' $(TOP_BLOCK_BAD)/one_lane.log
	python3 tests/power/open_gates.py --netlist $(TOP_MEASURE_NETLIST) --out $(TOP_BLOCK_BAD)/gates_open.v
	@sed 's|^$(abspath $(TOP_MEASURE_NETLIST))$$|$(abspath $(TOP_BLOCK_BAD)/gates_open.v)|' \
	  $(TOP_BLOCK_DIR)/idle.f > $(TOP_BLOCK_BAD)/idle.f
	@grep -qx '$(abspath $(TOP_BLOCK_BAD)/gates_open.v)' $(TOP_BLOCK_BAD)/idle.f
	@if $(MEASURE_TOP_RUN) $(call measure_top_sim,$(TOP_BLOCK_BAD)/idle.f,top_idle_tb,$(TOP_BLOCK_BAD)/cache,1) \
	  $(measure_known) +window_from_ns=$(TOP_POWER_IDLE_FROM) +window_cycles=1000 \
	  > $(TOP_BLOCK_BAD)/gates_open.log 2>&1; then echo "idle run passed with the gates held open"; exit 1; fi
	@grep -E '^ERROR u_lane' $(TOP_BLOCK_BAD)/gates_open.log | head -3
	@grep -qx 'IDLE FAIL' $(TOP_BLOCK_BAD)/gates_open.log
	@echo "SELFTEST PASS block idle power fails on swapped cases, on one partition's reports for all" \
	  "and on gates held open"

# =========================================================================
# Partition budgets from the top layout
# =========================================================================
# The latest top database is copied, because the flow may rewrite it, and
# the router writes its DEF: the openroad release here cannot read the
# router's database schema. Each mode writes its budget constraints.
BUDGET_DIR           := $(BUILD)/budgets
BUDGET_CPUS          ?= 8-11
BUDGET_THREADS       ?= 4
BUDGET_TIMEOUT       ?= 1800
BUDGET_RUN            = taskset -c $(BUDGET_CPUS) timeout $(BUDGET_TIMEOUT)
BUDGET_TOP_DB        ?= $(firstword $(wildcard $(TOP_DIR)/finish.odb $(TOP_DIR)/route.odb $(TOP_DIR)/repair.odb \
                          $(TOP_DIR)/cts.odb))
# The finished top is read with its extraction, earlier ones with wires
# estimated from placement.
BUDGET_SPEF          ?= $(if $(filter %/finish.odb,$(BUDGET_TOP_DB)),$(abspath $(TOP_DIR)/final.spef))
BUDGET_LANE_LEF      ?= $(LANE_DIR)/vpf_lane.lef
BUDGET_LANE_LIB      ?= $(LANE_DIR)/vpf_lane_SS.lib
BUDGET_LANE_ARRIVALS ?= $(LANE_DIR)/finish/arrivals.txt
BUDGET_MODES         := func shift

.PHONY: partition-budgets partition-budgets-selftest partition-budgets-def

partition-budgets partition-budgets-selftest partition-budgets-def: MEASURE_TOP_CPUS = $(BUDGET_CPUS)
partition-budgets partition-budgets-selftest partition-budgets-def: MEASURE_TOP_THREADS = $(BUDGET_THREADS)

# $(1) session folder, $(2) mode, $(3) DEF or database, $(4) constraints
# written, $(5) partition Liberty
define budget_session
	@rm -rf $(1) && mkdir -p $(1)
	@BUDGET_MODE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) BUDGET_DB=$(3) BUDGET_SOURCE="$$(cat $(BUDGET_DIR)/source.txt)" \
	  BUDGET_SPEF=$(BUDGET_SPEF) \
	  BUDGET_LANE_LEF=$(BUDGET_LANE_LEF) BUDGET_LANE_LIB=$(strip $(5)) BUDGET_LANE_ARRIVALS=$(BUDGET_LANE_ARRIVALS) \
	  BUDGET_REPORTS=$(1) BUDGET_SDC=$(strip $(4)) $(BUDGET_RUN) openroad -exit -no_init -threads $(BUDGET_THREADS) \
	  scripts/partition_budgets.tcl < /dev/null > $(1)/log.txt 2>&1; \
	echo "exit $$?" > $(1)/exit.txt

endef

# The database is read as it stands and converted on every run: naming it
# as a prerequisite would start the top's flow.
partition-budgets-def:
	@test -n "$(BUDGET_TOP_DB)" || { echo "BUDGET ERROR no top database in $(TOP_DIR)"; exit 1; }
	$(call measure_top_inputs,$(BUDGET_TOP_DB) $(TOP_MEASURE_LANE_LIB))
	@mkdir -p $(BUDGET_DIR)
	cp $(BUDGET_TOP_DB) $(BUDGET_DIR)/vpf_top.odb
	@echo "$(BUDGET_TOP_DB) sha256 $$(sha256sum $(BUDGET_TOP_DB) | cut -c1-16) of $$(date -u -r $(BUDGET_TOP_DB) +%FT%TZ)" \
	  > $(BUDGET_DIR)/source.txt
	$(call measure_top_netlist,$(BUDGET_DIR)/vpf_top.odb,$(BUDGET_DIR)/vpf_top) \
	  < /dev/null > $(BUDGET_DIR)/convert.log 2>&1 || { tail -20 $(BUDGET_DIR)/convert.log; exit 1; }
	@test -s $(BUDGET_DIR)/vpf_top.def
	@rm $(BUDGET_DIR)/vpf_top.odb

partition-budgets: partition-budgets-def
	@cat $(BUDGET_DIR)/source.txt
	$(foreach mode,$(BUDGET_MODES),$(call budget_session,$(BUDGET_DIR)/$(mode),$(mode),$(abspath $(BUDGET_DIR)/vpf_top.def),\
	  constraints/vpf_lane_budget_$(mode).sdc,$(BUDGET_LANE_LIB)))
	@for mode in $(BUDGET_MODES); do \
	  grep -A60 "^partition budgets $$mode:" $(BUDGET_DIR)/$$mode/log.txt \
	    || grep -E '^Error|partition_budgets:' $(BUDGET_DIR)/$$mode/log.txt | tail -5; \
	done
	@for mode in $(BUDGET_MODES); do grep -qx 'exit 0' $(BUDGET_DIR)/$$mode/exit.txt \
	  || { echo "BUDGET FAIL $$mode: $$(cat $(BUDGET_DIR)/$$mode/exit.txt)"; exit 1; }; done
	@echo "BUDGETS WRITTEN constraints/vpf_lane_budget_func.sdc constraints/vpf_lane_budget_shift.sdc"

# The routed partition against the budget constraints at SS, worst setup
# slack for each port group. It fails on a negative slack in either mode.
BUDGET_SLACK_DIR := $(BUDGET_DIR)/slack
BUDGET_SLACK_SDC ?= constraints/vpf_lane_budget_MODE.sdc

.PHONY: partition-budget-slack
partition-budget-slack:
	@rm -rf $(BUDGET_SLACK_DIR) && mkdir -p $(BUDGET_SLACK_DIR)
	@for mode in $(BUDGET_MODES); do \
	  BUDGET_MODE=$$mode BUDGET_SLACK_SDC=$(subst MODE,$$mode,$(BUDGET_SLACK_SDC)) \
	    BUDGET_SLACK_REPORT=$(BUDGET_SLACK_DIR)/$$mode.txt LANE_BUILD=$(abspath $(LANE_DIR)) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(BUDGET_RUN) openroad -exit -no_init -threads $(BUDGET_THREADS) \
	    scripts/partition_budget_slack.tcl < /dev/null > $(BUDGET_SLACK_DIR)/$$mode.log 2>&1; \
	  echo "exit $$?" > $(BUDGET_SLACK_DIR)/$$mode.exit; \
	  cat $(BUDGET_SLACK_DIR)/$$mode.txt 2>/dev/null || grep -E '^Error' $(BUDGET_SLACK_DIR)/$$mode.log | tail -3; \
	  grep '^partition budget slack' $(BUDGET_SLACK_DIR)/$$mode.log; \
	done
	@for mode in $(BUDGET_MODES); do grep -qx 'exit 0' $(BUDGET_SLACK_DIR)/$$mode.exit \
	  || { echo "BUDGET SLACK FAIL $$mode: $$(cat $(BUDGET_SLACK_DIR)/$$mode.exit)"; exit 1; }; done
	@echo "BUDGET SLACK PASS the routed partition meets its budgets in both modes"

# Bad inputs, one functional session each: the top with u_lane5 renamed,
# a partition Liberty that does not exist, and a top DEF that does not
# exist. Each must end on its own message, without constraints.
BUDGET_BAD := $(BUDGET_DIR)/selftest

partition-budgets-selftest: partition-budgets-def
	@rm -rf $(BUDGET_BAD) && mkdir -p $(BUDGET_BAD)
	sed 's/\bu_lane5\b/u_lane9/g' $(BUDGET_DIR)/vpf_top.def > $(BUDGET_BAD)/renamed.def
	@grep -q 'u_lane9 vpf_lane' $(BUDGET_BAD)/renamed.def
	$(call budget_session,$(BUDGET_BAD)/renamed,func,$(abspath $(BUDGET_BAD)/renamed.def),$(BUDGET_BAD)/renamed.sdc,\
	  $(BUDGET_LANE_LIB))
	$(call budget_session,$(BUDGET_BAD)/no_lib,func,$(abspath $(BUDGET_DIR)/vpf_top.def),$(BUDGET_BAD)/no_lib.sdc,$(BUDGET_BAD)/none.lib)
	$(call budget_session,$(BUDGET_BAD)/no_top,func,$(abspath $(BUDGET_BAD)/none.def),$(BUDGET_BAD)/no_top.sdc,\
	  $(BUDGET_LANE_LIB))
	@for case in renamed:'partition u_lane5 is missing' no_lib:'none.lib is missing' no_top:'none.def is missing'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if grep -qx 'exit 0' $(BUDGET_BAD)/$$name/exit.txt; then echo "budgets passed bad input $$name"; exit 1; fi; \
	  test ! -e $(BUDGET_BAD)/$$name.sdc || { echo "budgets wrote constraints for bad input $$name"; exit 1; }; \
	  grep -m1 "partition_budgets: .*$$message" $(BUDGET_BAD)/$$name/log.txt \
	    || { echo "budgets failed on $$name without its message"; exit 1; }; \
	  echo "  $$name: $$(cat $(BUDGET_BAD)/$$name/exit.txt)"; \
	done
	@echo "SELFTEST PASS partition budgets fail on a renamed partition, a missing Liberty and a missing top"
