# static IR of the routed top and tile at 1.25 times the workload's power
# Each fifo macro draws 5 mW, the target's figure for an active macro, and each tile the scaled total of its own
# workload table. The tile is fed where the top's V6 cuts land on its M6 pins.
IR_FINAL ?= $(TOP)/ir_final
IR_TOP_DB ?= $(TOP_FINAL).odb
IR_TOP_SPEF ?= $(TOP)/final.spef
IR_TOP_SOURCES ?= $(TOP)/reports/bump_sources.toml
IR_TOP_POWER ?= $(BUILD)/signoff/sds/power/instances.tsv
IR_TILE_DB ?= $(TILE_FINAL).odb
IR_TILE_SPEF ?= $(TILE)/final.spef
IR_TILE_POWER ?= $(BUILD)/signoff/sds_tile/power/instances.tsv
IR_SCALE := 1.25
IR_MACRO_W := 0.005
IR_LIMIT_PCT := 3.0

IR_TOP_SETTINGS = IR_OUT=$(IR_FINAL)/top IR_DB=$(IR_TOP_DB) IR_SPEF=$(IR_TOP_SPEF) IR_SDC=constraints/sds/func.sdc \
    IR_LIBS='$(TOP_VIEWS)/sds_tile_TT.lib $(FAKERAM_LIB)' IR_SOURCES=$(IR_TOP_SOURCES) IR_POWER=$(IR_TOP_POWER) \
    IR_BLOCK_TABLES='sds_tile $(IR_TILE_POWER)' IR_MACRO_POWER='fakeram7_256x256 $(IR_MACRO_W)' \
    IR_FEED_MASTER=sds_tile IR_LANDING_LAYERS='M7 M8 V8 M9' IR_SCALE=$(IR_SCALE)
IR_TILE_SETTINGS = IR_OUT=$(IR_FINAL)/tile IR_DB=$(IR_TILE_DB) IR_SPEF=$(IR_TILE_SPEF) \
    IR_SDC=constraints/sds_tile/func.sdc IR_LIBS='' IR_SOURCES=$(IR_FINAL)/top/feeds_sds_tile.toml \
    IR_POWER=$(IR_TILE_POWER) IR_BLOCK_TABLES='' IR_MACRO_POWER='' IR_FEED_MASTER='' IR_LANDING_LAYERS='' \
    IR_SCALE=$(IR_SCALE)

# Both analyses take under a minute, so they run on every call and their inputs are read when it starts.
.PHONY: top-ir-final
top-ir-final: PNR_THREADS := 4
top-ir-final:
	@rm -rf $(IR_FINAL)/top $(IR_FINAL)/tile
	@echo "IR: sds"
	@$(call place_route,flow/sds/ir_final.tcl,$(IR_FINAL),$(IR_FINAL)/logs/top.log,$(IR_TOP_SETTINGS))
	@echo "IR: sds_tile"
	@$(call place_route,flow/sds/ir_final.tcl,$(IR_FINAL),$(IR_FINAL)/logs/tile.log,$(IR_TILE_SETTINGS))
	@python3 scripts/ir_report.py $(IR_LIMIT_PCT) $(IR_FINAL)/top $(IR_FINAL)/tile | tee $(IR_FINAL)/ir.rpt

# pictures of the last analysis, north to the left on the strip
IR_PICTURES := klayout -zz -r scripts/ir_pictures.py

.PHONY: top-ir-pictures
top-ir-pictures:
	$(IR_PICTURES) -rd kind=bumps -rd outlines_csv=$(IR_FINAL)/top/outlines.csv -rd sources_toml=$(IR_TOP_SOURCES) \
	    -rd pad=16 -rd width=1600 -rd out=doc/images/ir_bumps.png
	$(IR_PICTURES) -rd kind=landing -rd landing_csv=$(IR_FINAL)/top/landing.csv -rd pad=16 -rd width=500 \
	    -rd out=doc/images/ir_landing.png
	for net in VDD VSS; do \
	    $(IR_PICTURES) -rd kind=drop -rd outlines_csv=$(IR_FINAL)/top/outlines.csv \
	        -rd voltages_csv=$(IR_FINAL)/top/$$net.voltage.csv -rd net=$$net -rd step_um=2 -rd band_mv=1 -rd turn=1 \
	        -rd width=1600 -rd out=doc/images/ir_top_$$net.png; \
	    $(IR_PICTURES) -rd kind=drop -rd outlines_csv=$(IR_FINAL)/tile/outlines.csv \
	        -rd voltages_csv=$(IR_FINAL)/tile/$$net.voltage.csv -rd net=$$net -rd step_um=1 -rd band_mv=0.2 \
	        -rd turn=0 -rd width=800 -rd out=doc/images/ir_tile_$$net.png; \
	done
