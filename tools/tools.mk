# ---------------------------------------------------------------------------
# tools.mk : lane partition, synthesis to global placement
# ---------------------------------------------------------------------------
# gatesyn synthesizes, laypnr runs the layout stages and eqcheck proves the
# placed netlist against the RTL. Each stage keeps a content stamp of its
# inputs (files, settings and tool versions) and runs again only when that
# stamp changes, whatever the files' dates.

LANE_DIR      := $(BUILD)/vpf_lane
LANE_THREADS  ?= 6
LANE_CPUS     ?= 9-14
LANE_TIMEOUT  ?= 1800
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

LANE_RTL      := rtl/vpf_pkg.sv rtl/vpf_sram.sv rtl/vpf_clock_gate.sv rtl/vpf_sync.sv \
                 rtl/vpf_reset_sync.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/vpf_lane.sv
LANE_SDC      := constraints/vpf_lane_func.sdc constraints/vpf_lane_shift.sdc
LANE_COMMON   := flow/lane/config.tcl flow/lane/load.tcl tools/lane_stage.tcl $(LANE_SDC)
LANE_CORNERS  := SS TT FF
LANE_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM

LANE_RUN       = taskset -c $(LANE_CPUS) timeout $(LANE_TIMEOUT)
LANE_PNR       = LANE_BUILD=$(abspath $(LANE_DIR)) $(LANE_RUN) \
                 laypnr -threads $(LANE_THREADS) --no-guess
LANE_VERSIONS  = gatesyn --version; laypnr --version; eqcheck --version

# Writes the stamp only when the hash of the listed files and tool versions
# differs. A stamp lists the stage before it as a prerequisite, so that
# stage is brought up to date before its content is hashed.
# Each make writes its own temporary file, since CI runs steps that share
# stages side by side.
define lane_stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(1); $(LANE_VERSIONS); } > $$new 2>&1; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Runs one laypnr stage with the checks that its run record must pass.
# $(1) stage, $(2) checks
define lane_stage
	@rm -rf $(LANE_DIR)/$(1) && mkdir -p $(LANE_DIR)/$(1)
	@start=$$(date +%s); \
	LANE_STAGE=$(1) LANE_CHECKS="$(2)" $(LANE_PNR) --run-record $(abspath $(LANE_DIR))/$(1)/run.json \
	  -exit tools/lane_stage.tcl > $(LANE_DIR)/$(1)/log.txt 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" > $(LANE_DIR)/$(1)/time.txt; \
	tail -1 $(LANE_DIR)/$(1)/log.txt; cat $(LANE_DIR)/$(1)/time.txt; \
	if [ $$status -ne 0 ]; then grep -h "ERROR\|Error" $(LANE_DIR)/$(1)/log.txt | head -20; exit 1; fi
endef

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-abstract \
        lane-eqcheck lane-ci check-floorplan lane-clean FORCE
.DELETE_ON_ERROR:
FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
lane-synth: $(LANE_DIR)/synth.v

$(LANE_DIR)/synth.stamp: FORCE
	$(call lane_stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl)

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.stamp
	@rm -rf $(LANE_DIR)/synth && mkdir -p $(LANE_DIR)/synth
	@start=$$(date +%s); \
	$(LANE_RUN) gatesyn --run-record $(LANE_DIR)/synth/run.json tools/synth.tcl $(LANE_DIR)/synth \
	  constraints/vpf_lane_func.sdc $(LANE_THREADS) $(LANE_RTL) > $(LANE_DIR)/synth/log.txt 2>&1; \
	status=$$?; echo "synth $$(( $$(date +%s) - start )) s exit $$status" > $(LANE_DIR)/synth/time.txt; \
	cat $(LANE_DIR)/synth/time.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LANE_DIR)/synth/log.txt; exit 1; fi
	@grep -h "FLOW-040" $(LANE_DIR)/synth/log.txt
	cp $(LANE_DIR)/synth/vpf_lane.v $@

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
lane-floorplan: $(LANE_DIR)/floorplan/floorplan.odb

$(LANE_DIR)/floorplan.stamp: $(LANE_DIR)/synth.v FORCE
	$(call lane_stamp,$(LANE_DIR)/synth.v $(LANE_COMMON) flow/lane/floorplan.tcl)

$(LANE_DIR)/floorplan/floorplan.odb: $(LANE_DIR)/floorplan.stamp
	$(call lane_stage,floorplan,clocked timed)

lane-scan: $(LANE_DIR)/scan/scan.odb

$(LANE_DIR)/scan.stamp: $(LANE_DIR)/floorplan/floorplan.odb FORCE
	$(call lane_stamp,$(LANE_DIR)/floorplan/floorplan.odb $(LANE_COMMON) flow/lane/scan.tcl \
	  flow/common/scan_swap.tcl)

$(LANE_DIR)/scan/scan.odb: $(LANE_DIR)/scan.stamp
	$(call lane_stage,scan,clocked)

lane-pdn: $(LANE_DIR)/pdn/pdn.odb

$(LANE_DIR)/pdn.stamp: $(LANE_DIR)/scan/scan.odb FORCE
	$(call lane_stamp,$(LANE_DIR)/scan/scan.odb $(LANE_COMMON) flow/lane/pdn.tcl)

$(LANE_DIR)/pdn/pdn.odb: $(LANE_DIR)/pdn.stamp
	$(call lane_stage,pdn,power_grid)

