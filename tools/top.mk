# ---------------------------------------------------------------------------
# top.mk : vpf_top synthesis and layout to global route
# ---------------------------------------------------------------------------
# Each stage keeps a content stamp of its inputs and runs again only when
# that stamp changes. gatesyn synthesizes, laypnr lays out and openroad
# draws the picture.

TOP_DIR      := $(BUILD)/vpf_top
TOP_THREADS  ?= 4
TOP_CPUS     ?= 0-3
TOP_TIMEOUT  ?= 7200
TOP_LANE_LEF ?= $(BUILD)/vpf_lane/vpf_lane.lef
TOP_LANE_LIB ?= $(BUILD)/vpf_lane/vpf_lane_SS.lib
TOP_BAND     ?= 100
TOP_SDC      := constraints/vpf_top_func.sdc
TOP_RTL      := rtl/vpf_pkg.sv rtl/vpf_clock_gate.sv rtl/vpf_reset_sync.sv rtl/vpf_sync.sv \
                $(sort $(wildcard rtl/top_*.sv)) rtl/vpf_top.sv
TOP_FLOW     := flow/top/settings.tcl tools/top_settings.tcl
TOP_RUN       = taskset -c $(TOP_CPUS) timeout $(TOP_TIMEOUT)
TOP_ENV       = TOP_BUILD=$(abspath $(TOP_DIR)) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
                TOP_TOOL_SETTINGS=$(abspath tools/top_settings.tcl) \
                LANE_LIB=$(abspath $(TOP_LANE_LIB)) TOP_SDC=$(abspath $(TOP_SDC))

