SYNTH_THREADS ?= 6
PNR_THREADS ?= 6
EQUIV_THREADS ?= 4

# synthesis
# $(call synthesize,TOP,SOURCES,SDC,OUT[,EXTRA_ENV])
SYNTH_SCRIPT := tools/synthesize.tcl
SYNTH_SETTINGS := $(shell gatesyn --version 2>&1 | head -1) threads $(SYNTH_THREADS)
synthesize = mkdir -p $(4) && \
    env SYNTH_TOP=$(1) SYNTH_FILES='$(2)' SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
    SYNTH_THREADS=$(SYNTH_THREADS) $(5) \
    gatesyn $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# place and route
# the router takes OpenROAD's command line and Tcl
# $(call place_route,SCRIPT,BUILD,LOG[,EXTRA_ENV])
PNR_SETTINGS := $(shell laypnr -version 2>&1 | head -1) threads $(PNR_THREADS)
place_route = mkdir -p $(dir $(3)) && \
    env FLOW_BUILD=$(2) $(4) \
    laypnr -threads $(PNR_THREADS) -no_splash -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# simulation
# $(call simulate,FILE_LIST,TOP,LOG[,PLUSARGS])
SIM_THREADS ?= 4
SIMULATE := poppy sim
simulate = $(SIMULATE) -f $(1) --top $(2) --threads $(SIM_THREADS) --seed 1 -nospecify $(4) > $(3) 2>&1

# equivalence
# $(call prove_equivalence,TOP,SOURCES,NETLIST,STAGES,WORK,REMOVED_PORTS,CONSTANTS,CLOCKS,HELD_PINS)
prove_equivalence = env EQUIV_THREADS=$(EQUIV_THREADS) tclsh tools/prove_equivalence.tcl \
    $(1) '$(2)' $(3) $(4) $(5) '$(6)' '$(7)' '$(8)' '$(9)'
