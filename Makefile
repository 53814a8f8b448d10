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
-include model/model.mk

.PHONY: all help ci synth equiv early check-config check-design signoff clean-synth FORCE
all: synth

help:
	@echo "make synth               synthesize fre_slice and fre_top into build/LEVEL/synth"
	@echo "make synth-LEVEL         synthesize one level"
	@echo "make equiv-LEVEL         prove the level's last netlist equal to its RTL"
	@echo "make early-LEVEL         check the level's constraints before routing"
	@echo "make check-config        validate the sign-off configurations and the locked limits"
	@echo "make check-design        check design.json, the bench and the lock"
	@echo "make signoff-LEVEL       run every sign-off check of one level"
	@echo "make signoff             sign off the slice, then the top"
	@echo "make ci                  the checks of every landing"

# rewrite a hash file only when the content it sums changes
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# synthesis of each level
SYNTH_LIBS_fre_slice = $(SS_LIBS) $(MACRO_LIBS_fre_slice)
SYNTH_LIBS_fre_top = $(SS_LIBS) $(MACRO_LIBS_fre_top) $(wildcard $(SLICE_LIB_SS))
SYNTH_BLACKBOXES_fre_top = $(if $(wildcard $(SLICE_LIB_SS)),,fre_slice)
SYNTH_INPUTS_fre_slice = $(RTL_fre_slice) constraints/fre_slice.func.sdc constraints/fre_slice.sdc
SYNTH_INPUTS_fre_top = $(RTL_fre_top) constraints/fre_top.func.sdc constraints/fre_top.sdc $(wildcard $(SLICE_LIB_SS))

# The top reads the slice's timing view where one exists, and make first brings that view up to date.
# SLICE_LIB_SS= on the command line synthesizes the top against the slice's RTL ports alone.
SYNTH_PREREQUISITES_fre_top = $(wildcard $(SLICE_LIB_SS))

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
EQUIV_NETLIST_fre_slice ?= build/fre_slice/place/fre_slice.v
EQUIV_NETLIST_fre_top ?= build/fre_top/place/fre_top.v

# the placement stage writes its netlist beside its database
$(foreach level,$(LEVELS),$(eval build/$(level)/place/$(level).v: build/$(level)/place/$(level).odb ;))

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

define signoff_rules
signoff-$(1): $$(SIGNOFF_PREREQUISITES_$(1))
	signoff run signoff/$(1).toml -j $$(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# The top's sign-off reads the slice's own run, so the slice goes first.
signoff:
	$(MAKE) signoff-fre_slice
	$(MAKE) signoff-fre_top

# checks of every landing
ci:
	scripts/ci.sh

clean-synth:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth build/$(level)/equiv)

FORCE:
