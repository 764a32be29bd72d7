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
