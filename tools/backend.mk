# ---------------------------------------------------------------------------
# backend.mk : lane partition, scan stitching to hand-off views
# ---------------------------------------------------------------------------
# laypnr runs every stage after global placement, KLayout streams the GDS.
# Stages keep content stamps as in tools.mk, whose lane_stamp and settings
# this file reuses, so it is included after it.

LANE_BE_THREADS ?= 5
LANE_BE_CPUS    ?= 3-7
LANE_BE_TIMEOUT ?= 2700
LANE_BE_RUN      = taskset -c $(LANE_BE_CPUS) timeout $(LANE_BE_TIMEOUT)

# Messages that may pass --no-guess, each for a known reason:
#   STA-1122  the kit's fast SIMPLE RVT library groups the XOR2 and XNOR2
#             A-to-Y arcs otherwise than the slow one, which is linked first
#   STA-1556  reports that name no corner take the first, SS
#   DRT-9890  the technology LEF's density rules are for fill, not routing
#   ANT-9700  the technology LEF has no antenna rules; the check still runs
#   LPN-0006  the timing view leaves out the ring crossing's bounds, which
#             lie inside the partition
LANE_BE_ALLOW    = STA-1122,STA-1556,DRT-9890,ANT-9700,LPN-0006
LANE_BE_PNR      = LANE_BUILD=$(abspath $(LANE_DIR)) $(LANE_BE_RUN) \
                   laypnr -threads $(LANE_BE_THREADS) --no-guess --allow $(LANE_BE_ALLOW)

LANE_BE_COMMON  := flow/lane/config.tcl flow/lane/corners.tcl flow/common/clock_arrivals.tcl \
                   tools/lane_stage.tcl $(LANE_SDC)
LANE_GDS_FILES   = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_LEF_FILES   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Runs one laypnr stage with the checks that its run record must pass.
# $(1) stage, $(2) checks
define lane_be_stage
	@rm -rf $(LANE_DIR)/$(1) && mkdir -p $(LANE_DIR)/$(1)
	@start=$$(date +%s); \
	LANE_STAGE=$(1) LANE_CHECKS="$(2)" $(LANE_BE_PNR) --run-record $(abspath $(LANE_DIR))/$(1)/run.json \
	  -exit tools/lane_stage.tcl > $(LANE_DIR)/$(1)/log.txt 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" > $(LANE_DIR)/$(1)/time.txt; \
	tail -1 $(LANE_DIR)/$(1)/log.txt; cat $(LANE_DIR)/$(1)/time.txt; \
	if [ $$status -ne 0 ]; then grep -h "ERROR\|Error" $(LANE_DIR)/$(1)/log.txt | head -20; exit 1; fi
endef

.PHONY: lane-stitch lane-cts lane-repair lane-route lane-finish lane-gds lane-views lane-backend

# ---------------------------------------------------------------------------
# Scan chains, clock tree and repair
# ---------------------------------------------------------------------------
lane-stitch: $(LANE_DIR)/stitch/stitch.odb

$(LANE_DIR)/stitch.stamp: $(LANE_DIR)/place.def FORCE
	$(call lane_stamp,$(LANE_DIR)/place/place.odb $(LANE_COMMON) flow/lane/stitch.tcl \
	  flow/common/stitch_chains.tcl)

$(LANE_DIR)/stitch/stitch.odb: $(LANE_DIR)/stitch.stamp
	$(call lane_be_stage,stitch,placement)
	@cat $(LANE_DIR)/stitch/chains.txt $(LANE_DIR)/stitch/scan_enable.txt

lane-cts: $(LANE_DIR)/cts/cts.odb

$(LANE_DIR)/cts.stamp: $(LANE_DIR)/stitch/stitch.odb FORCE
	$(call lane_stamp,$(LANE_DIR)/stitch/stitch.odb $(LANE_BE_COMMON) flow/lane/cts.tcl)

$(LANE_DIR)/cts/cts.odb: $(LANE_DIR)/cts.stamp
	$(call lane_be_stage,cts,placement clocked)
	@cat $(LANE_DIR)/cts/slack.rpt $(LANE_DIR)/cts/arrivals.txt

lane-repair: $(LANE_DIR)/repair/repair.odb

$(LANE_DIR)/repair.stamp: $(LANE_DIR)/cts/cts.odb FORCE
	$(call lane_stamp,$(LANE_DIR)/cts/cts.odb $(LANE_BE_COMMON) flow/lane/repair.tcl)

$(LANE_DIR)/repair/repair.odb: $(LANE_DIR)/repair.stamp
	$(call lane_be_stage,repair,placement clocked)
	@cat $(LANE_DIR)/repair/slack.rpt $(LANE_DIR)/repair/area.rpt

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
lane-route: $(LANE_DIR)/route/route.odb

$(LANE_DIR)/route.stamp: $(LANE_DIR)/repair/repair.odb FORCE
	$(call lane_stamp,$(LANE_DIR)/repair/repair.odb $(LANE_BE_COMMON) flow/lane/route.tcl)

$(LANE_DIR)/route/route.odb: $(LANE_DIR)/route.stamp
	$(call lane_be_stage,route,placement clocked routed antennas)
	@grep -h "GRT-9010\|GRT-0752" $(LANE_DIR)/route/log.txt | tee $(LANE_DIR)/route/overflow.rpt
	@cat $(LANE_DIR)/route/slack_global.rpt $(LANE_DIR)/route/slack_repaired.rpt $(LANE_DIR)/route/markers.rpt

