TESTS := $(BUILD)/tests

TEST_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v empty.v)
TEST_MACRO_MODEL := tb/fakeram7_256x256.sv

# a run that hangs is ended and fails
TEST_TIME_LIMIT := 600

need_simulator = $(if $(value simulate),,$(error the simulate macro of the tools include is missing))

# four-state reset check
# FOURSTATE_DESIGN is a file list of the design, the RTL by default. A netlist
# list takes FOURSTATE_MODE=netlist, which drops the probes of internal nets.
FOURSTATE := $(TESTS)/fourstate
FOURSTATE_RTL := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv))
FOURSTATE_DESIGN ?= $(FOURSTATE)/rtl.f
FOURSTATE_MODE ?= rtl
FOURSTATE_CASES := clocks_running tck_stopped

# $(call fourstate_list,DESIGN_LIST,MODE,WORK)
fourstate_list = mkdir -p $(3) && { \
    $(if $(filter netlist,$(2)),echo "+define+FOURSTATE_NETLIST";) \
    echo "-f $(abspath $(1))"; \
    echo "$(abspath $(TEST_MACRO_MODEL))"; \
    echo "$(abspath tests/fourstate/fourstate_tb.sv)"; \
    printf -- '-v %s\n' $(TEST_CELL_MODELS); \
    } > $(3)/run.f

# $(call fourstate_cases,MODE,WORK)
fourstate_cases = failed=0; \
    for case in $(FOURSTATE_CASES); do \
        status=0; \
        timeout $(TEST_TIME_LIMIT) $(call simulate,$(2)/run.f,fourstate_tb,$(2)/$$case.log,+case=$$case) || status=$$?; \
        tclsh tests/fourstate/check.tcl $(2)/$$case.log $$status $$case $(1) || failed=1; \
    done; \
    test $$failed = 0

.PHONY: fourstate
fourstate:
	$(need_simulator)
	@mkdir -p $(FOURSTATE)
	@printf '%s\n' $(abspath $(FOURSTATE_RTL)) > $(FOURSTATE)/rtl.f
	@$(call fourstate_list,$(FOURSTATE_DESIGN),$(FOURSTATE_MODE),$(FOURSTATE))
	@$(call fourstate_cases,$(FOURSTATE_MODE),$(FOURSTATE))

# the same check on an RTL copy in which one control register has lost its
# reset, which must give an unknown ub_req
FOURSTATE_BAD := $(TESTS)/fourstate_bad
FOURSTATE_BAD_PATCH := tests/cases/fourstate_no_active_reset.patch

.PHONY: fourstate-bad
fourstate-bad:
	$(need_simulator)
	@rm -rf $(FOURSTATE_BAD)
	@mkdir -p $(FOURSTATE_BAD)
	@cp -r rtl $(FOURSTATE_BAD)/rtl
	@patch -s -p1 -d $(FOURSTATE_BAD) < $(FOURSTATE_BAD_PATCH)
	@printf '%s\n' $(abspath $(patsubst %,$(FOURSTATE_BAD)/%,$(FOURSTATE_RTL))) > $(FOURSTATE_BAD)/rtl.f
	@$(call fourstate_list,$(FOURSTATE_BAD)/rtl.f,rtl,$(FOURSTATE_BAD))
	@if ( $(call fourstate_cases,rtl,$(FOURSTATE_BAD)) ); then \
	    echo "fourstate-bad: the check passed $(FOURSTATE_BAD_PATCH)"; exit 1; fi
	@grep -q '^FOURSTATE unknown ub_req' $(FOURSTATE_BAD)/clocks_running.log \
	    || { echo "fourstate-bad: the check failed without an unknown ub_req"; exit 1; }
	@echo "fourstate-bad: failed on $(FOURSTATE_BAD_PATCH) as it must"

# scan-chain shift simulation of the placed tile
CHAINS := $(TESTS)/chains
CHAINS_NETLIST ?= $(BUILD)/sds_tile/8_detail_place.v
CHAINS_DEFINITION ?= $(BUILD)/sds_tile/scan_chains.txt