lane-place: $(LANE_DIR)/place.def

$(LANE_DIR)/place.stamp: $(LANE_DIR)/pdn/pdn.odb FORCE
	$(call lane_stamp,$(LANE_DIR)/pdn/pdn.odb $(LANE_COMMON) flow/lane/place.tcl)

$(LANE_DIR)/place.def: $(LANE_DIR)/place.stamp
	$(call lane_stage,place,placement power_grid clocked timed)
	@cat $(LANE_DIR)/place/setup_worst.rpt $(LANE_DIR)/place/wns.rpt $(LANE_DIR)/place/tns.rpt $(LANE_DIR)/place/hold_wns.rpt \
	  $(LANE_DIR)/place/area.rpt
	cp $(LANE_DIR)/place/vpf_lane.v $(LANE_DIR)/place.v
	cp $(LANE_DIR)/place/vpf_lane.def $@

# ---------------------------------------------------------------------------
# Placed views for the top: abstract and one timing view a corner, a session each
# ---------------------------------------------------------------------------
# The top starts on these; the routed views take the plain names later.
LANE_PLACED   := $(LANE_DIR)/placed_views

lane-abstract: $(LANE_PLACED)/vpf_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_PLACED)/vpf_lane_$(corner).lib)

$(LANE_DIR)/abstract.stamp: $(LANE_DIR)/place.def FORCE
	$(call lane_stamp,$(LANE_DIR)/place.def $(LANE_COMMON) flow/lane/abstract.tcl flow/lane/timing_view.tcl)

$(LANE_PLACED)/vpf_lane.lef: $(LANE_DIR)/abstract.stamp
	$(call lane_stage,abstract,placement)
	@mkdir -p $(LANE_PLACED)
	cp $(LANE_DIR)/abstract/vpf_lane.lef $@

# LPN-0006 is allowed: the model leaves out the clock-to-clock bounds of the
# ring crossing, which lie inside the partition.
$(LANE_PLACED)/vpf_lane_%.lib: $(LANE_DIR)/abstract.stamp
	@rm -rf $(LANE_DIR)/view_$* && mkdir -p $(LANE_DIR)/view_$* $(LANE_PLACED)
	LANE_CORNER=$* LANE_STAGE=timing_view LANE_CHECKS=placement $(LANE_PNR) --allow LPN-0006 \
	  --run-record $(abspath $(LANE_DIR))/view_$*/run.json -exit tools/lane_stage.tcl \
	  > $(LANE_DIR)/view_$*/log.txt 2>&1 || (tail -20 $(LANE_DIR)/view_$*/log.txt; exit 1)
	cp $(LANE_DIR)/view_$*/vpf_lane_$*.lib $@

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level below.
LANE_EQ_LIBS   = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                   $(wildcard $(LANE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(LANE_LIB_DIR)/fakeram_256x64.lib

lane-eqcheck: $(LANE_DIR)/eqcheck.pass

$(LANE_DIR)/eqcheck.stamp: $(LANE_DIR)/place.def FORCE
	$(call lane_stamp,$(LANE_DIR)/place.v $(LANE_DIR)/synth.v $(LANE_RTL) tools/eqcheck_lane.yaml)

$(LANE_DIR)/eqcheck.pass: $(LANE_DIR)/eqcheck.stamp
	@rm -rf $(LANE_DIR)/eqcheck && mkdir -p $(LANE_DIR)/eqcheck/in
	@dir=$$(realpath $(LANE_DIR)/eqcheck); \
	$(LANE_RUN) gatesyn ref --top vpf_lane $(addprefix --lib ,$(LANE_EQ_LIBS)) \
	  -o $$dir/in/ref.v --findings $$dir/in/ref.findings $(LANE_RTL) > $$dir/ref.log 2>&1 \
	  || { tail -20 $$dir/ref.log; exit 1; }; \
	cp $(LANE_DIR)/place.v $$dir/in/vpf_lane.v; \
	cp -r $(LANE_DIR)/synth/stages $$dir/in/stages; \
	cp $(LANE_DIR)/synth.v $$dir/in/synth.v; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(LANE_EQ_LIBS),'$(lib)',)|; s|,]|]|" \
	  -e "s|@THREADS@|$(LANE_THREADS)|" tools/eqcheck_lane.yaml > $$dir/job.yaml; \
	start=$$(date +%s); \
	cd $$dir && taskset -c $(LANE_CPUS) timeout $(LANE_TIMEOUT) eqcheck --config job.yaml \
	  > log.txt 2>&1; status=$$?; \
	echo "eqcheck $$(( $$(date +%s) - start )) s exit $$status" > time.txt; cat time.txt; \
	grep -h "Verdict" log.txt; \
	if [ $$status -ne 0 ]; then tail -15 log.txt; exit 1; fi; \
	cp time.txt $(abspath $@)

# ---------------------------------------------------------------------------
# Floorplan and scan targets of the placed design
# ---------------------------------------------------------------------------
check-floorplan: $(LANE_DIR)/place.def
	python3 scripts/check_floorplan.py --def $(LANE_DIR)/place.def --config flow/lane/config.tcl \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

lane-ci: lane-place lane-eqcheck check-floorplan

lane-clean:
	rm -rf $(LANE_DIR)

# Tool-neutral name of the equivalence step, for the Makefile and CI
.PHONY: lane-equivalence
lane-equivalence: lane-eqcheck