# ---------------------------------------------------------------------------
# Fill, final DEF, netlist and SPEF
# ---------------------------------------------------------------------------
lane-finish: $(LANE_DIR)/final.def

$(LANE_DIR)/finish.stamp: $(LANE_DIR)/route/route.odb FORCE
	$(call lane_stamp,$(LANE_DIR)/route/route.odb $(LANE_BE_COMMON) flow/lane/finish.tcl \
	  flow/common/stitch_chains.tcl)

$(LANE_DIR)/final.def: $(LANE_DIR)/finish.stamp
	$(call lane_be_stage,finish,placement power_grid clocked routed)
	@cat $(LANE_DIR)/finish/slack.rpt $(LANE_DIR)/finish/markers.rpt $(LANE_DIR)/finish/chains.txt \
	  $(LANE_DIR)/finish/area.rpt
	cp $(LANE_DIR)/finish/vpf_lane.v $(LANE_DIR)/final.v
	cp $(LANE_DIR)/finish/vpf_lane.spef $(LANE_DIR)/final.spef
	cp $(LANE_DIR)/finish/vpf_lane.def $@

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The SRAM has no layout in the kit and stays an empty cell.
lane-gds: $(LANE_DIR)/final.gds

$(LANE_DIR)/gds.stamp: $(LANE_DIR)/final.def FORCE
	$(call lane_stamp,$(LANE_DIR)/final.def flow/common/def2gds.py $(LANE_GDS_FILES) \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt)

$(LANE_DIR)/final.gds: $(LANE_DIR)/gds.stamp
	@mkdir -p $(LANE_DIR)/gds
	@start=$$(date +%s); \
	$(LANE_BE_RUN) python3 flow/common/def2gds.py --def $(LANE_DIR)/final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LANE_LEF_FILES)) \
	  $(addprefix --gds ,$(LANE_GDS_FILES)) --allow-empty 'fakeram.*' \
	  --out $(LANE_DIR)/gds/vpf_lane.gds > $(LANE_DIR)/gds/log.txt 2>&1; status=$$?; \
	echo "gds $$(( $$(date +%s) - start )) s exit $$status" > $(LANE_DIR)/gds/time.txt; \
	tail -1 $(LANE_DIR)/gds/log.txt; cat $(LANE_DIR)/gds/time.txt; exit $$status
	cp $(LANE_DIR)/gds/vpf_lane.gds $@

# ---------------------------------------------------------------------------
# Views for the top: abstract and one timing view a corner, a session each
# ---------------------------------------------------------------------------
# These replace the placed views of tools.mk under the names that the top
# reads.
lane-views: $(LANE_DIR)/vpf_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/vpf_lane_$(corner).lib)

$(LANE_DIR)/views.stamp: $(LANE_DIR)/final.def FORCE
	$(call lane_stamp,$(LANE_DIR)/final.def $(LANE_DIR)/final.spef $(LANE_BE_COMMON) flow/lane/views.tcl \
	  flow/lane/abstract_pins.py)

# $(1) view: lef or a corner
define lane_view
	@mkdir -p $(LANE_DIR)/views
	@LANE_STAGE=views LANE_VIEW=$(1) LANE_CHECKS=placement $(LANE_BE_PNR) \
	  --run-record $(abspath $(LANE_DIR))/views/run_$(1).json -exit tools/lane_stage.tcl \
	  > $(LANE_DIR)/views/log_$(1).txt 2>&1 || (tail -20 $(LANE_DIR)/views/log_$(1).txt; exit 1)
endef

$(LANE_DIR)/vpf_lane.lef: $(LANE_DIR)/views.stamp
	$(call lane_view,lef)
	python3 flow/lane/abstract_pins.py --in $(LANE_DIR)/views/vpf_lane.lef --out $@

$(LANE_DIR)/vpf_lane_SS.lib: $(LANE_DIR)/views.stamp
	$(call lane_view,SS)
	cp $(LANE_DIR)/views/vpf_lane_SS.lib $@

$(LANE_DIR)/vpf_lane_TT.lib: $(LANE_DIR)/views.stamp
	$(call lane_view,TT)
	cp $(LANE_DIR)/views/vpf_lane_TT.lib $@

$(LANE_DIR)/vpf_lane_FF.lib: $(LANE_DIR)/views.stamp
	$(call lane_view,FF)
	cp $(LANE_DIR)/views/vpf_lane_FF.lib $@

lane-backend: lane-gds lane-views

# ---------------------------------------------------------------------------
# Picture of the routed lane
# ---------------------------------------------------------------------------
.PHONY: lane-image
lane-image: $(LANE_DIR)/vpf_lane.png

$(LANE_DIR)/vpf_lane.png: $(LANE_DIR)/final.def flow/lane/image.tcl
	IMAGE_DEF=$(LANE_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(LANE_BE_RUN) \
	  openroad -exit -no_init -threads $(LANE_BE_THREADS) flow/lane/image.tcl < /dev/null \
	  > $(LANE_DIR)/image.log 2>&1 || (tail -20 $(LANE_DIR)/image.log; exit 1)
