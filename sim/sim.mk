# Scan shift and four-state simulations

SIM_BUILD ?= build/sim
SIM_NETLIST_fre_slice ?= build/fre_slice/final/fre_slice.v
SIM_NETLIST_fre_top ?= build/fre_top/final/fre_top.v
SIM_NETLISTS_fre_slice = $(SIM_NETLIST_fre_slice)
SIM_NETLISTS_fre_top = $(SIM_NETLIST_fre_slice) $(SIM_NETLIST_fre_top)
SIM_MACROS_fre_slice := rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv
SIM_MACROS_fre_top := $(SIM_MACROS_fre_slice) rtl/models/fakeregfile_128x64.sv
SIM_CLOCKS_fre_slice := clk
SIM_CLOCKS_fre_top := clk,tb_clk
SIM_BLOCKS_fre_top := --blocks u_slice0,u_slice1,u_slice2,u_slice3 --block-chains 24
SIM_BENCH_fre_slice := slice
SIM_BENCH_fre_top := top

# cell models of every Vt
# The kit models only its RVT cells. The LVT and SLVT cells behave the same, so
# they are copies with the suffix changed, written outside the checkout.
SIM_CELLS := $(SIM_BUILD)/cells/asap7_cells.v
SIM_CELL_SOURCES := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                    $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(SIM_CELLS): $(SIM_CELL_SOURCES)
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for file in $^; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; done; \
	done > $@.new
	@mv $@.new $@
	@echo "sim: cell models of $(words $^) files in three Vt flavours written to $@"

# check that a netlist exists, since a missing one must fail
sim_need = for file in $(1); do test -s $$file || { echo "$(2): FAIL no netlist $$file"; exit 1; }; done

# pass only on the bench's own PASS line, a clean exit and no FAIL
sim_verdict = grep -q '^$(1): PASS' $(2) && ! grep -q FAIL $(2)

# trace the chains of a netlist into a table: level, netlists, table, log
define sim_trace
	sim/scan_chains.py --top $(1) $(addprefix --netlist ,$(2)) --cells $(SIM_CELLS) \
	  $(addprefix --cells ,$(SIM_MACROS_$(1))) --clocks $(SIM_CLOCKS_$(1)) $(SIM_BLOCKS_$(1)) --table $(3) > $(4) 2>&1
endef

# shift every chain of a netlist: level, netlists, folder
define scan_shift
	@$(call sim_need,$(2),scan)
	@mkdir -p $(3)
	@echo "scan: $(1) on $(2) with $(SIM_VERSION)"
	@start=$$SECONDS; \
	if ! $(call sim_trace,$(1),$(2),$(3)/chains.txt,$(3)/trace.log); then \
	  grep -e FAIL -e 'chains traced' $(3)/trace.log; exit 1; \
	fi; \
	grep 'chains traced' $(3)/trace.log; \
	echo "scan: chains traced in $$((SECONDS - start)) s, shifting"; \
	printf '%s\n' rtl/fre_pkg.sv $(SIM_CELLS) $(SIM_MACROS_$(1)) $(2) sim/scan_shifter.sv \
	  sim/scan_shift_$(SIM_BENCH_$(1))_tb.sv > $(3)/files.f; \
	$(call sim_netlist,scan_shift_$(SIM_BENCH_$(1))_tb,$(3)/files.f,+chains=$(3)/chains.txt) \
	  > $(3)/shift.log 2>&1 && status=0 || status=$$?; \
	grep -e '^scan: ' -e 'scan: FAIL' $(3)/shift.log | grep -v 'shifts$$' || true; \
	echo "scan: $(1) took $$((SECONDS - start)) s, log in $(3)/shift.log"; \
	test $$status -eq 0 && $(call sim_verdict,scan,$(3)/shift.log)
endef

# four-state run of a netlist or the RTL: level, kind, files, folder
define four_state
	@mkdir -p $(4)
	@echo "four-state: $(1) $(2) from X"
	@start=$$SECONDS; \
	printf '%s\n' rtl/fre_pkg.sv $(SIM_CELLS) $(SIM_MACROS_$(1)) $(filter-out rtl/fre_pkg.sv,$(3)) \
	  sim/four_state_$(SIM_BENCH_$(1))_tb.sv > $(4)/files.f; \
	$(call sim_$(2),four_state_$(SIM_BENCH_$(1))_tb,$(4)/files.f) > $(4)/run.log 2>&1 && status=0 || status=$$?; \
	grep -e '^four-state: ' -e 'four-state: FAIL' $(4)/run.log || true; \
	echo "four-state: $(1) $(2) took $$((SECONDS - start)) s, log in $(4)/run.log"; \
	test $$status -eq 0 && $(call sim_verdict,four-state,$(4)/run.log)
