# chain definitions of the whole block, joined from the top's and the tile's
SCAN_CHAINS ?= $(BUILD)/sds/scan_chains.txt

.PHONY: scan-chains
scan-chains:
	@mkdir -p $(dir $(SCAN_CHAINS))
	@tclsh scripts/join_scan_chains.tcl $(FINAL_TOP_CHAINS) $(FINAL_TILE_CHAINS) $(SCAN_CHAINS)

# scan shift simulation of the final netlists of both levels together
# The trace holds every flop and latch of the definitions to the netlists, and
# the simulation runs even where the trace fails.
CHAINS_FINAL := $(CHECKS)/chains_final

# $(call chains_final_simulate,WORK,TOP_NETLIST,TILE_NETLIST)
chains_final_simulate = $(call regular_copy,$(2),$(1)/top.v); \
    $(call regular_copy,$(3),$(1)/tile.v); \
    traced=0; \
    tclsh tests/chains/final_trace.tcl $(SCAN_CHAINS) $(1)/top.v $(1)/tile.v $(1) || traced=1; \
    $(call netlist_list,$(1),tests/chains/final_tb.sv); \
    echo "+incdir+$(abspath $(1))" >> $(1)/run.f; \
    status=0; \
    timeout $(CHECK_TIME_LIMIT) $(call simulate,$(1)/run.f,chains_final_tb,$(1)/chains.log) || status=$$?; \
    tclsh tests/chains/final_check.tcl $(1)/chains.log $$status $(SCAN_CHAINS) && test $$traced = 0

.PHONY: chains-final
chains-final: scan-chains
	$(need_simulator)
	@rm -rf $(CHAINS_FINAL) && mkdir -p $(CHAINS_FINAL)
	@start=$$(date +%s); \
	$(call chains_final_simulate,$(CHAINS_FINAL),$(FINAL_TOP_NETLIST),$(FINAL_TILE_NETLIST)); \
	echo "chains-final: $$(( $$(date +%s) - start )) s"

# Swapped SI pins in a top segment cut 50 flops out of chain 5 into a loop,
# which both the trace and the simulation must find. A tile flop whose SE is
# tied low keeps its connections, so only the simulation can fail chain 7.
# With a buffer in place of the latch that ends chain 12, every bit is still
# strobed at its cycle, and only the look at scan_out while the clock is high
# can fail it.
CHAINS_FINAL_BAD := $(CHECKS)/chains_final_bad
CHAINS_FINAL_SWAP := north 5 40 90
CHAINS_FINAL_TIE := up 7 100
CHAINS_FINAL_LATCH := scan_lockup_top_12

# $(call chains_final_one_failure,WORK,CHAIN)
chains_final_one_failure = test "$$(grep -c '^CHAINS chain .* fail$$' $(1)/chains.log)" = 1 \
    && grep -q '^CHAINS chain $(2) .* fail$$' $(1)/chains.log

.PHONY: chains-final-bad
chains-final-bad: scan-chains
	$(need_simulator)
	@rm -rf $(CHAINS_FINAL_BAD) && mkdir -p $(CHAINS_FINAL_BAD)/swap_si $(CHAINS_FINAL_BAD)/tie_se $(CHAINS_FINAL_BAD)/no_latch
	@tclsh tests/cases/chains_swap_si.tcl $(FINAL_TOP_NETLIST) $(FINAL_TOP_CHAINS) $(CHAINS_FINAL_BAD)/swap_si/swapped.v \
	    $(CHAINS_FINAL_SWAP)
	@if ( $(call chains_final_simulate,$(CHAINS_FINAL_BAD)/swap_si,$(CHAINS_FINAL_BAD)/swap_si/swapped.v,$(FINAL_TILE_NETLIST)) ); then \
	    echo "chains-final-bad: the check passed swapped SI pins"; exit 1; fi
	@grep -q '^chain 5 differs' $(CHAINS_FINAL_BAD)/swap_si/trace.rpt \
	    || { echo "chains-final-bad: the trace did not fail chain 5 on the swapped SI pins"; exit 1; }
	@$(call chains_final_one_failure,$(CHAINS_FINAL_BAD)/swap_si,5) \
	    || { echo "chains-final-bad: the simulation did not fail chain 5 alone on the swapped SI pins"; exit 1; }
	@tclsh tests/cases/chains_tie_se.tcl $(FINAL_TILE_NETLIST) $(FINAL_TILE_CHAINS) $(CHAINS_FINAL_BAD)/tie_se/tied.v \
	    $(CHAINS_FINAL_TIE)
	@if ( $(call chains_final_simulate,$(CHAINS_FINAL_BAD)/tie_se,$(FINAL_TOP_NETLIST),$(CHAINS_FINAL_BAD)/tie_se/tied.v) ); then \
	    echo "chains-final-bad: the check passed a flop with SE tied low"; exit 1; fi
	@grep -q '^chain 7 length .* agrees' $(CHAINS_FINAL_BAD)/tie_se/trace.rpt \
	    || { echo "chains-final-bad: the trace did not pass the flop with SE tied low"; exit 1; }
	@$(call chains_final_one_failure,$(CHAINS_FINAL_BAD)/tie_se,7) \
	    || { echo "chains-final-bad: the simulation did not fail chain 7 alone on the tied SE"; exit 1; }
	@tclsh tests/cases/chains_drop_lockup.tcl $(FINAL_TOP_NETLIST) $(CHAINS_FINAL_LATCH) $(CHAINS_FINAL_BAD)/no_latch/buffered.v
	@if ( $(call chains_final_simulate,$(CHAINS_FINAL_BAD)/no_latch,$(CHAINS_FINAL_BAD)/no_latch/buffered.v,$(FINAL_TILE_NETLIST)) ); then \
	    echo "chains-final-bad: the check passed a chain without its last lockup latch"; exit 1; fi
	@grep -q '^chain 12 differs' $(CHAINS_FINAL_BAD)/no_latch/trace.rpt \
	    || { echo "chains-final-bad: the trace did not fail chain 12 without its last lockup latch"; exit 1; }
	@$(call chains_final_one_failure,$(CHAINS_FINAL_BAD)/no_latch,12) \
	    && grep -q '^CHAINS chain 12 .* mismatches 0 moved [1-9][0-9]* ' $(CHAINS_FINAL_BAD)/no_latch/chains.log \
	    || { echo "chains-final-bad: the simulation did not fail chain 12 alone on scan_out moving early"; exit 1; }
	@echo "chains-final-bad: failed on all three bad netlists as it must"
