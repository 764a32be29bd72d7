# top
TOP := $(BUILD)/sds
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(sort $(wildcard constraints/sds/*.sdc))
TOP_MODES := func capture shift bist
TOP_FLOW := $(FLOW_COMMON) flow/sds/settings.tcl flow/sds/outline.tcl $(TOP_SDC)
TOP_NETLIST := $(TOP)/synth/sds.v
TOP_VIEWS := $(TOP)/views
TOP_PLACED := $(TOP)/9_detail_place
FAKERAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# tile views
# The abstract and one timing model per corner are written from the tile's
# placed database, each corner in a session of its own.
TILE_VIEW_SDC := constraints/sds_tile/capture.sdc
TILE_VIEW_INPUTS := $(TILE_PLACED).odb flow/sds/tile_views.tcl $(FLOW_COMMON) $(TILE_SDC)

define tile_view
$(TOP_VIEWS)/$(1).stamp: $(TILE_PLACED).odb FORCE
	@STAMP_TEXT='$$(PNR_SETTINGS) $(2)' $$(STAMP) $$@ $$(TILE_VIEW_INPUTS)

$(TOP_VIEWS)/$(1): $(TOP_VIEWS)/$(1).stamp
	@echo "views: sds_tile $(2)"
	@$$(call place_route,flow/sds/tile_views.tcl,$(TOP),$(TOP)/logs/views_$(2).log,FLOW_VIEWS=$(TOP_VIEWS) VIEW_CORNER=$(2) TILE_DB=$(TILE_PLACED).odb TILE_SDC=$(TILE_VIEW_SDC))
endef

$(eval $(call tile_view,sds_tile.lef,lef))
$(eval $(call tile_view,sds_tile_SS.lib,SS))
$(eval $(call tile_view,sds_tile_TT.lib,TT))
$(eval $(call tile_view,sds_tile_FF.lib,FF))

TOP_TILE_VIEWS := $(TOP_VIEWS)/sds_tile.lef $(TOP_VIEWS)/sds_tile_SS.lib $(TOP_VIEWS)/sds_tile_TT.lib $(TOP_VIEWS)/sds_tile_FF.lib

.PHONY: top-views
top-views: $(TOP_TILE_VIEWS)

# synthesis with the tiles and the fifo macros as black boxes from their Liberty
$(TOP)/synth.stamp: $(TOP_VIEWS)/sds_tile_SS.lib FORCE
	@STAMP_TEXT='$(SYNTH_SETTINGS)' $(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl $(TOP_VIEWS)/sds_tile_SS.lib

$(TOP_NETLIST): $(TOP)/synth.stamp
	@echo "synthesis: sds"
	@$(call synthesize,sds,$(TOP_RTL),constraints/sds/func.sdc,$(TOP)/synth,SYNTH_MACRO_LIBS='$(TOP_VIEWS)/sds_tile_SS.lib $(FAKERAM_LIB)')
	@tclsh scripts/cell_summary.tcl $@ > $(TOP)/synth/reports/summary.rpt
	@cat $(TOP)/synth/reports/summary.rpt

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# top_stage STAGE INPUT: one layout stage, from the saved result of the one before
define top_stage
$(TOP)/$(1).stamp: $(2) $$(TOP_TILE_VIEWS) FORCE
	@STAMP_TEXT='$$(PNR_SETTINGS)' $$(STAMP) $$@ $(2) flow/sds/$(1).tcl $$(TOP_FLOW) $$(TOP_VIEWS)/sds_tile.lef $$(TOP_VIEWS)/sds_tile_SS.lib

$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	@echo "layout: sds $(1)"
	@mkdir -p $(TOP)/logs && date +%s > $(TOP)/logs/$(1).start
	@$$(call place_route,flow/sds/$(1).tcl,$(TOP),$(TOP)/logs/$(1).log,FLOW_NETLIST=$(TOP_NETLIST) FLOW_VIEWS=$(TOP_VIEWS))
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(TOP)/logs/$(1).start) )) s" >> $(TOP)/logs/run_times.txt
endef

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,2_macros,$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_pins,$(TOP)/2_macros.odb))
$(eval $(call top_stage,4_taps,$(TOP)/3_pins.odb))
$(eval $(call top_stage,5_pdn,$(TOP)/4_taps.odb))
$(eval $(call top_stage,6_scan_swap,$(TOP)/5_pdn.odb))
$(eval $(call top_stage,7_global_place,$(TOP)/6_scan_swap.odb))
$(eval $(call top_stage,8_scan_stitch,$(TOP)/7_global_place.odb))
$(eval $(call top_stage,9_detail_place,$(TOP)/8_scan_stitch.odb))

$(TOP_PLACED).def $(TOP_PLACED).v $(TOP)/scan_chains_top.txt: $(TOP_PLACED).odb

.PHONY: top top-floorplan
top: $(TOP_PLACED).odb
top-floorplan: $(TOP)/5_pdn.odb

# static IR estimate of the floorplanned mesh
# Every macro draws 5 mW over its Liberty power, the top's cells switch at
# an activity of 0.5, and the tiles draw 1.5 and then 1.9 W/mm2.
TOP_IR_SETTINGS := IR_ACTIVITY=0.5 IR_MACRO_EXTRA_W=0.005 IR_TILE_DENSITIES='1.5 1.9 4.6'

$(TOP)/ir/estimate.log: $(TOP)/5_pdn.odb $(TOP_VIEWS)/sds_tile_TT.lib flow/sds/ir_estimate.tcl
	@echo "IR estimate: sds"
	@mkdir -p $(TOP)/ir
	@$(call place_route,flow/sds/ir_estimate.tcl,$(TOP),$@,FLOW_NETLIST=$(TOP_NETLIST) FLOW_VIEWS=$(TOP_VIEWS) $(TOP_IR_SETTINGS))

.PHONY: top-ir
top-ir: $(TOP)/ir/estimate.log
	@grep -E '^(top cells|IR estimate)' $<

# placed timing, one session a mode
$(TOP)/reports/9_timing_%.rpt: $(TOP_PLACED).odb flow/sds/place_timing.tcl $(TOP_FLOW)
	@$(call place_route,flow/sds/place_timing.tcl,$(TOP),$(TOP)/logs/timing_$*.log,FLOW_NETLIST=$(TOP_NETLIST) FLOW_VIEWS=$(TOP_VIEWS) TIMING_MODE=$*)

.PHONY: top-timing
top-timing: $(foreach mode,$(TOP_MODES),$(TOP)/reports/9_timing_$(mode).rpt)
	@for mode in $(TOP_MODES); do echo "$$mode"; head -3 $(TOP)/reports/9_timing_$$mode.rpt; done

# early sign-off on the placed layout
.PHONY: top-early
top-early: $(TOP_PLACED).def
	signoff run signoff/sds.toml --early $(TOP_PLACED).def

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)