endef

.PHONY: scan-shift four-state test-scan-shift test-four-state

define sim_rules
.PHONY: scan-shift-$(1) four-state-$(1)
scan-shift-$(1): $(SIM_CELLS)
	$$(call scan_shift,$(1),$$(SIM_NETLISTS_$(1)),$(SIM_BUILD)/$(1)/scan)

four-state-$(1): $(SIM_CELLS)
	@$$(call sim_need,$$(SIM_NETLISTS_$(1)),four-state)
	$$(call four_state,$(1),netlist,$$(SIM_NETLISTS_$(1)),$(SIM_BUILD)/$(1)/four_state)
	$$(call four_state,$(1),rtl,$$(RTL_$(1)),$(SIM_BUILD)/$(1)/four_state_rtl)
endef
$(foreach level,$(LEVELS),$(eval $(call sim_rules,$(level))))

scan-shift: $(addprefix scan-shift-,$(LEVELS))
four-state: $(addprefix four-state-,$(LEVELS))

# the scan check must fail on a cut chain and on a flop held out of shift
SIM_TESTS := $(SIM_BUILD)/tests

test-scan-shift: $(SIM_CELLS)
	@$(call sim_need,$(SIM_NETLIST_fre_slice),test)
	@mkdir -p $(SIM_TESTS)/cut $(SIM_TESTS)/held
	@tests/cases/scan_broken_chain/tie_flop_pin.py $(SIM_NETLIST_fre_slice) $(SIM_TESTS)/cut/fre_slice.v \
	  --top fre_slice --chain 5 --pin SI --cells $(SIM_CELLS)
	@if $(MAKE) --no-print-directory scan-shift-fre_slice SIM_NETLIST_fre_slice=$(SIM_TESTS)/cut/fre_slice.v \
	  SIM_BUILD=$(SIM_TESTS)/cut SIM_CELLS=$(SIM_CELLS) > $(SIM_TESTS)/cut/check.log 2>&1; then \
	  echo "test: the scan check passed a cut chain"; exit 1; \
	fi
	@grep FAIL $(SIM_TESTS)/cut/check.log
	@grep -q '^scan: chain   5 FAIL broken' $(SIM_TESTS)/cut/check.log \
	  || { echo "test: the scan check failed, but not on chain 5"; exit 1; }
	@tests/cases/scan_broken_chain/tie_flop_pin.py $(SIM_NETLIST_fre_slice) $(SIM_TESTS)/held/fre_slice.v \
	  --top fre_slice --chain 9 --pin SE --cells $(SIM_CELLS)
	@if $(MAKE) --no-print-directory scan-shift-fre_slice SIM_NETLIST_fre_slice=$(SIM_TESTS)/held/fre_slice.v \
	  SIM_BUILD=$(SIM_TESTS)/held SIM_CELLS=$(SIM_CELLS) > $(SIM_TESTS)/held/check.log 2>&1; then \
	  echo "test: the scan check passed a flop held out of shift"; exit 1; \
	fi
	@grep FAIL $(SIM_TESTS)/held/check.log
	@grep -q '^scan: chain   9 clk .* FAIL' $(SIM_TESTS)/held/check.log \
	  || { echo "test: the scan check failed, but not on chain 9"; exit 1; }
	@echo "test: the scan check failed on the cut chain and on the held flop, as it must"

# the four-state check must fail on a valid driven by an unreset flop
test-four-state: $(SIM_CELLS)
	@$(call sim_need,$(SIM_NETLIST_fre_slice),test)
	@mkdir -p $(SIM_TESTS)/unreset
	@tests/cases/four_state_unreset_valid/unreset_valid.py $(SIM_NETLIST_fre_slice) \
	  $(SIM_TESTS)/unreset/fre_slice.v --top fre_slice --port rel_valid --cells $(SIM_CELLS)
	@if $(MAKE) --no-print-directory four-state-fre_slice SIM_NETLIST_fre_slice=$(SIM_TESTS)/unreset/fre_slice.v \
	  SIM_BUILD=$(SIM_TESTS)/unreset SIM_CELLS=$(SIM_CELLS) > $(SIM_TESTS)/unreset/check.log 2>&1; then \
	  echo "test: the four-state check passed an unreset rel_valid"; exit 1; \
	fi
	@grep FAIL $(SIM_TESTS)/unreset/check.log
	@grep -q '^four-state: rel_valid FAIL' $(SIM_TESTS)/unreset/check.log \
	  || { echo "test: the four-state check failed, but not on rel_valid"; exit 1; }
	@echo "test: the four-state check failed on the unreset rel_valid, as it must"
