# ---------------------------------------------------------------------------
# top.mk : vpf_top synthesis and layout to global route
# ---------------------------------------------------------------------------
# Each stage keeps a content stamp of its inputs and runs again only when
# that stamp changes. gatesyn synthesizes, laypnr lays out and openroad
# draws the picture.

TOP_DIR      := $(BUILD)/vpf_top
TOP_THREADS  ?= 4
TOP_CPUS     ?= 0-3
TOP_TIMEOUT  ?= 3600
TOP_LANE_LEF ?= $(BUILD)/vpf_lane/vpf_lane.lef
TOP_LANE_LIB ?= $(BUILD)/vpf_lane/vpf_lane_SS.lib
TOP_BAND     ?= 70
TOP_SDC      := constraints/vpf_top_func.sdc
TOP_RTL      := rtl/vpf_pkg.sv rtl/vpf_clock_gate.sv rtl/vpf_reset_sync.sv rtl/vpf_sync.sv \
                $(sort $(wildcard rtl/top_*.sv)) rtl/vpf_top.sv
TOP_FLOW     := flow/top/settings.tcl
TOP_RUN       = taskset -c $(TOP_CPUS) timeout $(TOP_TIMEOUT)
TOP_ENV       = TOP_BUILD=$(abspath $(TOP_DIR)) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
                LANE_LIB=$(abspath $(TOP_LANE_LIB)) TOP_SDC=$(abspath $(TOP_SDC))

# Writes the stamp only when the hash of the listed files, or a setting
# given as the second argument, differs.
define top_stamp
	@mkdir -p $(TOP_DIR)
	@(sha256sum $(1); echo "$(2)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
	  flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_LANE_LEF) $(TOP_LANE_LIB),band $(TOP_BAND))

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
# Picture and floorplan check
# ---------------------------------------------------------------------------
top-image: $(TOP_DIR)/vpf_top.png

$(TOP_DIR)/vpf_top.png: $(TOP_DIR)/place.odb flow/top/image.tcl
	IMAGE_DEF=$(abspath $(TOP_DIR)/place.def) IMAGE_PNG=$(abspath $@) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	  QT_QPA_PLATFORM=offscreen $(TOP_RUN) openroad -exit -no_init flow/top/image.tcl \
	  < /dev/null > $(TOP_DIR)/image.log 2>&1 || (tail -20 $(TOP_DIR)/image.log; exit 1)

check-top-floorplan: $(TOP_DIR)/place.odb
	python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/place.def --lef $(TOP_LANE_LEF) \
	  --settings flow/top/settings.tcl

top-clean:
	rm -rf $(TOP_DIR)