# $(call chains_list,WORK)
chains_list = { \
    echo "+incdir+$(abspath $(1))"; \
    echo "$(abspath tests/chains/chains_tb.sv)"; \
    echo "$(abspath $(1)/tile.v)"; \
    printf -- '-v %s\n' $(TEST_CELL_MODELS); \
    } > $(1)/run.f

# $(call chains_simulate,WORK)
chains_simulate = status=0; \
    timeout $(TEST_TIME_LIMIT) $(call simulate,$(1)/run.f,chains_tb,$(1)/chains.log) || status=$$?; \
    tclsh tests/chains/check.tcl $(1)/chains.log $$status

.PHONY: chains
chains: $(CHAINS_NETLIST) $(CHAINS_DEFINITION)
	$(need_simulator)
	@start=$$(date +%s); \
	tclsh tests/chains/generate.tcl $(CHAINS_NETLIST) $(CHAINS_DEFINITION) $(CHAINS); \
	$(call chains_list,$(CHAINS)); \
	$(call chains_simulate,$(CHAINS)); \
	echo "chains: $$(( $$(date +%s) - start )) s"

# swapped SI pins must fail the trace against the chain definitions. A flop
# whose SE is tied low, with its connections intact, must fail the simulation.
CHAINS_BAD := $(TESTS)/chains_bad

.PHONY: chains-bad
chains-bad: $(CHAINS_NETLIST) $(CHAINS_DEFINITION)
	$(need_simulator)
	@rm -rf $(CHAINS_BAD)
	@mkdir -p $(CHAINS_BAD)
	@tclsh tests/cases/chains_swap_si.tcl $(CHAINS_NETLIST) $(CHAINS_DEFINITION) $(CHAINS_BAD)/swap_si.v
	@if tclsh tests/chains/generate.tcl $(CHAINS_BAD)/swap_si.v $(CHAINS_DEFINITION) $(CHAINS_BAD)/swap_si; then \
	    echo "chains-bad: the trace passed swapped SI pins"; exit 1; fi
	@tclsh tests/cases/chains_tie_se.tcl $(CHAINS_NETLIST) $(CHAINS_DEFINITION) $(CHAINS_BAD)/tie_se.v
	@tclsh tests/chains/generate.tcl $(CHAINS_BAD)/tie_se.v $(CHAINS_DEFINITION) $(CHAINS_BAD)/tie_se
	@$(call chains_list,$(CHAINS_BAD)/tie_se)
	@if ( $(call chains_simulate,$(CHAINS_BAD)/tie_se) ); then \
	    echo "chains-bad: the simulation passed a flop with SE tied low"; exit 1; fi
	@echo "chains-bad: failed on both bad netlists as it must"

# final netlists for the checks below, the placed ones until the routed ones exist
FINAL_TOP_NETLIST ?= $(BUILD)/sds/9_detail_place.v
FINAL_TILE_NETLIST ?= $(BUILD)/sds_tile/8_detail_place.v
CHECKS := $(BUILD)/checks
CHECK_TIME_LIMIT := 1800

# Cell models exist for the regular threshold flavour only, so a run-time copy
# of each netlist names the regular cell in place of the low and super-low ones.
# $(call regular_copy,NETLIST,COPY)
regular_copy = test -s $(1) || { echo "no netlist $(1)"; exit 1; }; \
    mkdir -p $(dir $(2)) && sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

# $(call netlist_list,WORK,BENCH)
netlist_list = { \
    echo "$(abspath $(2))"; \
    echo "$(abspath $(TEST_MACRO_MODEL))"; \
    echo "$(abspath $(1)/top.v)"; \
    echo "$(abspath $(1)/tile.v)"; \
    printf -- '-v %s\n' $(TEST_CELL_MODELS); \
    } > $(1)/run.f

# launch-on-capture of one pattern through the pipelined scan enable
CAPTURE := $(CHECKS)/capture
FINAL_TOP_CHAINS ?= $(BUILD)/sds/scan_chains_top.txt
FINAL_TILE_CHAINS ?= $(BUILD)/sds_tile/scan_chains.txt