# Writes the stamp only when the hash of the listed files, or a setting
# given as the second argument, differs.
# Each make writes its own temporary file, since CI runs steps that share
# stages side by side.
define top_stamp
	@mkdir -p $(TOP_DIR)
	@new=$@.$$$$.new; (sha256sum $(1); echo "$(2)") > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: top-synth top-floorplan top-place top-groute top-image check-top-floorplan top-clean FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.stamp: FORCE
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_LANE_LIB) $(TOP_LANE_LEF))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(TOP_RUN) gatesyn tools/synth_top.tcl $(TOP_DIR) $(TOP_LANE_LIB) $(TOP_LANE_LEF) $(TOP_SDC) \
	  $(TOP_RTL) > $(TOP_DIR)/synth.log 2>&1 || (tail -20 $(TOP_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(TOP_DIR)/synth.log

# ---------------------------------------------------------------------------
# Floorplan, partitions, pins and power grid
# ---------------------------------------------------------------------------
top-floorplan: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v FORCE
	$(call top_stamp,$(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_FLOW) flow/top/floorplan.py \
	  flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl $(TOP_LANE_LEF) $(TOP_LANE_LIB),band $(TOP_BAND))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	python3 flow/top/floorplan.py --lef $(TOP_LANE_LEF) --netlist $(TOP_DIR)/synth.v \
	  --geometry $(TOP_DIR)/geometry.tcl --pins $(TOP_DIR)/pins.tcl --band $(TOP_BAND)
	$(TOP_ENV) $(TOP_RUN) laypnr -threads $(TOP_THREADS) -exit flow/top/floorplan.tcl \
	  > $(TOP_DIR)/floorplan.log 2>&1 || (tail -20 $(TOP_DIR)/floorplan.log; exit 1)
	@! grep -H "STA-03[0-9][0-9]\] .* not found\|STA-0471" $(TOP_DIR)/floorplan.log

# ---------------------------------------------------------------------------
# Global placement and repair
# ---------------------------------------------------------------------------
top-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb FORCE
	$(call top_stamp,$(TOP_DIR)/floorplan.odb $(TOP_SDC) $(TOP_FLOW) flow/top/place.tcl)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(TOP_ENV) $(TOP_RUN) laypnr -threads $(TOP_THREADS) -exit flow/top/place.tcl \
	  > $(TOP_DIR)/place.log 2>&1 || (tail -20 $(TOP_DIR)/place.log; exit 1)
	@cat $(TOP_DIR)/place_summary.rpt

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
top-groute: $(TOP_DIR)/groute.done

$(TOP_DIR)/groute.stamp: $(TOP_DIR)/place.odb FORCE
	$(call top_stamp,$(TOP_DIR)/place.odb $(TOP_SDC) $(TOP_FLOW) flow/top/groute.tcl)

# The stage saves its database before it fails on overflow; the marker alone
# says that it passed.
$(TOP_DIR)/groute.done: $(TOP_DIR)/groute.stamp
	@rm -f $@
	$(TOP_ENV) $(TOP_RUN) laypnr -threads $(TOP_THREADS) -exit flow/top/groute.tcl \
	  > $(TOP_DIR)/groute.log 2>&1 || (tail -20 $(TOP_DIR)/groute.log; exit 1)
	@cat $(TOP_DIR)/groute_summary.rpt
	@touch $@

# ---------------------------------------------------------------------------
# Scan chains, clock tree, repair, routing and final views
# ---------------------------------------------------------------------------
# Each stage reads the database of the one before it and saves its own.
# $(1) stage, $(2) database read
define top_stage
	$(TOP_ENV) $(TOP_RUN) laypnr -threads $(TOP_THREADS) -exit flow/top/$(1).tcl \
	  > $(TOP_DIR)/$(1).log 2>&1 || (tail -20 $(TOP_DIR)/$(1).log; exit 1)
endef

TOP_STAGE_COMMON := $(TOP_SDC) $(TOP_FLOW) flow/common/clock_arrivals.tcl \
                    $(subst _SS.lib,_FF.lib,$(TOP_LANE_LIB))

.PHONY: top-stitch top-cts top-repair top-route top-eco top-finish top-gds top-backend

top-stitch: $(TOP_DIR)/stitch.odb

$(TOP_DIR)/stitch.stamp: $(TOP_DIR)/place.odb FORCE
	$(call top_stamp,$(TOP_DIR)/place.odb $(TOP_STAGE_COMMON) flow/top/stitch.tcl flow/common/stitch_chains.tcl)

$(TOP_DIR)/stitch.odb: $(TOP_DIR)/stitch.stamp
	$(call top_stage,stitch)
	@cat $(TOP_DIR)/stitch_summary.rpt $(TOP_DIR)/stitch_scan_enable.txt

top-cts: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/stitch.odb FORCE
	$(call top_stamp,$(TOP_DIR)/stitch.odb $(TOP_STAGE_COMMON) flow/top/cts.tcl)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call top_stage,cts)
	@cat $(TOP_DIR)/cts_summary.rpt $(TOP_DIR)/cts_slack.rpt $(TOP_DIR)/cts_arrivals.txt

top-repair: $(TOP_DIR)/repair.odb

$(TOP_DIR)/repair.stamp: $(TOP_DIR)/cts.odb FORCE
	$(call top_stamp,$(TOP_DIR)/cts.odb $(TOP_STAGE_COMMON) flow/top/repair.tcl flow/top/hops.tcl)

$(TOP_DIR)/repair.odb: $(TOP_DIR)/repair.stamp
	$(call top_stage,repair)
	@cat $(TOP_DIR)/repair_summary.rpt $(TOP_DIR)/repair_slack.rpt

top-route: $(TOP_DIR)/route.odb

$(TOP_DIR)/route.stamp: $(TOP_DIR)/repair.odb FORCE
	$(call top_stamp,$(TOP_DIR)/repair.odb $(TOP_STAGE_COMMON) flow/top/route.tcl)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(call top_stage,route)
	@cat $(TOP_DIR)/route_overflow.rpt $(TOP_DIR)/route_slack_repaired.rpt $(TOP_DIR)/route_markers.rpt

# The timing repairs on the routed top read the parasitics that openroad
# extracts from the DEF, as sign-off does: laypnr's own extraction of the
# same layout gave +0.4 ps and 1,026 pins over the slew limit where sign-off
# saw -18.9 ps and 1,917 pins.
TOP_EXTRACT = LANE_LEF=$(abspath $(TOP_LANE_LEF)) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
              $(TOP_RUN) openroad -no_splash -threads $(TOP_THREADS) -exit flow/top/extract.tcl \
              > $(3) 2>&1 || (tail -20 $(3); exit 1)

$(TOP_DIR)/route.def: $(TOP_DIR)/route.stamp $(TOP_DIR)/route.odb
	$(TOP_ENV) $(TOP_RUN) laypnr -threads $(TOP_THREADS) -exit flow/top/route_def.tcl \
	  > $(TOP_DIR)/route_def.log 2>&1 || (tail -20 $(TOP_DIR)/route_def.log; exit 1)

$(TOP_DIR)/route.spef: $(TOP_DIR)/route.def flow/top/extract.tcl
	$(call TOP_EXTRACT,$(abspath $<),$(abspath $@),$(TOP_DIR)/route_extract.log)

top-eco: $(TOP_DIR)/eco.odb

$(TOP_DIR)/eco_first.stamp: $(TOP_DIR)/route.spef FORCE
	$(call top_stamp,$(TOP_DIR)/route.odb $(TOP_DIR)/route.spef $(TOP_STAGE_COMMON) flow/top/eco.tcl)

$(TOP_DIR)/eco_first.odb: $(TOP_DIR)/eco_first.stamp
	TOP_ECO_ROUND=1 $(TOP_ENV) $(TOP_RUN) laypnr -threads $(TOP_THREADS) -exit flow/top/eco.tcl \
	  > $(TOP_DIR)/eco_first.log 2>&1 || (tail -20 $(TOP_DIR)/eco_first.log; exit 1)
	@cat $(TOP_DIR)/eco_first_slack.rpt $(TOP_DIR)/eco_first_markers.rpt

$(TOP_DIR)/eco_first.spef: $(TOP_DIR)/eco_first.odb flow/top/extract.tcl
	$(call TOP_EXTRACT,$(abspath $(TOP_DIR)/eco_first.def),$(abspath $@),$(TOP_DIR)/eco_first_extract.log)

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/eco_first.spef FORCE
	$(call top_stamp,$(TOP_DIR)/eco_first.odb $(TOP_DIR)/eco_first.spef $(TOP_STAGE_COMMON) flow/top/eco.tcl)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	TOP_ECO_ROUND=2 $(TOP_ENV) $(TOP_RUN) laypnr -threads $(TOP_THREADS) -exit flow/top/eco.tcl \
	  > $(TOP_DIR)/eco.log 2>&1 || (tail -20 $(TOP_DIR)/eco.log; exit 1)
	@cat $(TOP_DIR)/eco_slack.rpt $(TOP_DIR)/eco_markers.rpt

top-finish: $(TOP_DIR)/finish_summary.rpt

$(TOP_DIR)/finish.stamp: $(TOP_DIR)/eco.odb FORCE
	$(call top_stamp,$(TOP_DIR)/eco.odb $(TOP_STAGE_COMMON) flow/top/finish.tcl flow/common/stitch_chains.tcl)

$(TOP_DIR)/final.def: $(TOP_DIR)/finish.stamp
	$(call top_stage,finish)
	@cat $(TOP_DIR)/finish_markers.rpt

$(TOP_DIR)/final.spef: $(TOP_DIR)/final.def flow/top/extract.tcl
	$(call TOP_EXTRACT,$(abspath $<),$(abspath $@),$(TOP_DIR)/final_extract.log)

$(TOP_DIR)/finish_summary.rpt: $(TOP_DIR)/final.spef flow/top/report.tcl
	$(call top_stage,report)
	@cat $(TOP_DIR)/finish_summary.rpt $(TOP_DIR)/finish_slack.rpt $(TOP_DIR)/finish_arrivals.txt

# The partition's GDS holds its SRAMs as empty cells, as the kit has no
# SRAM layout.
TOP_GDS_FILES = $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(BUILD)/vpf_lane/final.gds
TOP_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(TOP_LANE_LEF)

top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def FORCE
	$(call top_stamp,$(TOP_DIR)/final.def flow/common/def2gds.py $(TOP_GDS_FILES))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(TOP_RUN) python3 flow/common/def2gds.py --def $(TOP_DIR)/final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEF_FILES)) \
	  $(addprefix --gds ,$(TOP_GDS_FILES)) --allow-empty 'fakeram.*' \
	  --out $(TOP_DIR)/vpf_top.gds > $(TOP_DIR)/gds.log 2>&1 || (tail -20 $(TOP_DIR)/gds.log; exit 1)
	cp $(TOP_DIR)/vpf_top.gds $@

