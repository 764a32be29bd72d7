SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD := build
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# stages are redone when the content of their inputs changes, not their
# dates, because each depends on a stamp that holds a hash of its inputs and
# is rewritten only when that hash changes
STAMP := scripts/stamp.sh

.PHONY: help
help:
	@echo "make ci             every check that continuous integration runs"
	@echo "make tile           tile flow through detailed placement"
	@echo "make tile-views     routed tile, its GDS and its hand-off views"
	@echo "make tile-signoff   whole sign-off run of the routed tile"
	@echo "make ci-tile        tile flow, flow checks, equivalence, early sign-off and target check"
	@echo "make tile-timing    placed timing of the tile in every mode"
	@echo "make top            top flow through detailed placement, on the tile's views"
	@echo "make top-timing     placed timing of the top in every mode"
	@echo "make top-ir         static IR estimate of the floorplanned top grid"
	@echo "make top-early      early sign-off of the placed top"
	@echo "make top-targets    check of the placed top against the floorplan and scan targets"
	@echo "make top-targets-bad the same check on a top with one macro turned, which must fail"
	@echo "make top-gds        top clock trunk and tree, routing and GDS on the routed tile"
	@echo "make top-arrivals   clock arrival at every port register after the tree"
	@echo "make top-signoff    whole sign-off run of the routed top"
	@echo "make views          hand-off views of both routed levels and their manifest"
	@echo "make signoff        every level to GDS, both sign-off runs and the own checks"
	@echo "make release        the sign-off command's release bars at both levels"
	@echo "make flat-timing    flat timing across both levels (FINAL_* give the inputs)"
	@echo "make model-flat     the top's hand-off model against flat timing at its input ports"
	@echo "make bist           March C- through the TAP on the netlists, clean and with each macro stuck"
	@echo "make scan-chains    chain definitions of the whole block"
	@echo "make chains-final   chain trace and shift simulation of both final netlists"
	@echo "make capture        one launch-on-capture pattern on the netlist"
	@echo "make final-targets  targets that the sign-off command does not measure"
	@echo "make fourstate      four-state reset check of the RTL"
	@echo "make chains         scan shift simulation of the placed tile"
	@echo "make model          model check of the weight-FIFO ordering (not in CI)"
	@echo "make clean-tile     remove the tile's build folder"
	@echo "make clean-top      remove the top's build folder"

# tile
TILE := $(BUILD)/sds_tile
TILE_RTL := rtl/common/sds_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := $(sort $(wildcard constraints/sds_tile/*.sdc))
TILE_MODES := func capture shift
TILE_FLOW := $(FLOW_COMMON) flow/sds_tile/settings.tcl $(TILE_SDC)
TILE_NETLIST := $(TILE)/synth/sds_tile.v
TILE_PLACED := $(TILE)/8_detail_place

$(TILE)/synth.stamp: FORCE
	@STAMP_TEXT='$(SYNTH_SETTINGS)' $(STAMP) $@ $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl

$(TILE_NETLIST): $(TILE)/synth.stamp
	@echo "synthesis: sds_tile"
	@start=$$(date +%s); \
	$(call synthesize,sds_tile,$(TILE_RTL),constraints/sds_tile/func.sdc,$(TILE)/synth); \
	mkdir -p $(TILE)/logs && echo "synthesis $$(( $$(date +%s) - start )) s" >> $(TILE)/logs/run_times.txt
	@tclsh scripts/cell_summary.tcl $@ > $(TILE)/synth/reports/summary.rpt
	@cat $(TILE)/synth/reports/summary.rpt

# tile_stage STAGE INPUT: one layout stage, from the saved result of the one before
define tile_stage
$(TILE)/$(1).stamp: $(2) FORCE
	@STAMP_TEXT='$$(PNR_SETTINGS)' $$(STAMP) $$@ $(2) flow/sds_tile/$(1).tcl $$(TILE_FLOW)

$(TILE)/$(1).odb: $(TILE)/$(1).stamp
	@echo "layout: sds_tile $(1)"
	@start=$$$$(date +%s); \
	$$(call place_route,flow/sds_tile/$(1).tcl,$(TILE),$(TILE)/logs/$(1).log,FLOW_NETLIST=$(TILE_NETLIST)); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TILE)/logs/run_times.txt
endef

$(eval $(call tile_stage,1_floorplan,$(TILE_NETLIST)))
$(eval $(call tile_stage,2_pins,$(TILE)/1_floorplan.odb))
$(eval $(call tile_stage,3_taps,$(TILE)/2_pins.odb))
$(eval $(call tile_stage,4_pdn,$(TILE)/3_taps.odb))
$(eval $(call tile_stage,5_scan_swap,$(TILE)/4_pdn.odb))
$(eval $(call tile_stage,6_global_place,$(TILE)/5_scan_swap.odb))
$(eval $(call tile_stage,7_scan_stitch,$(TILE)/6_global_place.odb))
$(eval $(call tile_stage,8_detail_place,$(TILE)/7_scan_stitch.odb))

$(TILE_PLACED).def $(TILE_PLACED).v: $(TILE_PLACED).odb
$(TILE)/scan_chains.txt: $(TILE)/7_scan_stitch.odb

# clock tree to GDS
# these stages time the slow and fast corners together
TILE_ROUTE_FLOW := $(TILE_FLOW) flow/sds_tile/back_end.tcl tools/layout_hooks.tcl
TILE_FINAL := $(TILE)/13_final

define tile_route_stage
$(TILE)/$(1).stamp: $(2) FORCE
	@STAMP_TEXT='$$(PNR_SETTINGS)' $$(STAMP) $$@ $(2) flow/sds_tile/$(1).tcl $$(TILE_ROUTE_FLOW)

$(TILE)/$(1).odb: $(TILE)/$(1).stamp
	@echo "layout: sds_tile $(1)"
	@start=$$$$(date +%s); \
	$$(call place_route,flow/sds_tile/$(1).tcl,$(TILE),$(TILE)/logs/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TILE)/logs/run_times.txt
endef

$(eval $(call tile_route_stage,9_clock_tree,$(TILE_PLACED).odb))
$(eval $(call tile_route_stage,10_global_route,$(TILE)/9_clock_tree.odb))
$(eval $(call tile_route_stage,11_detail_route,$(TILE)/10_global_route.odb))
$(eval $(call tile_route_stage,12_fill,$(TILE)/11_detail_route.odb))
$(eval $(call tile_route_stage,13_final,$(TILE)/12_fill.odb))

# written by the final stage; the empty recipe makes make read their dates again after it
$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE_FINAL).odb
	@true

# GDS with the kit's cell layouts
KIT_VIEWS := $(FLOW_HOME)/platforms/asap7
KIT_FLAVOURS := L R SL
KIT_LEFS := $(KIT_VIEWS)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,$(KIT_FLAVOURS),$(KIT_VIEWS)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_GDS := $(foreach flavour,$(KIT_FLAVOURS),$(KIT_VIEWS)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LAYERS := $(KIT_VIEWS)/KLayout/asap7.lyt

$(TILE)/final.gds: $(TILE)/final.def scripts/merge_gds.py
	@echo "GDS: sds_tile"
	@klayout -zz -r scripts/merge_gds.py -rd def=$(TILE)/final.def -rd lefs="$(KIT_LEFS)" \
	    -rd cells="$(KIT_GDS)" -rd tech=$(KIT_LAYERS) -rd out=$@ > $(TILE)/logs/gds.log 2>&1 \
	    || { tail -5 $(TILE)/logs/gds.log; exit 1; }

# hand-off views
# The abstract and one timing model per corner come from the routed tile,
# each corner in a session of its own.
TILE_VIEWS := $(TILE)/views
TILE_VIEW_INPUTS := $(TILE_FINAL).odb $(TILE)/final.spef flow/sds_tile/views.tcl scripts/model_margin.tcl $(TILE_ROUTE_FLOW)

define tile_view
$(TILE_VIEWS)/$(1).stamp: $(TILE_FINAL).odb FORCE
	@STAMP_TEXT='$$(PNR_SETTINGS) $(2)' $$(STAMP) $$@ $$(TILE_VIEW_INPUTS)

$(TILE_VIEWS)/$(1): $(TILE_VIEWS)/$(1).stamp
	@echo "views: sds_tile $(2)"
	@$$(call place_route,flow/sds_tile/views.tcl,$(TILE),$(TILE)/logs/views_$(2).log,VIEW_CORNER=$(2))
endef

$(eval $(call tile_view,sds_tile.lef,lef))
$(eval $(call tile_view,sds_tile_SS.lib,SS))
$(eval $(call tile_view,sds_tile_TT.lib,TT))
$(eval $(call tile_view,sds_tile_FF.lib,FF))

# each corner's model with the derates restored in its input checks, written beside it
$(foreach corner,SS TT FF,$(TILE_VIEWS)/sds_tile_$(corner)_margined.lib): $(TILE_VIEWS)/sds_tile_%_margined.lib: $(TILE_VIEWS)/sds_tile_%.lib
	@test -s $@ || { echo "no $@ beside $<"; exit 1; }

TILE_HANDOFF := $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.spef \
    $(foreach view,sds_tile.lef sds_tile_SS.lib sds_tile_TT.lib sds_tile_FF.lib,$(TILE_VIEWS)/$(view))

.PHONY: tile-route tile-views
tile-route: $(TILE_FINAL).odb
tile-views: $(TILE_HANDOFF)

# whole sign-off run of the routed tile
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
.PHONY: tile-signoff tile-release
tile-signoff: $(TILE_HANDOFF)
	signoff run signoff/sds_tile.toml -j 8 $(SIGNOFF_FLAGS)

# the release bars, in a folder of its own
tile-release: $(TILE_HANDOFF)
	signoff run signoff/sds_tile.toml -j 8 --release --out $(BUILD)/signoff/release_sds_tile

.PHONY: tile
tile: $(TILE_PLACED).odb

# flow checks and placed timing, one session a mode
$(TILE)/checks/%.rpt: $(TILE_PLACED).odb flow/sds_tile/check.tcl $(TILE_FLOW)
	@$(call place_route,flow/sds_tile/check.tcl,$(TILE),$(TILE)/logs/check_$*.log,FLOW_MODE=$*)

.PHONY: tile-checks tile-timing
tile-checks: $(foreach mode,$(TILE_MODES),$(TILE)/checks/$(mode).rpt)
	@tclsh scripts/check_flow_reports.tcl $(TILE)/checks $(TILE_MODES)

tile-timing: tile-checks
	@grep -H _ps $(foreach mode,$(TILE_MODES),$(TILE)/checks/$(mode).rpt)

# equivalence of the placed netlist with the RTL, scan held off
$(TILE)/equivalence.done: $(TILE_PLACED).v $(TILE_RTL) tools/prove_equivalence.tcl
	@echo "equivalence: sds_tile"
	@$(call prove_equivalence,sds_tile,$(TILE_RTL),$(TILE_PLACED).v,$(TILE)/synth/stages,$(TILE)/equivalence,scan_down_out scan_up_out,scan_en_in 0,core_clk,SDFH SE 0) \
	    > $(TILE)/logs/equivalence.log 2>&1 || { tail -20 $(TILE)/logs/equivalence.log; exit 1; }
	@touch $@

# early sign-off on the placed layout
.PHONY: tile-early
tile-early: $(TILE_PLACED).def
	signoff run signoff/sds_tile.toml --early $(TILE_PLACED).def

# floorplan and scan targets
TILE_TARGET_SETTINGS ?= flow/sds_tile/settings.tcl

.PHONY: tile-targets
tile-targets: $(TILE_PLACED).def $(TILE)/scan_chains.txt
	@CHECK_DEF=$(TILE_PLACED).def CHECK_CHAINS=$(TILE)/scan_chains.txt CHECK_SETTINGS=$(TILE_TARGET_SETTINGS) \
	    openroad -no_splash -exit -threads 1 scripts/check_targets.tcl > $(TILE)/logs/targets.log 2>&1 \
	    || { grep -v '^\[INFO' $(TILE)/logs/targets.log; exit 1; }
	@grep -v '^\[INFO' $(TILE)/logs/targets.log

.PHONY: ci-tile
ci-tile: tile-checks $(TILE)/equivalence.done tile-early tile-targets

# the sign-off command's checks of the sources, the bench and its mutants
SOURCE_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci-lock ci-sources-tile ci-sources-top
ci-lock:
	signoff lock

ci-sources-tile:
	signoff run signoff/sds_tile.toml --only $(SOURCE_CHECKS) -j 6 --out $(BUILD)/signoff/ci_sds_tile

ci-sources-top:
	signoff run signoff/sds.toml --only $(SOURCE_CHECKS) -j 6 --out $(BUILD)/signoff/ci_sds

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE)

.PHONY: FORCE
FORCE:

-include $(sort $(wildcard flow/*/*.mk model/*.mk tests/*.mk tb/*.mk))
include flow/views.mk

# every level from RTL to GDS, the sign-off command at each level, then the
# project's own checks on the final netlists, parasitics and reports
FINAL_CHECKS := FINAL_TOP_NETLIST=$(BUILD)/sds/final.v \
    FINAL_TILE_NETLIST=$(BUILD)/sds_tile/final.v \
    FINAL_TOP_DEF=$(BUILD)/sds/final.def FINAL_TILE_DEF=$(BUILD)/sds_tile/final.def \
    FINAL_TILE_LEF=$(BUILD)/sds_tile/views/sds_tile.lef \
    FINAL_TOP_SPEF_SS=$(BUILD)/signoff/sds/parasitics/SS.spef FINAL_TOP_SPEF_FF=$(BUILD)/signoff/sds/parasitics/FF.spef \
    FINAL_TILE_SPEF_SS=$(BUILD)/signoff/sds_tile/parasitics/SS.spef FINAL_TILE_SPEF_FF=$(BUILD)/signoff/sds_tile/parasitics/FF.spef \
    CHAINS_NETLIST=$(BUILD)/sds_tile/final.v

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory tile-signoff || status=1; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	for check in flat-timing model-flat bist capture fourstate-final final-targets chains chains-final; do \
	    $(MAKE) --no-print-directory $$check $(FINAL_CHECKS) || status=1; \
	done; \
	exit $$status

# release bars at both levels
.PHONY: release
release:
	@status=0; \
	$(MAKE) --no-print-directory tile-release || status=1; \
	$(MAKE) --no-print-directory top-release || status=1; \
	exit $$status

# layout picture for the README, north to the left
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(abspath $(TOP_VIEWS)/sds_tile.lef)

.PHONY: picture pictures-routed
picture: $(TOP_PLACED).def
	klayout -zz -r scripts/layout_picture.py -rd def=$(abspath $(TOP_PLACED).def) \
	    -rd lefs="$(PICTURE_LEFS)" -rd out=doc/images/sds_placed.png -rd width=1600

# routed levels, the top in segments and its clock network, for the run records
# A segment is a region of the top's DEF in um: the top logic block with the north band, a macro row with the
# centre channel, the join of the macro field and tile 0, and tile 3 with its channels and bands.
TOP_SEGMENTS := north:0,1405,120.204,1503.63 macro_row:0,1072.5,120.204,1159 join:0,716,120.204,828 \
    tile_3:0,358,120.204,465

pictures-routed: $(TOP)/final.def $(TILE)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def=$(abspath $(TOP)/final.def) \
	    -rd lefs="$(PICTURE_LEFS)" -rd out=doc/images/sds_routed.png -rd width=1600
	klayout -zz -r scripts/layout_picture.py -rd def=$(abspath $(TILE)/final.def) \
	    -rd lefs="$(KIT_LEFS)" -rd out=doc/images/sds_tile_routed.png -rd width=600
	for segment in $(TOP_SEGMENTS); do \
	    klayout -zz -r scripts/layout_picture.py -rd def=$(abspath $(TOP)/final.def) -rd lefs="$(PICTURE_LEFS)" \
	        -rd out=doc/images/sds_routed_$${segment%%:*}.png -rd width=1200 -rd box="$$(echo $${segment#*:} | tr , ' ')"; \
	done
	klayout -zz -r scripts/clock_picture.py -rd def=$(abspath $(TOP)/final.def) -rd lefs="$(PICTURE_LEFS)" \
	    -rd out=doc/images/sds_clock.png -rd width=1600

# continuous integration
# every step runs, and the last line counts the passed and failed ones
CI_STEPS := ci-lock ci-sources-tile ci-sources-top ci-tile top-early top-targets top-targets-bad fourstate chains

.PHONY: ci
ci:
	@scripts/ci_steps.sh $(CI_STEPS)
