# memory BIST through the TAP on the final netlists, once without a fault and
# once for each stuck bit of the case table, which names every macro once
BIST := $(CHECKS)/bist
BIST_CASES := tests/cases/bist_stuck_bits.txt
BIST_TIME_LIMIT := 300

# $(call bist_prepare,WORK,TOP_NETLIST)
bist_prepare = $(call regular_copy,$(2),$(1)/top.v); \
    $(call regular_copy,$(FINAL_TILE_NETLIST),$(1)/tile.v); \
    $(call netlist_list,$(1),tests/bist/bist_tb.sv)

# $(call bist_run,WORK,NAME,PLUSARGS,CHECK_ARGUMENTS)
bist_run = status=0; \
    timeout $(BIST_TIME_LIMIT) $(call simulate,$(1)/run.f,bist_tb,$(1)/$(2).log,$(3)) < /dev/null || status=$$?; \
    tclsh tests/bist/check.tcl $(1)/$(2).log $$status $(4)

.PHONY: bist
bist:
	$(need_simulator)
	@rm -rf $(BIST) && mkdir -p $(BIST)
	@start=$$(date +%s); \
	$(call bist_prepare,$(BIST),$(FINAL_TOP_NETLIST)); \
	runs=1; failed=0; macros=""; \
	( $(call bist_run,$(BIST),none,,none) ) || failed=$$((failed + 1)); \
	while read -r macro bit word value <&3; do \
	    case $$macro in ''|'#'*) continue;; esac; \
	    words=$$(test $$word = all || echo +stuck_word=$$word); \
	    runs=$$((runs + 1)); macros="$$macros $$macro"; \
	    ( $(call bist_run,$(BIST),macro_$$macro,+stuck_macro=$$macro +stuck_bit=$$bit +stuck_value=$$value $$words,$$macro $$bit $$word $$value) ) \
	        || failed=$$((failed + 1)); \
	done 3< $(BIST_CASES); \
	if [ "$$(printf '%s\n' $$macros | sort -n | xargs)" != "$$(seq 0 15 | xargs)" ]; then \
	    echo "bist: FAIL, $(BIST_CASES) does not name each of the 16 macros once"; failed=$$((failed + 1)); fi; \
	echo "bist: $$runs runs, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed = 0

# two macros that trade places in the netlist must fail, because the mask
# then names the other one
BIST_BAD := $(CHECKS)/bist_bad
BIST_BAD_MACRO := 6

.PHONY: bist-bad
bist-bad:
	$(need_simulator)
	@rm -rf $(BIST_BAD) && mkdir -p $(BIST_BAD)
	@tclsh tests/cases/bist_swap_macros.tcl $(FINAL_TOP_NETLIST) $(BIST_BAD_MACRO) $(BIST_BAD)/swapped.v
	@$(call bist_prepare,$(BIST_BAD),$(BIST_BAD)/swapped.v)
	@if ( $(call bist_run,$(BIST_BAD),swapped,+stuck_macro=$(BIST_BAD_MACRO) +stuck_bit=37 +stuck_value=1,$(BIST_BAD_MACRO) 37 all 1) ); then \
	    echo "bist-bad: the check passed two swapped macros"; exit 1; fi
	@grep -q '^BIST FAIL fail mask' $(BIST_BAD)/swapped.log \
	    || { echo "bist-bad: the check failed, but not on the fail mask"; exit 1; }
	@echo "bist-bad: failed on two swapped macros as it must"

# a tdo inverted at the port must fail IDCODE and BYPASS
BIST_TAP_BAD := $(CHECKS)/bist_tap_bad

.PHONY: bist-tap-bad
bist-tap-bad:
	$(need_simulator)
	@rm -rf $(BIST_TAP_BAD) && mkdir -p $(BIST_TAP_BAD)
	@tclsh tests/cases/bist_invert_tdo.tcl $(FINAL_TOP_NETLIST) $(BIST_TAP_BAD)/inverted.v
	@$(call bist_prepare,$(BIST_TAP_BAD),$(BIST_TAP_BAD)/inverted.v)
	@if ( $(call bist_run,$(BIST_TAP_BAD),inverted,,none) ); then \
	    echo "bist-tap-bad: the check passed an inverted tdo"; exit 1; fi
	@for line in 'IDCODE after reset' 'IDCODE instruction 2' 'BYPASS instruction f' 'BYPASS instruction 0'; do \
	    grep -q "^BIST FAIL $$line" $(BIST_TAP_BAD)/inverted.log \
	        || { echo "bist-tap-bad: the check failed, but not on $$line"; exit 1; }; \
	done
	@echo "bist-tap-bad: failed on an inverted tdo as it must"

# The log check must fail on a lost result line, a timeout, a crash, a value
# it cannot parse and a missing log. Each is made from a fault-free log.
BIST_CHECK_BAD := $(CHECKS)/bist_check_bad

# $(call bist_check_fails,LOG,EXIT_STATUS,NAME,EXPECTED_PROBLEM)
bist_check_fails = if tclsh tests/bist/check.tcl $(1) $(2) none > $(BIST_CHECK_BAD)/$(3).out; then \
        echo "bist-check-bad: the check passed $(3)"; exit 1; fi; \
    grep -q -F -- '$(4)' $(BIST_CHECK_BAD)/$(3).out \
        || { echo "bist-check-bad: $(3) failed without '$(4)'"; cat $(BIST_CHECK_BAD)/$(3).out; exit 1; }; \
    echo "bist-check-bad: $(3) failed: $$(sed -n 2p $(BIST_CHECK_BAD)/$(3).out | sed 's/^ *//')"

.PHONY: bist-check-bad
bist-check-bad:
	$(need_simulator)
	@rm -rf $(BIST_CHECK_BAD) && mkdir -p $(BIST_CHECK_BAD)
	@$(call bist_prepare,$(BIST_CHECK_BAD),$(FINAL_TOP_NETLIST))
	@$(call bist_run,$(BIST_CHECK_BAD),none,,none)
	@grep -v '^BIST TAP BYPASS instruction 0 ' $(BIST_CHECK_BAD)/none.log > $(BIST_CHECK_BAD)/lost_line.log
	@sed -n '1,/^BIST started/p' $(BIST_CHECK_BAD)/none.log > $(BIST_CHECK_BAD)/crash.log
	@sed 's/fail mask 0000 first address 00 at/fail mask 00x0 first address 00 at/' $(BIST_CHECK_BAD)/none.log \
	    > $(BIST_CHECK_BAD)/unknown.log
	@$(call bist_check_fails,$(BIST_CHECK_BAD)/lost_line.log,0,lost_line,missing: BIST TAP BYPASS instruction 0)
	@$(call bist_check_fails,$(BIST_CHECK_BAD)/none.log,124,timeout,the simulator exited with 124)
	@$(call bist_check_fails,$(BIST_CHECK_BAD)/crash.log,139,crash,the simulator exited with 139)
	@$(call bist_check_fails,$(BIST_CHECK_BAD)/unknown.log,0,unknown,unparsed: BIST status busy 0 done 1 refused 0 fail mask 00x0)
	@$(call bist_check_fails,$(BIST_CHECK_BAD)/no_such.log,0,missing_log,no log)
	@echo "bist-check-bad: failed on every bad log as it must"