# $(call capture_simulate,WORK,TOP_NETLIST[,PLUSARGS])
capture_simulate = tclsh tests/capture/generate.tcl $(FINAL_TOP_CHAINS) $(FINAL_TILE_CHAINS) $(1) && \
    $(call regular_copy,$(2),$(1)/top.v) && \
    $(call regular_copy,$(FINAL_TILE_NETLIST),$(1)/tile.v) && \
    $(call netlist_list,$(1),tests/capture/capture_tb.sv) && \
    echo "+incdir+$(abspath $(1))" >> $(1)/run.f && \
    status=0; \
    timeout $(CHECK_TIME_LIMIT) $(call simulate,$(1)/run.f,capture_tb,$(1)/capture.log,$(3)) || status=$$?; \
    tclsh tests/capture/check.tcl $(1)/capture.log $$status

.PHONY: capture
capture:
	$(need_simulator)
	@rm -rf $(CAPTURE) && mkdir -p $(CAPTURE)
	@start=$$(date +%s); \
	$(call capture_simulate,$(CAPTURE),$(FINAL_TOP_NETLIST)); \
	echo "capture: $$(( $$(date +%s) - start )) s"

# one tile whose scan enable arrives a cycle late captures again in the first
# unload pulse, as a second stage that misses the capture edge would, and
# must fail. scan_in also changes half a fast period before one load edge,
# which breaks the multicycle rule of the constraints.
CAPTURE_BAD := $(CHECKS)/capture_bad
CAPTURE_BAD_TILE := 3

.PHONY: capture-bad
capture-bad:
	$(need_simulator)
	@rm -rf $(CAPTURE_BAD) && mkdir -p $(CAPTURE_BAD)
	@tclsh tests/cases/capture_late_enable.tcl $(FINAL_TOP_NETLIST) $(CAPTURE_BAD_TILE) $(CAPTURE_BAD)/late.v
	@if ( $(call capture_simulate,$(CAPTURE_BAD),$(CAPTURE_BAD)/late.v,+late_scan_in) ); then \
	    echo "capture-bad: the check passed a late scan enable"; exit 1; fi
	@grep -q '^CAPTURE multicycle rules broken' $(CAPTURE_BAD)/capture.log \
	    || { echo "capture-bad: the late scan_in did not break the multicycle rule"; exit 1; }
	@grep -q '^CAPTURE tile $(CAPTURE_BAD_TILE) .* fail$$' $(CAPTURE_BAD)/capture.log \
	    || { echo "capture-bad: tile $(CAPTURE_BAD_TILE) did not fail"; exit 1; }
	@echo "capture-bad: failed on a late scan enable in tile $(CAPTURE_BAD_TILE) as it must"

# flat timing of the top with all eight tiles, every mode at both corners
# Parasitics are none until sign-off has extracted both levels, and the check
# fails while they are missing.
FLAT := $(CHECKS)/flat
FLAT_MODES := func shift capture bist
FLAT_CORNERS := SS FF
FLAT_SKEW_LIMIT_PS := 30
FINAL_TOP_SPEF_SS ?= none
FINAL_TOP_SPEF_FF ?= none
FINAL_TILE_SPEF_SS ?= none
FINAL_TILE_SPEF_FF ?= none

.PHONY: flat-timing
flat-timing: PNR_THREADS := 4
flat-timing:
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@start=$$(date +%s); \
	for corner in $(FLAT_CORNERS); do \
	    top_spef=$$(case $$corner in SS) echo $(FINAL_TOP_SPEF_SS);; FF) echo $(FINAL_TOP_SPEF_FF);; esac); \
	    tile_spef=$$(case $$corner in SS) echo $(FINAL_TILE_SPEF_SS);; FF) echo $(FINAL_TILE_SPEF_FF);; esac); \
	    for mode in $(FLAT_MODES); do \
	        $(call place_route,scripts/flat_timing.tcl,$(FLAT),$(FLAT)/$${mode}_$$corner.log,FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	            FLAT_TOP_NETLIST=$(FINAL_TOP_NETLIST) FLAT_TILE_NETLIST=$(FINAL_TILE_NETLIST) \
	            FLAT_TOP_SPEF=$$top_spef FLAT_TILE_SPEF=$$tile_spef FLAT_REPORT=$(FLAT)/$${mode}_$$corner.rpt); \
	    done; \
	done; \
	echo "flat timing: $$(( $$(date +%s) - start )) s"
	@tclsh scripts/flat_timing_check.tcl $(FLAT_SKEW_LIMIT_PS) $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/$(mode)_$(corner).rpt))

