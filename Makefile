# Lander-FRE build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

LEVELS := fre_slice fre_top

# platform libraries
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS ?= RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)
MACRO_LIBS_fre_slice := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
MACRO_LIBS_fre_top := $(LIB_DIR)/fakeregfile_128x64.lib

# RTL of each level
RTL_COMMON = rtl/fre_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_fre_slice = $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_fre_top = $(RTL_fre_slice) $(sort $(wildcard rtl/top/*.sv))

# slice views written by the layout
SLICE_VIEWS := build/fre_slice/views
SLICE_LIB_SS ?= $(SLICE_VIEWS)/fre_slice_ss.lib

include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include tb/seeds.mk
-include tb/rules.mk
-include tb/ports.mk
-include model/model.mk
-include sim/sim.mk

.PHONY: all help ci synth equiv early check-config check-design signoff clean-synth FORCE
all: synth layout eco

help:
	@echo "make synth               synthesize fre_slice and fre_top into build/LEVEL/synth (the top after"
	@echo "                         the slice's layout, against its timing view)"
	@echo "make synth-LEVEL         synthesize one level"
	@echo "make equiv-LEVEL         prove the level's last netlist equal to its RTL"
	@echo "make early-LEVEL         check the level's constraints before routing"
	@echo "make check-config        validate the sign-off configurations and the locked limits"
	@echo "make check-design        check design.json, the bench and the lock"
	@echo "make check-output-slews  check that the top's constraints carry the output slew limits"
	@echo "make workload-seeds      the workload run on seeds 1 to 9, or on SEEDS=\"N ...\", outside sign-off"
	@echo "make rules-bench         the directed runs of release 1.1's slice rules, outside sign-off"
	@echo "make ports-bench         the port runs: out-of-order throughput and scan shift, outside sign-off"
	@echo "make signoff-LEVEL       run every sign-off check of one level"
	@echo "make signoff             sign off the slice, then the top, of both revisions side by side,"
	@echo "                         then run the checks below"
	@echo "make check-flat-timing   time the routed top with the slices' parasitics, flat"
	@echo "make check-clock-skew    clock insertion and skew over every sink of both levels"
	@echo "make check-slvt-share    SLVT share of each level"
	@echo "make check-slice-outline slice utilisation and the channels between slices"
	@echo "make check-eco-changes   instances that the ECO changed at each level, against the base"
	@echo "make scan-shift          shift a pattern through every scan chain of both levels"
	@echo "make four-state          reset each level from X and check its control outputs"
	@echo "make eco                 the timing ECO of both levels on the base's final databases"
	@echo "make handoff             the hand-off views of both revisions, with manifests, into build/handoff"
	@echo "make handoff-base, handoff-eco"
	@echo "                         the hand-off views of one revision"
	@echo "make test-signoff-scripts, test-scan-shift, test-four-state, test-check-floorplan,"
	@echo "  test-eco-changes, test-handoff"
	@echo "                         run each check on its bad input, where it must fail"
	@echo "make ci                  the checks of every landing"

# rewrite a hash file only when the content it sums changes
define content_stamp
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX); { sha256sum $(1); echo '$(2)'; } > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; echo "$(@D): inputs changed"; fi
endef

# synthesis of each level
SYNTH_LIBS_fre_slice = $(SS_LIBS) $(MACRO_LIBS_fre_slice)
SYNTH_LIBS_fre_top = $(SS_LIBS) $(MACRO_LIBS_fre_top) $(SLICE_LIB_SS)
SYNTH_BLACKBOXES_fre_top = $(if $(SLICE_LIB_SS),,fre_slice)
SYNTH_INPUTS_fre_slice = $(RTL_fre_slice) constraints/fre_slice.func.sdc constraints/fre_slice.sdc
SYNTH_INPUTS_fre_top = $(RTL_fre_top) constraints/fre_top.func.sdc constraints/fre_top.sdc $(SLICE_LIB_SS)

# The top is synthesized against the slice's timing view at SS, so make first
# lays out the slice and writes that view, also from a clean checkout.
# SLICE_LIB_SS= on the command line synthesizes the top against the slice's RTL ports alone.
SYNTH_PREREQUISITES_fre_top = $(SLICE_LIB_SS)

define synth_rules
build/$(1)/synth/inputs.sha256: $$(SYNTH_PREREQUISITES_$(1)) FORCE
	$$(call content_stamp,$$(SYNTH_INPUTS_$(1)) tools/synth.tcl tools/tools.mk,$$(SYNTH_VERSION) $$(SYNTH_LIBS_$(1)))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	$$(call synthesize,$(1))

synth-$(1): build/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))

# equivalence of the last netlist of each level
EQUIV_LIBS_fre_slice = $(SS_LIBS) $(MACRO_LIBS_fre_slice)
EQUIV_LIBS_fre_top = $(SS_LIBS) $(MACRO_LIBS_fre_top)
EQUIV_BLACKBOXES_fre_top = fre_slice
EQUIV_NETLIST_fre_slice ?= build/fre_slice/final/fre_slice.v
EQUIV_NETLIST_fre_top ?= build/fre_top/final/fre_top.v

# the layout stages write their netlists beside their databases
$(foreach level,$(LEVELS),$(foreach stage,place final,\
  $(eval build/$(level)/$(stage)/$(level).v: build/$(level)/$(stage)/$(level).odb ;)))

define equiv_rules
equiv-$(1): $$(EQUIV_NETLIST_$(1))
	$$(call check_equivalence,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

equiv: $(addprefix equiv-,$(LEVELS))

# sign-off
EARLY_INPUT_fre_slice ?= build/fre_slice/synth/fre_slice.v
EARLY_INPUT_fre_top ?= build/fre_top/synth/fre_top.v

check-config:
	signoff validate signoff/fre_slice.limits.toml
	signoff validate signoff/fre_top.limits.toml
	signoff validate signoff/fre_slice.toml
	signoff validate signoff/fre_top.toml
	signoff validate signoff/fre_slice_eco.toml
	signoff validate signoff/fre_top_eco.toml
	signoff lock

check-design:
	signoff run signoff/fre_slice.toml --only design --out build/signoff/fre_slice.design
	signoff run signoff/fre_top.toml --only lock,design,bench --out build/signoff/fre_top.design

define early_rules
early-$(1): $$(EARLY_INPUT_$(1))
	signoff run signoff/$(1).toml --early $$(EARLY_INPUT_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: $(addprefix early-,$(LEVELS))

SIGNOFF_PREREQUISITES_fre_slice ?= synth-fre_slice layout-fre_slice
SIGNOFF_PREREQUISITES_fre_top ?= synth-fre_top layout-fre_top

SIGNOFF_PREREQUISITES_fre_slice_eco ?= synth-fre_slice eco-fre_slice
SIGNOFF_PREREQUISITES_fre_top_eco ?= synth-fre_top eco-fre_top

# SIGNOFF_FLAGS adds options to every level's run, such as --record, which
# writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

define signoff_rules
signoff-$(1): $$(SIGNOFF_PREREQUISITES_$(1))
	signoff run signoff/$(1).toml -j $$(THREADS) $$(SIGNOFF_FLAGS)
endef
$(foreach level,$(LEVELS) $(addsuffix _eco,$(LEVELS)),$(eval $(call signoff_rules,$(level))))

# The top's sign-off reads the slice's own run, so the slice goes first, and
# the ECO revision follows the base. Each step is named by its key in
# signoff/pending.
SIGNOFF_STEPS ?= fre_slice fre_top fre_slice_eco fre_top_eco flat_timing clock_insertion_skew slvt_share slice_outline \
  scan_shift four_state_reset eco_changes eco_flat_timing eco_clock_insertion_skew eco_slvt_share

signoff:
	scripts/signoff.sh $(SIGNOFF_STEPS)

# every layout that the level steps among SIGNOFF_STEPS read, built before
# the two revisions' runs go side by side
SIGNOFF_LEVEL_STEPS = $(filter $(LEVELS) $(addsuffix _eco,$(LEVELS)),$(SIGNOFF_STEPS))
.PHONY: signoff-layouts
signoff-layouts: $(sort $(foreach step,$(SIGNOFF_LEVEL_STEPS),$(SIGNOFF_PREREQUISITES_$(step))))

# targets of the specification that the sign-off command does not judge
CLOCK_INSERTION_LIMIT_PS := 640
CLOCK_SKEW_LIMIT_PS := 120
SLVT_SHARE_LIMIT_PCT := 25
SLICE_CHANNEL_LIMIT_UM := 12

.PHONY: check-flat-timing check-clock-skew check-slvt-share check-slice-outline check-eco-changes \
  test-flat-timing test-clock-skew test-slvt-share test-slice-outline test-eco-changes test-handoff \
  test-signoff-scripts

# The checks read the routed top once it exists. make signoff sets
# TOP_STAGE=final, so that a top without a routed database fails them.
TOP_STAGE ?= $(if $(wildcard build/fre_top/final/fre_top.odb),final,place)
TOP_STAGE_DIR = build/fre_top/$(TOP_STAGE)
SLICE_STAGE_DIR := build/fre_slice/final
SLICE_RUN := build/signoff/fre_slice
TOP_RUN := build/signoff/fre_top
CHECKS_DIR := build/checks

# flat timing sessions
FLAT_LIBS_ss = $(SS_LIBS) $(MACRO_LIBS_fre_slice) $(MACRO_LIBS_fre_top)
FLAT_LIBS_tt = $(TT_LIBS) $(MACRO_LIBS_fre_slice) $(MACRO_LIBS_fre_top)
FLAT_LIBS_ff = $(FF_LIBS) $(MACRO_LIBS_fre_slice) $(MACRO_LIBS_fre_top)
run_files = $(wildcard $(1)/report.json $(1)/layout/final.v $(1)/parasitics/*.spef)
FLAT_SDC_func ?= constraints/fre_top.func.sdc
FLAT_SDC_shift ?= constraints/fre_top.shift.sdc
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# Sessions of one folder: $(1) the folder, $(2) the slice's stage folder,
# $(3) the slice's sign-off run. A session runs again when a file that it
# reads changes size or date.
define flat_rules
$(1)/inputs.txt: FORCE
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp $$@.XXXXXX); { stat -c '%n %s %Y' $(2)/fre_slice.v $(2)/fre_slice.def $(2)/fre_slice.spef \
	     $$(TOP_STAGE_DIR)/fre_top.v $$(TOP_STAGE_DIR)/fre_top.def $$(wildcard $$(TOP_STAGE_DIR)/fre_top.spef) \
	     $$(call run_files,$(3)) $$(call run_files,$$(TOP_RUN)) constraints/fre_top*.sdc; \
	   echo "$$(PNR_CMD) $$(TOP_STAGE)"; } > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi

$(1)/fre_top.estimate_ss.spef: $(1)/inputs.txt scripts/estimate_parasitics.tcl
	@echo "flat: estimating the wires of the $$(TOP_STAGE) top"
	@$$(call flow_env,fre_top) ESTIMATE_STAGE_DIR=$$(TOP_STAGE_DIR) ESTIMATE_SPEF=$(1)/fre_top.estimate.spef \
	  $$(PNR_CMD) scripts/estimate_parasitics.tcl > $(1)/estimate.log 2>&1 || { tail -20 $(1)/estimate.log; exit 1; }

$(1)/%.slack: $(1)/inputs.txt scripts/flat_timing.tcl \
  $$(if $$(wildcard $$(TOP_STAGE_DIR)/fre_top.spef),,$(1)/fre_top.estimate_ss.spef)
	@FLAT_MODE=$$(call flat_mode,$$*) FLAT_CORNER=$$(call flat_corner,$$*) \
	  FLAT_LIBS="$$(FLAT_LIBS_$$(call flat_corner,$$*))" FLAT_SDC=$$(FLAT_SDC_$$(call flat_mode,$$*)) \
	  FLAT_SLICE_STAGE_DIR=$(2) FLAT_SLICE_RUN=$(3) FLAT_TOP_STAGE_DIR=$$(TOP_STAGE_DIR) FLAT_TOP_RUN=$$(TOP_RUN) \
	  FLAT_TOP_ESTIMATE=$(1)/fre_top.estimate_ss.spef FLAT_OUT=$(1) \
	  $$(PNR_CMD) scripts/flat_timing.tcl > $(1)/$$*.log 2>&1 || { tail -20 $(1)/$$*.log; exit 1; }
	@grep '^flat:' $(1)/$$*.log

$(1)/func_%.sinks: $(1)/func_%.slack ;

.PRECIOUS: $(1)/%.slack $(1)/%.sinks
endef
$(eval $(call flat_rules,$(CHECKS_DIR)/flat,$(SLICE_STAGE_DIR),$(SLICE_RUN)))

# flat timing against the level runs
FLAT_TIMING_RESULTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(CHECKS_DIR)/flat/$(mode)_$(corner).slack))

check-flat-timing: $(FLAT_TIMING_RESULTS)
	@FLAT_SLICE_RUN=$(SLICE_RUN) FLAT_TOP_RUN=$(TOP_RUN) tclsh scripts/check_flat_timing.tcl $^

# clock insertion and skew over every level
CLOCK_SINKS := $(foreach corner,ss tt ff,$(CHECKS_DIR)/flat/func_$(corner).sinks)

check-clock-skew: $(CLOCK_SINKS)
	@CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	  tclsh scripts/check_clock_skew.tcl $^

# print a check's own lines and any error from its log: $(1) log, $(2) prefix
show_log = grep -E '^($(2):|Error)' $(1) || tail -5 $(1)

# SLVT share of each level: $(1) level, $(2) database or DEF, $(3) log
slvt_share = $(call flow_env,$(1)) SLVT_INPUT=$(2) SLVT_SHARE_LIMIT_PCT=$(SLVT_SHARE_LIMIT_PCT) \
  $(PNR_CMD) scripts/check_slvt_share.tcl > $(3) 2>&1

check-slvt-share:
	@mkdir -p $(CHECKS_DIR)/slvt
	@status=0; \
	$(call slvt_share,fre_slice,$(SLICE_STAGE_DIR)/fre_slice.odb,$(CHECKS_DIR)/slvt/fre_slice.log) || status=1; \
	$(call show_log,$(CHECKS_DIR)/slvt/fre_slice.log,slvt); \
	$(call slvt_share,fre_top,$(TOP_STAGE_DIR)/fre_top.odb,$(CHECKS_DIR)/slvt/fre_top.log) || status=1; \
	$(call show_log,$(CHECKS_DIR)/slvt/fre_top.log,slvt); \
	exit $$status

# slice utilisation and the channels between the slices, on the final levels
floorplan_check = $(call flow_env,$(1)) FLOW_CHECK_INPUT=$(2) $(PNR_CMD) scripts/check_floorplan.tcl > $(3) 2>&1
slice_channels = $(call flow_env,fre_top) CHANNEL_INPUT=$(1) SLICE_CHANNEL_LIMIT_UM=$(SLICE_CHANNEL_LIMIT_UM) \
  $(PNR_CMD) scripts/check_slice_channels.tcl > $(2) 2>&1

check-slice-outline:
	@mkdir -p $(CHECKS_DIR)/outline
	@status=0; \
	$(call floorplan_check,fre_slice,$(SLICE_STAGE_DIR)/fre_slice.odb,$(CHECKS_DIR)/outline/fre_slice.log) || status=1; \
	$(call show_log,$(CHECKS_DIR)/outline/fre_slice.log,check); \
	$(call floorplan_check,fre_top,$(TOP_STAGE_DIR)/fre_top.odb,$(CHECKS_DIR)/outline/fre_top.log) || status=1; \
	$(call show_log,$(CHECKS_DIR)/outline/fre_top.log,check); \
	$(call slice_channels,$(TOP_STAGE_DIR)/fre_top.odb,$(CHECKS_DIR)/outline/channels.log) || status=1; \
	$(call show_log,$(CHECKS_DIR)/outline/channels.log,channels); \
	exit $$status

# instances that the ECO changed at each level, over all its rounds, against the base revision's final DEF
ECO_CHANGE_LIMIT_PCT := 4
ECO_CHANGES_DIR := $(CHECKS_DIR)/eco_changes
eco_changes = python3 scripts/count_eco_changes.py --level $(1) --base $(2) --eco $(3) --lef $($(1)_LEFS) \
  --limit-pct $(ECO_CHANGE_LIMIT_PCT) --list $(4).tsv > $(4).log 2>&1

check-eco-changes:
	@mkdir -p $(ECO_CHANGES_DIR)
	@status=0; \
	$(call eco_changes,fre_slice,$(SLICE_STAGE_DIR)/fre_slice.def,build/fre_slice/eco/fre_slice.def,$(ECO_CHANGES_DIR)/fre_slice) \
	  || status=1; \
	$(call show_log,$(ECO_CHANGES_DIR)/fre_slice.log,eco); \
	$(call eco_changes,fre_top,build/fre_top/final/fre_top.def,build/fre_top/eco/fre_top.def,$(ECO_CHANGES_DIR)/fre_top) \
	  || status=1; \
	$(call show_log,$(ECO_CHANGES_DIR)/fre_top.log,eco); \
	exit $$status

# hand-off views of each revision
# The ECO revision's functional constraints are handed off under the base's file name, beside the shared
# file that they source.
HANDOFF_DIR := build/handoff
HANDOFF_PERIOD_base := 735.29
HANDOFF_PERIOD_eco := 709.22
HANDOFF_FUNC_SDC_base = constraints/$(1).func.sdc
HANDOFF_FUNC_SDC_eco = constraints/$(1).eco.func.sdc

# views as NAME=SOURCE: $(1) revision, $(2) stage folder, $(3) slice views
handoff_views = gds/fre_top.gds=build/fre_top/$(2)/fre_top.gds gds/fre_slice.gds=build/fre_slice/$(2)/fre_slice.gds \
  lef/fre_slice.lef=$(3)/fre_slice.lef \
  $(foreach corner,$(SLICE_VIEW_CORNERS),lib/fre_slice_$(corner).lib=$(3)/fre_slice_$(corner).lib) \
  $(foreach level,$(LEVELS),netlist/$(level).v=build/$(level)/$(2)/$(level).v \
    $(foreach corner,$(SLICE_VIEW_CORNERS),spef/$(level)_$(corner).spef=build/$(level)/$(2)/$(level).spef) \
    sdc/$(level).func.sdc=$(call HANDOFF_FUNC_SDC_$(1),$(level)) sdc/$(level).shift.sdc=constraints/$(level).shift.sdc \
    sdc/$(level).sdc=constraints/$(level).sdc)
HANDOFF_VIEWS_base = $(call handoff_views,base,final,$(SLICE_VIEWS))
HANDOFF_VIEWS_eco = $(call handoff_views,eco,eco,$(ECO_SLICE_VIEWS)) \
  $(foreach level,$(LEVELS),changes/$(level)_round1.tsv=build/$(level)/eco/reports/changes.tsv)
handoff_sources = $(sort $(foreach view,$(1),$(word 2,$(subst =, ,$(view)))))

define handoff_rules
$(HANDOFF_DIR)/$(1)/MANIFEST: $$(call handoff_sources,$$(HANDOFF_VIEWS_$(1))) scripts/handoff.py
	@python3 scripts/handoff.py --revision $(1) --period $(HANDOFF_PERIOD_$(1)) --out $$(@D) $$(HANDOFF_VIEWS_$(1))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST
endef
$(foreach revision,base eco,$(eval $(call handoff_rules,$(revision))))

.PHONY: handoff
handoff: handoff-base handoff-eco

# bad inputs that each check must fail on
TESTS_DIR := $(CHECKS_DIR)/tests
LATE_CLOCK_DIR := $(TESTS_DIR)/flat_late_slice_clock

$(LATE_CLOCK_DIR)/slice/fre_slice.spef: $(SLICE_STAGE_DIR)/fre_slice.spef tests/cases/flat_late_slice_clock/slow_clock.sh
	@mkdir -p $(@D)
	@ln -sf $(abspath $(SLICE_STAGE_DIR))/fre_slice.v $(abspath $(SLICE_STAGE_DIR))/fre_slice.def $(@D)/
	@tests/cases/flat_late_slice_clock/slow_clock.sh $< $@.new
	@mv $@.new $@

$(LATE_CLOCK_DIR)/inputs.txt: $(LATE_CLOCK_DIR)/slice/fre_slice.spef
$(eval $(call flat_rules,$(LATE_CLOCK_DIR),$(LATE_CLOCK_DIR)/slice,none))

# pass a test only when the check fails for the planted fault: $(1) check, $(2) log, $(3) pattern
expect_failure = if grep -Eq '$(3)' $(2); then echo "test: the $(1) check failed on the bad input, as it must"; \
  else echo "test: the $(1) check failed, but not for the planted fault"; exit 1; fi

# The late slice clock also moves the block's mean clock arrival, from which the port budgets count, so the
# worst miss that the check prints can be a port path. The fault itself shows where the top captures the
# slices' outputs, or inside a slice: the setup endpoints must list a miss there.
test-flat-timing: $(LATE_CLOCK_DIR)/func_ss.slack
	@if FLAT_SLICE_RUN=none FLAT_TOP_RUN=$(TOP_RUN) tclsh scripts/check_flat_timing.tcl $^ > $(LATE_CLOCK_DIR)/check_flat_timing.log; then \
	  echo "test: the flat timing check passed slices with a late clock"; exit 1; fi
	@grep 'FAIL' $(LATE_CLOCK_DIR)/check_flat_timing.log | head -8
	@$(call expect_failure,flat timing,$(LATE_CLOCK_DIR)/check_flat_timing.log,^flat_timing: FAIL func ss (setup|hold) )
	@$(call expect_failure,flat timing endpoint,$(LATE_CLOCK_DIR)/func_ss_setup.end.rpt,^(u_slice[0-9]|u_merge[0-9]\.u_captured_data)[^ ]* .*\(VIOLATED\))

test-clock-skew: $(LATE_CLOCK_DIR)/func_ss.sinks
	@if CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	  tclsh scripts/check_clock_skew.tcl $^ > $(LATE_CLOCK_DIR)/check_clock_skew.log; then \
	  echo "test: the clock check passed slices with a late clock"; exit 1; fi
	@grep -E 'FAIL' $(LATE_CLOCK_DIR)/check_clock_skew.log
	@$(call expect_failure,clock skew,$(LATE_CLOCK_DIR)/check_clock_skew.log,^clock: FAIL clk ss insertion u_slice[0-9])

SLVT_CASE_DIR := $(TESTS_DIR)/slvt_share_swapped_cells

test-slvt-share: $(SLICE_STAGE_DIR)/fre_slice.def
	@mkdir -p $(SLVT_CASE_DIR)
	@tests/cases/slvt_share_swapped_cells/swap_vt.sh $< $(SLVT_CASE_DIR)/fre_slice.def
	@if $(call slvt_share,fre_slice,$(SLVT_CASE_DIR)/fre_slice.def,$(SLVT_CASE_DIR)/check.log); then \
	  echo "test: the SLVT check passed a slice with swapped cells"; exit 1; fi
	@$(call show_log,$(SLVT_CASE_DIR)/check.log,slvt)
	@$(call expect_failure,SLVT share,$(SLVT_CASE_DIR)/check.log,^slvt: FAIL fre_slice SLVT share)

CHANNEL_CASE_DIR := $(TESTS_DIR)/slice_outline_wide_channel

test-slice-outline: $(TOP_STAGE_DIR)/fre_top.def
	@mkdir -p $(CHANNEL_CASE_DIR)
	@tests/cases/slice_outline_wide_channel/move_slice.sh $< $(CHANNEL_CASE_DIR)/fre_top.def
	@if $(call slice_channels,$(CHANNEL_CASE_DIR)/fre_top.def,$(CHANNEL_CASE_DIR)/check.log); then \
	  echo "test: the channel check passed a slice moved east"; exit 1; fi
	@$(call show_log,$(CHANNEL_CASE_DIR)/check.log,channels)
	@$(call expect_failure,slice channels,$(CHANNEL_CASE_DIR)/check.log,^channels: FAIL u_slice2 to u_slice3)

ECO_CASE_DIR := $(TESTS_DIR)/eco_changes_over_limit

test-eco-changes: $(SLICE_STAGE_DIR)/fre_slice.def
	@mkdir -p $(ECO_CASE_DIR)
	@tests/cases/eco_changes_over_limit/swap_cells.sh $< $(ECO_CASE_DIR)/fre_slice.def
	@if $(call eco_changes,fre_slice,$<,$(ECO_CASE_DIR)/fre_slice.def,$(ECO_CASE_DIR)/check); then \
	  echo "test: the ECO change count passed a slice with 5% of its cells swapped"; exit 1; fi
	@$(call show_log,$(ECO_CASE_DIR)/check.log,eco)
	@$(call expect_failure,ECO change count,$(ECO_CASE_DIR)/check.log,^eco: FAIL fre_slice [0-9]+ of [0-9]+ base instances changed)

HANDOFF_CASE_DIR := $(TESTS_DIR)/handoff_missing_view

test-handoff:
	@rm -rf $(HANDOFF_CASE_DIR)
	@views=$$(tests/cases/handoff_missing_view/stand_in_views.sh $(HANDOFF_CASE_DIR)/stand_in $(HANDOFF_VIEWS_eco)); \
	  if python3 scripts/handoff.py --revision eco --period $(HANDOFF_PERIOD_eco) --out $(HANDOFF_CASE_DIR)/eco \
	    $$views > $(HANDOFF_CASE_DIR)/check.log 2>&1; then \
	    echo "test: the hand-off check passed a revision without its TT Liberty"; exit 1; fi
	@grep -E '^handoff: (FAIL|pass)' $(HANDOFF_CASE_DIR)/check.log || tail -5 $(HANDOFF_CASE_DIR)/check.log
	@$(call expect_failure,hand-off view,$(HANDOFF_CASE_DIR)/check.log,^handoff: FAIL eco lib/fre_slice_tt.lib is not in the manifest)
	@$(call expect_failure,hand-off period,$(HANDOFF_CASE_DIR)/check.log,^handoff: FAIL eco sdc/fre_top.func.sdc sets a clk period of 735.29 ps)

# The top's constraints carry the integration notes' output slews: 80 ps on every output and 50 ps on out_*.
TOP_MODE_SDCS := constraints/fre_top.func.sdc constraints/fre_top.eco.func.sdc constraints/fre_top.shift.sdc
SLEWS_CASE_DIR := $(TESTS_DIR)/output_slews_missing

.PHONY: check-output-slews test-output-slews
check-output-slews:
	python3 scripts/check_output_slews.py $(TOP_MODE_SDCS)

# the same constraints without their slew limits, as they were before the limits were set
test-output-slews:
	@rm -rf $(SLEWS_CASE_DIR) && mkdir -p $(SLEWS_CASE_DIR)
	@cp $(TOP_MODE_SDCS) constraints/fre_top.sdc $(SLEWS_CASE_DIR)/
	@sed -i '/^set_max_transition/d' $(SLEWS_CASE_DIR)/fre_top.sdc
	@if python3 scripts/check_output_slews.py $(addprefix $(SLEWS_CASE_DIR)/,$(notdir $(TOP_MODE_SDCS))) \
	    > $(SLEWS_CASE_DIR)/check.log 2>&1; then \
	  echo "test: the output slew check passed constraints without slew limits"; exit 1; fi
	@grep -E '^slews: (FAIL|pass)' $(SLEWS_CASE_DIR)/check.log
	@$(call expect_failure,output slew,$(SLEWS_CASE_DIR)/check.log,^slews: FAIL .*fre_top.func.sdc: all outputs limited to None ps)

test-signoff-scripts: test-flat-timing test-clock-skew test-slvt-share test-slice-outline \
  test-eco-changes test-handoff test-output-slews

# checks of every landing
ci:
	scripts/ci.sh

clean-synth:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth build/$(level)/equiv)

FORCE:
