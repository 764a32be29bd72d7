# hand-off views of both levels
# The views come from the routed levels as they stand, after make tile-views
# and make top-gds. No layout stage is rerun from here and the levels' build
# folders are only read. VIEWS_TOP and VIEWS_TILE can name frozen copies of
# them (copied with their dates) while a level is rerun.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/h_views
VIEWS_TOP ?= $(TOP)
VIEWS_TILE ?= $(TILE)
VIEWS_THREADS := 4
PYTHON_EXE ?= python3

# top abstract and timing models
# The top's views are written from the tile views that it was built on, with
# the derates restored in their input checks.
TOP_VIEW_WORK := $(VIEWS_WORK)/sds
TOP_VIEW_TILE := $(VIEWS_TILE)/views
TOP_VIEW_INPUTS = $(VIEWS_TOP)/17_final.odb $(TOP_VIEW_SPEF) flow/sds/views.tcl scripts/model_margin.tcl $(TOP_FLOW) $(FAKERAM_LIB) \
    $(foreach view,sds_tile.lef sds_tile_SS_margined.lib sds_tile_TT_margined.lib sds_tile_FF_margined.lib,$(TOP_VIEW_TILE)/$(view))

# sign-off's parasitics of the final top, on which its timing models are written
# The flow's own extraction of the final layout puts the top's clock about 70 ps
# earlier at SS than sign-off's, and a model written on it read input hold up
# to 79 ps better than flat timing on sign-off's parasitics. A sign-off run
# empties its folder, so the stamp stands beside it.
TOP_VIEW_SIGNOFF := $(BUILD)/signoff/sds_views
TOP_VIEW_SPEF := $(TOP_VIEW_SIGNOFF)/parasitics/SS.spef

$(VIEWS_WORK)/parasitics.stamp: $(TOP)/final.def FORCE
	@$(STAMP) $@ $(TOP)/final.def $(TOP)/final.v signoff/sds.toml signoff/sds.limits.toml

$(TOP_VIEW_SPEF): $(VIEWS_WORK)/parasitics.stamp
	@echo "sign-off parasitics: sds final"
	@signoff run signoff/sds.toml --only parasitics -j 4 --out $(TOP_VIEW_SIGNOFF) > $(VIEWS_WORK)/parasitics.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/parasitics.log; exit 1; }
	@test -s $@ || { echo "sign-off wrote no $@"; exit 1; }

# top_view FILE CORNER AFTER: one session, which starts only after AFTER, so
# that no two of these large sessions run side by side
define top_view
$(TOP_VIEW_WORK)/$(1).stamp: $$(TOP_VIEW_SPEF) FORCE
	@STAMP_TEXT='$$(PNR_SETTINGS) $(2)' $$(STAMP) $$@ $$(TOP_VIEW_INPUTS)

$(TOP_VIEW_WORK)/$(1): PNR_THREADS := $(VIEWS_THREADS)
$(TOP_VIEW_WORK)/$(1): $(TOP_VIEW_WORK)/$(1).stamp | $(3)
	@echo "views: sds $(2)"
	@start=$$$$(date +%s); \
	$$(call place_route,flow/sds/views.tcl,$(TOP_VIEW_WORK),$(TOP_VIEW_WORK)/logs/views_$(2).log,FLOW_NETLIST=$(TOP_NETLIST) FLOW_VIEWS=$(TOP_VIEW_TILE) VIEW_LAYOUT=$(VIEWS_TOP) VIEW_SPEF=$(TOP_VIEW_SPEF) VIEW_CORNER=$(2)); \
	echo "views_$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(VIEWS_WORK)/run_times.txt
endef

$(eval $(call top_view,sds.lef,lef,))
$(eval $(call top_view,sds_SS.lib,SS,$(TOP_VIEW_WORK)/sds.lef))
$(eval $(call top_view,sds_TT.lib,TT,$(TOP_VIEW_WORK)/sds_SS.lib))
$(eval $(call top_view,sds_FF.lib,FF,$(TOP_VIEW_WORK)/sds_TT.lib))

TOP_VIEW_FILES := $(foreach view,sds.lef sds_SS.lib sds_TT.lib sds_FF.lib,$(TOP_VIEW_WORK)/$(view))

# chain definitions of the whole block, joined from the levels' files
VIEWS_CHAINS := $(VIEWS_WORK)/scan_chains.txt

# view table
# one word a view: level:kind:corner:generator:make target:source:name in the folder
TILE_VIEW_ROWS := \
    sds_tile:GDS:-:scripts/merge_gds.py:tile-views:$(VIEWS_TILE)/final.gds:sds_tile/sds_tile.gds \
    sds_tile:LEF:-:flow/sds_tile/views.tcl:tile-views:$(VIEWS_TILE)/views/sds_tile.lef:sds_tile/sds_tile.lef \
    $(foreach corner,SS TT FF,sds_tile:Liberty:$(corner):flow/sds_tile/views.tcl:tile-views:$(VIEWS_TILE)/views/sds_tile_$(corner).lib:sds_tile/sds_tile_$(corner).lib) \
    sds_tile:netlist:-:flow/sds_tile/13_final.tcl:tile-views:$(VIEWS_TILE)/final.v:sds_tile/sds_tile.v \
    sds_tile:SPEF:all:flow/sds_tile/13_final.tcl:tile-views:$(VIEWS_TILE)/final.spef:sds_tile/sds_tile.spef \
    $(foreach sdc,$(TILE_SDC),sds_tile:SDC:-:-:-:$(sdc):sds_tile/sdc/$(notdir $(sdc))) \
    sds_tile:chains:-:flow/sds_tile/7_scan_stitch.tcl:tile:$(VIEWS_TILE)/scan_chains.txt:sds_tile/sds_tile_scan_chains.txt

TOP_VIEW_ROWS := \
    sds:GDS:-:scripts/merge_gds.py:top-gds:$(VIEWS_TOP)/final.gds:sds/sds.gds \
    sds:LEF:-:flow/sds/views.tcl:views:$(TOP_VIEW_WORK)/sds.lef:sds/sds.lef \
    $(foreach corner,SS TT FF,sds:Liberty:$(corner):flow/sds/views.tcl:views:$(TOP_VIEW_WORK)/sds_$(corner).lib:sds/sds_$(corner).lib) \
    sds:netlist:-:flow/sds/17_final.tcl:top-route:$(VIEWS_TOP)/final.v:sds/sds.v \
    sds:SPEF:all:flow/sds/17_final.tcl:top-route:$(VIEWS_TOP)/final.spef:sds/sds.spef \
    $(foreach sdc,$(TOP_SDC),sds:SDC:-:-:-:$(sdc):sds/sdc/$(notdir $(sdc))) \
    sds:chains:-:flow/sds/8_scan_stitch.tcl:top:$(VIEWS_TOP)/scan_chains_top.txt:sds/sds_scan_chains_top.txt \
    sds:chains:-:scripts/join_scan_chains.tcl:scan-chains:$(VIEWS_CHAINS):sds/sds_scan_chains.txt

# each pair NEWER:OLDER must hold, or a level's GDS lags its layout
# The other views follow their layouts by content stamps, and the top's GDS
# must hold the tile's GDS as it is.
VIEW_ORDER := $(VIEWS_TILE)/final.gds:$(VIEWS_TILE)/final.def $(VIEWS_TOP)/final.gds:$(VIEWS_TOP)/final.def

# hand-off folder and manifest
# The folder is emptied and filled again on every call, so that it always
# matches its manifest and the commit that the manifest names.
.PHONY: views
views: $(TOP_VIEW_FILES)
	@$(MAKE) --no-print-directory scan-chains SCAN_CHAINS=$(VIEWS_CHAINS) \
	    FINAL_TOP_CHAINS=$(VIEWS_TOP)/scan_chains_top.txt FINAL_TILE_CHAINS=$(VIEWS_TILE)/scan_chains.txt
	@echo "views: hand-off folder $(VIEWS)"
	@rm -rf $(VIEWS)/sds $(VIEWS)/sds_tile $(VIEWS)/MANIFEST.txt
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/hand_off_views.py $(VIEWS) $(TILE_VIEW_ROWS) $(TOP_VIEW_ROWS) \
	    --manifest --order $(VIEW_ORDER) --rules $(wildcard $(KIT_VIEWS)/*.rules); \
	echo "collection $$(( $$(date +%s) - start )) s" >> $(VIEWS_WORK)/run_times.txt

# committed tile views
# The top is built on these, and sign-off compares them with the ones in the
# hand-off folder.
COMMITTED_VIEWS := views/sds_tile
COMMITTED_VIEW_ROWS := $(filter %.lef %.lib,$(TILE_VIEW_ROWS))

.PHONY: views-commit
views-commit:
	@$(PYTHON_EXE) scripts/hand_off_views.py $(dir $(COMMITTED_VIEWS)) $(COMMITTED_VIEW_ROWS)