# a report that lost its hold line, or read no port budget from a reference pin, must fail the summary
.PHONY: flat-timing-bad
flat-timing-bad:
	@test -s $(FLAT)/func_SS.rpt || { echo "flat-timing-bad: run make flat-timing first"; exit 1; }
	@mkdir -p $(CHECKS)/flat_bad
	@grep -v '^hold worst' $(FLAT)/func_SS.rpt > $(CHECKS)/flat_bad/func_SS.rpt
	@if tclsh scripts/flat_timing_check.tcl 1000 $(CHECKS)/flat_bad/func_SS.rpt > $(CHECKS)/flat_bad/check.log; then \
	    echo "flat-timing-bad: the summary passed a report without hold"; exit 1; fi
	@grep -q 'no hold line' $(CHECKS)/flat_bad/check.log || { cat $(CHECKS)/flat_bad/check.log; exit 1; }
	@echo "flat-timing-bad: failed on a report without its hold line as it must"
	@sed 's/^\(port budgets read as sign-off reads them:\) [0-9]* /\1 0 /' $(FLAT)/func_SS.rpt > $(CHECKS)/flat_bad/func_SS.rpt
	@if tclsh scripts/flat_timing_check.tcl 1000 $(CHECKS)/flat_bad/func_SS.rpt > $(CHECKS)/flat_bad/check.log; then \
	    echo "flat-timing-bad: the summary passed a report with no port budget from a reference pin"; exit 1; fi
	@grep -q 'no port budget read from a reference pin' $(CHECKS)/flat_bad/check.log || { cat $(CHECKS)/flat_bad/check.log; exit 1; }
	@echo "flat-timing-bad: failed on a report with no port budget from a reference pin as it must"

# the top's hand-off model against flat timing, at every input port
# Both readings see the same clocks, derates and exceptions at the block's
# ports, with zero input delays; the model may read a port at most
# MODEL_LIMIT_PS better than flat timing does.
MODEL_FLAT := $(CHECKS)/model_flat
MODEL_LIMIT_PS := 3
MODEL_CORNERS := SS FF

.PHONY: model-flat model-flat-bad
model-flat: PNR_THREADS := 4
model-flat:
	@rm -rf $(MODEL_FLAT) && mkdir -p $(MODEL_FLAT)
	@for corner in $(MODEL_CORNERS); do \
	    top_spef=$$(case $$corner in SS) echo $(FINAL_TOP_SPEF_SS);; FF) echo $(FINAL_TOP_SPEF_FF);; esac); \
	    tile_spef=$$(case $$corner in SS) echo $(FINAL_TILE_SPEF_SS);; FF) echo $(FINAL_TILE_SPEF_FF);; esac); \
	    for reading in flat model; do \
	        $(call place_route,scripts/model_against_flat.tcl,$(MODEL_FLAT),$(MODEL_FLAT)/$${reading}_$$corner.log,MODEL_READING=$$reading \
	            MODEL_CORNER=$$corner MODEL_TOP_NETLIST=$(FINAL_TOP_NETLIST) MODEL_TILE_NETLIST=$(FINAL_TILE_NETLIST) \
	            MODEL_TOP_SPEF=$$top_spef MODEL_TILE_SPEF=$$tile_spef MODEL_LIB=$(TOP_VIEW_WORK)/sds_$$corner.lib \
	            MODEL_REPORT=$(MODEL_FLAT)/$${reading}_$$corner.rpt); \
	    done; \
	done
	@tclsh scripts/model_against_flat_check.tcl $(MODEL_LIMIT_PS) \
	    $(foreach corner,$(MODEL_CORNERS),$(MODEL_FLAT)/flat_$(corner).rpt $(MODEL_FLAT)/model_$(corner).rpt)

