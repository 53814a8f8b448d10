# Tool commands

THREADS ?= 4
SIM_THREADS ?= 2

SYNTH_CMD = gatesyn
PNR_CMD = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM_CMD = poppy sim --threads $(SIM_THREADS)
EQUIV_CMD = eqcheck

SYNTH_VERSION := $(shell $(SYNTH_CMD) --version 2>/dev/null)

# synthesize a level into build/LEVEL/synth
define synthesize
	@echo "synthesis: $(1) with $(SYNTH_VERSION)"
	@rm -f build/$(1)/synth/$(1).v
	@SYNTH_LIBS="$(SYNTH_LIBS_$(1))" SYNTH_RTL="$(RTL_$(1))" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	  $(SYNTH_CMD) tools/synth.tcl $(1) build/$(1)/synth $(THREADS) 2>&1 \
	  | tee build/$(1)/synth/synth.log | awk '/^(synthesis:|ERROR|Note: \[FLOW-04[0-2]\])/'
	@test -s build/$(1)/synth/$(1).v
endef

# prove a level's netlist equal to its RTL
define check_equivalence
	@EQUIV_LIBS="$(EQUIV_LIBS_$(1))" EQUIV_RTL="$(RTL_$(1))" EQUIV_BLACKBOXES="$(EQUIV_BLACKBOXES_$(1))" \
	  tools/equiv.sh $(1) $(EQUIV_NETLIST_$(1)) build/$(1)/equiv $(THREADS) build/$(1)/synth/stages
endef

# simulator runs of the scan shift and four-state checks
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_CHECK_FLAGS = --build-threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify

# run a testbench: top module, file list, plusargs
sim_netlist = $(SIM_CMD) $(SIM_CHECK_FLAGS) --top $(1) -f $(2) $(3)
sim_rtl = $(SIM_CMD) $(SIM_CHECK_FLAGS) --top $(1) -f $(2) $(3)