top-backend: top-gds top-views top-finish

# ---------------------------------------------------------------------------
# Views of the routed top: abstract and one timing view a corner, a session each
# ---------------------------------------------------------------------------
TOP_VIEWS := $(TOP_DIR)/views/vpf_top.lef $(foreach corner,SS TT FF,$(TOP_DIR)/views/vpf_top_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.spef FORCE
	$(call top_stamp,$(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(TOP_STAGE_COMMON) flow/top/views.tcl)

$(TOP_DIR)/views/vpf_top.lef: $(TOP_DIR)/views.stamp
	@mkdir -p $(TOP_DIR)/views
	$(TOP_ENV) TOP_VIEW=lef $(TOP_RUN) laypnr -threads $(TOP_THREADS) -exit flow/top/views.tcl \
	  > $(TOP_DIR)/views/log_lef.txt 2>&1 || (tail -20 $(TOP_DIR)/views/log_lef.txt; exit 1)

$(TOP_DIR)/views/vpf_top_%.lib: $(TOP_DIR)/views.stamp
	@mkdir -p $(TOP_DIR)/views
	$(TOP_ENV) TOP_VIEW=$* $(TOP_RUN) laypnr -threads $(TOP_THREADS) -exit flow/top/views.tcl \
	  > $(TOP_DIR)/views/log_$*.txt 2>&1 || (tail -20 $(TOP_DIR)/views/log_$*.txt; exit 1)

# ---------------------------------------------------------------------------
# Picture and floorplan check
# ---------------------------------------------------------------------------
top-image: $(TOP_DIR)/vpf_top.png

$(TOP_DIR)/vpf_top.png: $(TOP_DIR)/final.def flow/top/image.tcl
	IMAGE_DEF=$(abspath $(TOP_DIR)/final.def) IMAGE_PNG=$(abspath $@) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	  QT_QPA_PLATFORM=offscreen $(TOP_RUN) openroad -exit -no_init flow/top/image.tcl \
	  < /dev/null > $(TOP_DIR)/image.log 2>&1 || (tail -20 $(TOP_DIR)/image.log; exit 1)

check-top-floorplan: $(TOP_DIR)/place.odb
	python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/place.def --lef $(TOP_LANE_LEF) \
	  --settings flow/top/settings.tcl

top-clean:
	rm -rf $(TOP_DIR)

# ---------------------------------------------------------------------------
# Flat timing of the top with its routed partitions
# ---------------------------------------------------------------------------
# laypnr times one mode and corner a session, one session at a time. The
# netlists and SPEF are read as they stand: naming them as prerequisites
# would start the back end of both levels.
FLAT_DIR          ?= $(BUILD)/flat
FLAT_CPUS         ?= 11-13
FLAT_THREADS      ?= 4
FLAT_TIMEOUT      ?= 1200
FLAT_TOP_NETLIST  ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF     ?= $(TOP_DIR)/final.spef
FLAT_LANE_NETLIST ?= $(LANE_DIR)/final.v
FLAT_LANE_SPEF    ?= $(LANE_DIR)/final.spef
FLAT_RECORD       ?= runs/flat_timing.txt
FLAT_SESSIONS     := func_SS func_FF shift_SS shift_FF
FLAT_RUN           = taskset -c $(FLAT_CPUS) timeout $(FLAT_TIMEOUT)

# Messages that fail a session that reached its figures: a constraint that
# matches nothing, and a SPEF net, pin or node that the netlist lacks.
FLAT_FAULTS       := STA-03[0-9][0-9]\] .* not found\|STA-0471\|STA-1647\|STA-1650\|STA-1654\|STA-3499

# One session into $(1)/MODE_CORNER. A session without row.txt ended on an
# error; one with it reached its figures, failed or not.
# $(1) folder, $(2) MODE_CORNER, $(3) top netlist, $(4) top SPEF, $(5) further environment
define flat_session
	@rm -rf $(1)/$(2) && mkdir -p $(1)/$(2)
	@start=$$(date +%s); \
	FLAT_MODE=$(word 1,$(subst _, ,$(2))) FLAT_CORNER=$(word 2,$(subst _, ,$(2))) \
	  FLAT_REPORTS=$(abspath $(1)/$(2)) FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(4) \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
	  $(FLAT_RUN) laypnr -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(1)/$(2)/log.txt 2>&1; \
	status=$$?; echo "$(2) $$(( $$(date +%s) - start )) s exit $$status" | tee $(1)/$(2)/time.txt; \
	if [ ! -f $(1)/$(2)/row.txt ]; then grep -h "^Error" $(1)/$(2)/log.txt | head -5; fi

endef

# The summary of every session in $(1): title, commit, inputs, one row a
# session and the worst paths.
# $(1) folder, $(2) title, $(3) inputs
define flat_summary
	@{ echo "$(2)"; \
	  echo "written by make flat-timing (scripts/flat_timing.tcl); do not edit"; \
	  echo "commit  $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', working tree differs')"; \
	  echo "date    $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "note    SRAM paths rest on the typical SRAM view with the partition's derate at both corners,"; \
	  echo "        so their figures are estimates"; \
	  for input in $(3); do \
	    if [ -f $$input ]; then echo "input   $$input sha256 $$(sha256sum $$input | cut -c1-12)"; \
	    else echo "input   $$input missing"; fi; \
	  done; \
	  echo; \
	  first=$$(ls $(1)/*/row.txt 2>/dev/null | head -1); if [ -n "$$first" ]; then head -1 $$first; fi; \
	  for session in $(FLAT_SESSIONS); do \
	    if [ -f $(1)/$$session/row.txt ]; then tail -1 $(1)/$$session/row.txt; \
	    else echo "$${session/_/ }  no result, the session ended on an error"; fi; \
	  done; \
	  if grep -q "$(FLAT_FAULTS)" $(1)/*/log.txt; then \
	    echo; echo "messages that fail the run:"; grep -h "$(FLAT_FAULTS)" $(1)/*/log.txt | sort -u | head -20; fi; \
	  for session in $(FLAT_SESSIONS); do \
	    if [ -f $(1)/$$session/paths.txt ]; then echo; cat $(1)/$$session/paths.txt; fi; \
	  done; } > $(1)/flat_timing.txt
	@cat $(1)/flat_timing.txt
endef

.PHONY: flat-timing flat-timing-dry flat-timing-selftest

# The record under runs/ is written whenever every session reached its
# figures, failed ones too. The target passes only when all four pass
# without one of the messages above.
FLAT_ROUTED := $(FLAT_DIR)/routed
FLAT_INPUTS  = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)

flat-timing:
	@rm -rf $(FLAT_ROUTED)
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(FLAT_ROUTED),$(session),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),))
	$(call flat_summary,$(FLAT_ROUTED),Flat timing of vpf_top with eight routed vpf_lane partitions,$(FLAT_INPUTS))
	@if [ $$(ls $(FLAT_ROUTED)/*/row.txt 2>/dev/null | wc -l) -eq 4 ]; then \
	  cp $(FLAT_ROUTED)/flat_timing.txt $(FLAT_RECORD); echo "wrote $(FLAT_RECORD)"; fi
	@test $$(grep -c ' pass$$' $(FLAT_ROUTED)/flat_timing.txt) -eq 4 \
	  && ! grep -q "$(FLAT_FAULTS)" $(FLAT_ROUTED)/*/log.txt \
	  || { echo "FLAT TIMING FAIL"; exit 1; }
	@echo "FLAT TIMING PASS"

# Dry run on an unrouted top, the placed one unless FLAT_DRY_DB names a
# later database, for work on the script before the top is routed. The top
# has no SPEF then, so the figures mean nothing and never reach runs/.
FLAT_DRY_DB      ?= $(TOP_DIR)/place.odb
FLAT_DRY         := $(FLAT_DIR)/dry
FLAT_DRY_NETLIST := $(FLAT_DIR)/dry_netlist/vpf_top_unrouted.v
FLAT_DRY_INPUTS   = $(abspath $(FLAT_DRY_NETLIST)) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)

flat-timing-dry:
	@test -f $(FLAT_DRY_DB) || { echo "no placed top at $(FLAT_DRY_DB)"; exit 1; }
	@mkdir -p $(dir $(FLAT_DRY_NETLIST)) && rm -rf $(FLAT_DRY)
	@printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL*} %s\n' $(abspath $(FLAT_DRY_DB)) \
	  $(abspath $(FLAT_DRY_NETLIST)) > $(dir $(FLAT_DRY_NETLIST))write.tcl
	$(FLAT_RUN) laypnr -threads $(FLAT_THREADS) -exit $(dir $(FLAT_DRY_NETLIST))write.tcl \
	  > $(dir $(FLAT_DRY_NETLIST))log.txt 2>&1 || (tail -20 $(dir $(FLAT_DRY_NETLIST))log.txt; exit 1)
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(FLAT_DRY),$(session),$(abspath $(FLAT_DRY_NETLIST)),,FLAT_DRY_RUN=1))
	$(call flat_summary,$(FLAT_DRY),DRY RUN on an unrouted top without its parasitics: not a result,$(FLAT_DRY_INPUTS))
	@test $$(grep -c ' dry$$' $(FLAT_DRY)/flat_timing.txt) -eq 4 && ! grep -q "$(FLAT_FAULTS)" $(FLAT_DRY)/*/log.txt \
	  || { echo "FLAT TIMING DRY RUN FAIL"; exit 1; }
	@echo "FLAT TIMING DRY RUN COMPLETE"

# Bad inputs, one session each: a top SPEF that does not exist, the
# partition's SPEF given as the top's, and the same file with its design
# renamed, which only the annotation check can refuse. Each must end on its
# own error without a row. Until the top is routed, FLAT_TOP_NETLIST can
# name the dry run's netlist.
FLAT_BAD := $(FLAT_DIR)/selftest

flat-timing-selftest:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@sed '1,20s/^\*DESIGN "vpf_lane"/*DESIGN "vpf_top"/' $(FLAT_LANE_SPEF) > $(FLAT_BAD)/renamed.spef
	$(call flat_session,$(FLAT_BAD)/missing,func_SS,$(FLAT_TOP_NETLIST),$(FLAT_BAD)/none.spef,)
	$(call flat_session,$(FLAT_BAD)/partition,func_SS,$(FLAT_TOP_NETLIST),$(FLAT_LANE_SPEF),)
	$(call flat_session,$(FLAT_BAD)/renamed,func_SS,$(FLAT_TOP_NETLIST),$(FLAT_BAD)/renamed.spef,)
	@for case in missing partition renamed; do \
	  if [ -f $(FLAT_BAD)/$$case/func_SS/row.txt ]; then echo "flat timing took the $$case SPEF"; exit 1; fi; \
	done
	@grep -h 'none.spef is missing or empty' $(FLAT_BAD)/missing/func_SS/log.txt
	@grep -h 'is not a SPEF of vpf_top' $(FLAT_BAD)/partition/func_SS/log.txt
	@grep -h 'drivers have no parasitics' $(FLAT_BAD)/renamed/func_SS/log.txt
	@echo "SELFTEST PASS flat timing fails on a missing, a foreign and a renamed top SPEF"
