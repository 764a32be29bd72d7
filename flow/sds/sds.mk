# top
TOP := $(BUILD)/sds
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(sort $(wildcard constraints/sds/*.sdc))
TOP_MODES := func capture shift bist
TOP_FLOW := $(FLOW_COMMON) flow/sds/settings.tcl flow/sds/outline.tcl $(TOP_SDC)
TOP_NETLIST := $(TOP)/synth/sds.v
TOP_VIEWS := $(TILE_VIEWS)
TOP_PLACED := $(TOP)/9_detail_place
FAKERAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
# sign-off's timing view of the filled layout, for the ECO after it
TOP_ECO_VIEW := $(BUILD)/signoff/sds_eco_view
TOP_ECO_VIEW_FILES := $(foreach corner,SS FF,$(TOP_ECO_VIEW)/parasitics/$(corner).spef) \
    $(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(TOP_ECO_VIEW)/timing/$(mode)/$(corner)/effective.sdc))

# tile views
# The top is built on the routed tile's hand-off views.
TOP_TILE_VIEWS := $(foreach view,sds_tile.lef sds_tile_SS.lib sds_tile_TT.lib sds_tile_FF.lib,$(TOP_VIEWS)/$(view))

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

# clock trunk to GDS
# these stages time the slow and fast corners together
TOP_BACK_FLOW := $(TOP_FLOW) flow/sds/corners.tcl tools/layout_hooks.tcl
TOP_FINAL := $(TOP)/17_final

define top_back_stage
$(TOP)/$(1).stamp: $(2) $(3) $$(TOP_TILE_VIEWS) FORCE
	@STAMP_TEXT='$$(PNR_SETTINGS)' $$(STAMP) $$@ $(2) $(3) flow/sds/$(1).tcl $$(TOP_BACK_FLOW) $$(TOP_TILE_VIEWS)

$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	@echo "layout: sds $(1)"
	@mkdir -p $(TOP)/logs && date +%s > $(TOP)/logs/$(1).start
	@$$(call place_route,flow/sds/$(1).tcl,$(TOP),$(TOP)/logs/$(1).log,FLOW_NETLIST=$(TOP_NETLIST) FLOW_VIEWS=$(TOP_VIEWS) FLOW_SIGNOFF_VIEW=$(TOP_ECO_VIEW))
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(TOP)/logs/$(1).start) )) s" >> $(TOP)/logs/run_times.txt
endef

$(eval $(call top_back_stage,10_clock_trunk,$(TOP_PLACED).odb))
$(eval $(call top_back_stage,11_clock_tree,$(TOP)/10_clock_trunk.odb,flow/sds/clock_leaves.tcl flow/sds/lockup_clocks.tcl))
$(eval $(call top_back_stage,12_repair,$(TOP)/11_clock_tree.odb))
$(eval $(call top_back_stage,13_global_route,$(TOP)/12_repair.odb))
$(eval $(call top_back_stage,14_detail_route,$(TOP)/13_global_route.odb))
$(eval $(call top_back_stage,15_eco,$(TOP)/14_detail_route.odb))
$(eval $(call top_back_stage,16_fill,$(TOP)/15_eco.odb))

# sign-off's timing view of the filled layout: its parasitics, and its constraints as it writes them, with the
# reference registers that it chose in each mode at each corner. The slack check fails on this layout where the
# ECO after it has work to do, so an exit of 1 passes here; the files that the ECO reads must be there.

$(TOP)/16_fill.def $(TOP)/16_fill.v: $(TOP)/16_fill.odb
	@true

$(TOP)/eco_view.stamp: $(TOP)/16_fill.def $(TOP_TILE_VIEWS) FORCE
	@$(STAMP) $@ $(TOP)/16_fill.def $(TOP)/16_fill.v $(TOP_SDC) signoff/sds.toml signoff/sds.limits.toml $(TOP_TILE_VIEWS)

$(TOP_ECO_VIEW_FILES) &: $(TOP)/eco_view.stamp
	@echo "sign-off timing view: sds 16_fill"
	@status=0; signoff run signoff/sds.toml --only slack -j 6 -D layout=16_fill --out $(TOP_ECO_VIEW) \
	    > $(TOP)/logs/eco_view.log 2>&1 || status=$$?; \
	    if [ $$status -gt 1 ]; then tail -20 $(TOP)/logs/eco_view.log; exit 1; fi
	@tail -3 $(TOP)/logs/eco_view.log
	@for file in $(TOP_ECO_VIEW_FILES); do \
	    [ -s $$file ] || { echo "sign-off's timing view has no $$file"; exit 1; }; \
	done

$(eval $(call top_back_stage,16_signoff_eco,$(TOP)/16_fill.odb,$(TOP_ECO_VIEW_FILES) flow/sds/signoff_view.tcl flow/sds/threshold_eco.tcl flow/sds/latency_target.tcl))

# later passes, each on sign-off's view of the layout of the pass before it
# eco_pass N INPUT [EXTRA]: the view of stage INPUT in the folder of pass N, then the stage 16_signoff_eco_N, whose
# inputs add the scripts EXTRA
define eco_pass
$(TOP)/$(2).def: $(TOP)/$(2).odb
	@true

$(TOP)/eco_view_$(1).stamp: $(TOP)/$(2).def $$(TOP_TILE_VIEWS) FORCE
	@$$(STAMP) $$@ $(TOP)/$(2).def $(TOP)/$(2).v $$(TOP_SDC) signoff/sds.toml signoff/sds.limits.toml $$(TOP_TILE_VIEWS)

$$(subst $$(TOP_ECO_VIEW)/,$$(TOP_ECO_VIEW)_$(1)/,$$(TOP_ECO_VIEW_FILES)) &: $(TOP)/eco_view_$(1).stamp
	@echo "sign-off timing view: sds $(2)"
	@status=0; signoff run signoff/sds.toml --only slack -j 6 -D layout=$(2) --out $$(TOP_ECO_VIEW)_$(1) \
	    > $(TOP)/logs/eco_view_$(1).log 2>&1 || status=$$$$?; \
	    if [ $$$$status -gt 1 ]; then tail -20 $(TOP)/logs/eco_view_$(1).log; exit 1; fi
	@tail -3 $(TOP)/logs/eco_view_$(1).log
	@for file in $$(subst $$(TOP_ECO_VIEW)/,$$(TOP_ECO_VIEW)_$(1)/,$$(TOP_ECO_VIEW_FILES)); do \
	    [ -s $$$$file ] || { echo "sign-off's timing view has no $$$$file"; exit 1; }; \
	done

$$(eval $$(call top_back_stage,16_signoff_eco_$(1),$(TOP)/$(2).odb,$$(subst $$(TOP_ECO_VIEW)/,$$(TOP_ECO_VIEW)_$(1)/,$$(TOP_ECO_VIEW_FILES)) flow/sds/16_signoff_eco.tcl flow/sds/signoff_view.tcl flow/sds/threshold_eco.tcl flow/sds/latency_target.tcl$(if $(3), $(3))))
endef

$(eval $(call eco_pass,2,16_signoff_eco))
$(eval $(call eco_pass,3,16_signoff_eco_2))
$(eval $(call eco_pass,4,16_signoff_eco_3,flow/sds/clock_skew.tcl flow/sds/input_sizing.tcl))
$(eval $(call top_back_stage,17_final,$(TOP)/16_signoff_eco_4.odb))

# written by the final stage; the empty recipe makes make read their dates again after it
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP_FINAL).odb
	@true

# clock arrival at the port registers, top and tiles, one session a corner
# The routed reports take global routes in place of straight wires.
ARRIVAL_INPUTS := $(TOP)/11_clock_tree.odb flow/sds/clock_arrivals.tcl
ARRIVAL_SETTINGS := FLOW_NETLIST=$(TOP_NETLIST) FLOW_VIEWS=$(TOP_VIEWS) ARRIVAL_STAGE=11_clock_tree

$(TOP)/reports/11_clock_tree_arrivals_%_routed.rpt: $(ARRIVAL_INPUTS)
	@$(call place_route,flow/sds/clock_arrivals.tcl,$(TOP),$(TOP)/logs/arrivals_$*_routed.log,$(ARRIVAL_SETTINGS) ARRIVAL_CORNER=$* ARRIVAL_ROUTES=1)

$(TOP)/reports/11_clock_tree_arrivals_%.rpt: $(ARRIVAL_INPUTS)
	@$(call place_route,flow/sds/clock_arrivals.tcl,$(TOP),$(TOP)/logs/arrivals_$*.log,$(ARRIVAL_SETTINGS) ARRIVAL_CORNER=$*)

TOP_ARRIVALS := $(foreach corner,SS FF,$(foreach kind,$(corner) $(corner)_routed,$(TOP)/reports/11_clock_tree_arrivals_$(kind).rpt))

.PHONY: top-arrivals
top-arrivals: $(TOP_ARRIVALS)
	@for report in $(TOP_ARRIVALS); do head -1 $$report; tail -1 $$report; done

# GDS with the tile's and the kit's cell layouts
# The fifo macros ship no layout and stay empty cells, which sign-off reads as black boxes.
TOP_LEFS := $(KIT_LEFS) $(abspath $(TOP_VIEWS)/sds_tile.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
TOP_GDS := $(TILE)/final.gds $(KIT_GDS)

$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds scripts/merge_gds.py
	@echo "GDS: sds"
	@klayout -zz -r scripts/merge_gds.py -rd def=$(TOP)/final.def -rd lefs="$(TOP_LEFS)" \
	    -rd cells="$(TOP_GDS)" -rd empty=fakeram7_256x256 -rd tech=$(KIT_LAYERS) -rd out=$@ \
	    > $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; exit 1; }

.PHONY: top-route top-gds
top-route: $(TOP_FINAL).odb
top-gds: $(TOP)/final.gds $(TOP)/final.v

# whole sign-off run of the top
# sign-off's bump sources against the power-grid stage's landing
.PHONY: bump-sources
bump-sources: $(TOP)/5_pdn.odb
	python3 scripts/bump_sources.py check $(TOP)/reports/bump_sources.toml signoff/sds.toml

.PHONY: top-signoff top-release
top-signoff: $(TOP)/final.gds $(TOP)/final.v bump-sources views
	signoff run signoff/sds.toml -j 8 $(SIGNOFF_FLAGS)

# the release bars, in a folder of its own
top-release: $(TOP)/final.gds $(TOP)/final.v bump-sources views
	signoff run signoff/sds.toml -j 8 --release --out $(BUILD)/signoff/release_sds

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

# floorplan and scan targets of the placed top
# top_targets DEF LOG
top_targets = env CHECK_DEF=$(1) CHECK_CHAINS=$(TOP)/scan_chains_top.txt CHECK_TILE_CHAINS=$(TILE)/scan_chains.txt \
    CHECK_TILE_LEF=$(TOP_VIEWS)/sds_tile.lef openroad -no_splash -exit -threads 1 scripts/check_top_targets.tcl > $(2) 2>&1

.PHONY: top-targets top-targets-bad
top-targets: $(TOP_PLACED).def $(TOP)/scan_chains_top.txt $(TILE)/scan_chains.txt
	@$(call top_targets,$(TOP_PLACED).def,$(TOP)/logs/targets.log) || { grep -v '^\[INFO' $(TOP)/logs/targets.log; exit 1; }
	@grep -v '^\[INFO' $(TOP)/logs/targets.log

# a west-column macro turned to R0 must fail on its orientation
top-targets-bad: $(TOP_PLACED).def $(TOP)/scan_chains_top.txt $(TILE)/scan_chains.txt
	@mkdir -p $(TOP)/targets_bad
	@tclsh tests/cases/targets_flip_macro.tcl $(TOP_PLACED).def 2 0 N $(TOP)/targets_bad/flipped.def
	@if $(call top_targets,$(TOP)/targets_bad/flipped.def,$(TOP)/targets_bad/targets.log); then \
	    echo "top-targets-bad: the check passed a turned macro"; exit 1; fi
	@grep -q '^FAIL macro group 2 member 0 at .* R0, the floorplan gives .* MY' $(TOP)/targets_bad/targets.log \
	    || { grep -v '^\[INFO' $(TOP)/targets_bad/targets.log; echo "top-targets-bad: the check failed, but not on the orientation"; exit 1; }
	@echo "top-targets-bad: failed on the turned macro as it must"

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)