# a model that reads the bank inputs 10 ps better must fail the comparison
model-flat-bad:
	@test -s $(MODEL_FLAT)/model_SS.rpt || { echo "model-flat-bad: run make model-flat first"; exit 1; }
	@mkdir -p $(CHECKS)/model_flat_bad
	@awk '$$1 == "port" && $$2 ~ /^ub_rdata/ && $$4 != "-" {$$4 = $$4 + 10} {print}' $(MODEL_FLAT)/model_SS.rpt \
	    > $(CHECKS)/model_flat_bad/model_SS.rpt
	@if tclsh scripts/model_against_flat_check.tcl $(MODEL_LIMIT_PS) $(MODEL_FLAT)/flat_SS.rpt \
	        $(CHECKS)/model_flat_bad/model_SS.rpt > $(CHECKS)/model_flat_bad/check.log; then \
	    echo "model-flat-bad: the comparison passed a model 10 ps better than flat"; exit 1; fi
	@grep -q '^SS ub_rdata setup .* over$$' $(CHECKS)/model_flat_bad/check.log \
	    || { cat $(CHECKS)/model_flat_bad/check.log; echo "model-flat-bad: the comparison failed, but not on ub_rdata"; exit 1; }
	@echo "model-flat-bad: failed on a model that reads the bank inputs 10 ps better, as it must"

# targets that the sign-off command does not measure, on the final layouts
FINAL_TOP_DEF ?= $(BUILD)/sds/9_detail_place.def
FINAL_TILE_DEF ?= $(BUILD)/sds_tile/8_detail_place.def
FINAL_TILE_LEF ?= $(BUILD)/sds/views/sds_tile.lef
FINAL_TOP_SIGNOFF ?= $(BUILD)/signoff/sds/report.json
FINAL_TILE_SIGNOFF ?= $(BUILD)/signoff/sds_tile/report.json

# $(call final_targets,TOP_DEF,LOG)
final_targets = env CHECK_TOP_DEF=$(1) CHECK_TILE_DEF=$(FINAL_TILE_DEF) CHECK_TILE_LEF=$(FINAL_TILE_LEF) \
    CHECK_TOP_SIGNOFF=$(FINAL_TOP_SIGNOFF) CHECK_TILE_SIGNOFF=$(FINAL_TILE_SIGNOFF) \
    openroad -no_splash -exit -threads 4 scripts/check_final_targets.tcl > $(2) 2>&1 || status=$$?; \
    grep -v '^\[\(INFO\|WARNING\)' $(2); exit $${status:-0}

.PHONY: final-targets
final-targets:
	@mkdir -p $(CHECKS)/targets
	@$(call final_targets,$(FINAL_TOP_DEF),$(CHECKS)/targets/targets.log)

# tile 7 moved 6 um south must fail on its channel
.PHONY: final-targets-bad
final-targets-bad:
	@mkdir -p $(CHECKS)/targets_bad
	@tclsh tests/cases/targets_move_tile.tcl $(FINAL_TOP_DEF) 7 -6 $(CHECKS)/targets_bad/moved.def
	@if ( $(call final_targets,$(CHECKS)/targets_bad/moved.def,$(CHECKS)/targets_bad/targets.log) ); then \
	    echo "final-targets-bad: the check passed a wide channel"; exit 1; fi
	@grep -q '^FAIL channel of .* and g_tile.7' $(CHECKS)/targets_bad/targets.log \
	    || { echo "final-targets-bad: the check failed, but not on the channel"; exit 1; }
	@echo "final-targets-bad: failed on a wide channel as it must"

# four-state reset check on the final netlists
FOURSTATE_FINAL := $(CHECKS)/fourstate

.PHONY: fourstate-final
fourstate-final:
	$(need_simulator)
	@rm -rf $(FOURSTATE_FINAL) && mkdir -p $(FOURSTATE_FINAL)
	@$(call regular_copy,$(FINAL_TOP_NETLIST),$(FOURSTATE_FINAL)/top.v)
	@$(call regular_copy,$(FINAL_TILE_NETLIST),$(FOURSTATE_FINAL)/tile.v)
	@printf '%s\n' $(abspath $(FOURSTATE_FINAL)/top.v $(FOURSTATE_FINAL)/tile.v) > $(FOURSTATE_FINAL)/netlist.f
	@$(call fourstate_list,$(FOURSTATE_FINAL)/netlist.f,netlist,$(FOURSTATE_FINAL))
	@$(call fourstate_cases,netlist,$(FOURSTATE_FINAL))

include tests/bist/bist.mk

include tests/chains/chains.mk
