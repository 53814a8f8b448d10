# Layout flow

FLOW_DIR ?= flow
FLOW_BUILD ?= build
FLOW_HOOKS ?= tools/hooks
OPENROAD ?= openroad

# inputs of each level
fre_slice_NETLIST ?= $(FLOW_BUILD)/fre_slice/synth/fre_slice.v
fre_slice_SDC ?= constraints/fre_slice.func.sdc
fre_top_NETLIST ?= $(FLOW_BUILD)/fre_top/synth/fre_top.v
fre_top_SDC ?= constraints/fre_top.func.sdc
SLICE_VIEWS ?= $(FLOW_BUILD)/fre_slice/views
SLICE_VIEW_CORNERS := ss tt ff
SLICE_VIEW_STAGE ?= final
fre_slice_IMAGE_WIDTH := 1200
fre_top_IMAGE_WIDTH := 3000

# files that every stage of a level reads
fre_top_SETUP_FILES := $(FLOW_DIR)/fre_top/clocks.tcl
flow_common = $(wildcard $(FLOW_DIR)/lib/*.tcl) $(FLOW_DIR)/$(1)/setup.tcl $($(1)_SETUP_FILES) \
  $(wildcard $(FLOW_HOOKS)/*.tcl)
fre_slice_floorplan_INPUTS = $(fre_slice_NETLIST) $(fre_slice_SDC) $(wildcard constraints/fre_slice.sdc)
fre_top_floorplan_INPUTS = $(fre_top_NETLIST) $(fre_top_SDC) $(wildcard constraints/fre_top.sdc) \
  $(SLICE_VIEWS)/fre_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/fre_slice_$(corner).lib)
fre_top_cts_INPUTS = $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/fre_slice_$(corner).clock)

# Layout runs repeat exactly only at a fixed thread count, so every layout
# stage of both levels, and the ECO stage, runs at the one count THREADS
# (tools/tools.mk, 4 unless make is given another), at which all recorded
# layouts were made. There is no count of a level's own: the stage commands
# below take $(PNR_CMD) as the stage rules are made, with the global THREADS.

# environment of a level's scripts
flow_env = FLOW_LEVEL=$(1) FLOW_RESULTS=$(FLOW_BUILD)/$(1) FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$($(1)_SDC) \
  FLOW_SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOOKS=$(FLOW_HOOKS)

# Each stage keeps a hash of its inputs, which takes in the previous stage's
# hash, and reruns only when that hash changes. The thread count is left out
# of the hash, so that a level built with other threads is not built again.
pnr_identity = $(filter-out -threads $(THREADS),$(PNR_CMD))
define layout_stage
$(FLOW_BUILD)/$(1)/$(2)/inputs.sha256: $(3) $$($(1)_$(2)_INPUTS) FORCE
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp $$@.XXXXXX); \
	  { sha256sum $$(filter-out FORCE,$$^) $(FLOW_DIR)/$(1)/$(2).tcl $(call flow_common,$(1)); \
	    echo "$(pnr_identity)"; } | sha256sum > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi

$(FLOW_BUILD)/$(1)/$(2)/$(1).odb: $(FLOW_BUILD)/$(1)/$(2)/inputs.sha256 | $(if $(3),$(dir $(3))$(1).odb)
	@echo "layout: $(1) $(2)"
	@cd $(CURDIR) && $(call flow_env,$(1)) $(PNR_CMD) $(FLOW_DIR)/$(1)/$(2).tcl \
	  > $(FLOW_BUILD)/$(1)/$(2)/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	@grep -E '^(flow|floorplan|timing|clock|utilisation|density|scan|congestion|route|views):' $(FLOW_BUILD)/$(1)/$(2)/$(2).log || true

.PHONY: $(2)-$(1)
$(2)-$(1): $(FLOW_BUILD)/$(1)/$(2)/$(1).odb
endef

# stage chain of each level
$(foreach level,fre_slice fre_top,\
  $(eval $(call layout_stage,$(level),floorplan,))\
  $(eval $(call layout_stage,$(level),pdn,$(FLOW_BUILD)/$(level)/floorplan/inputs.sha256))\
  $(eval $(call layout_stage,$(level),place,$(FLOW_BUILD)/$(level)/pdn/inputs.sha256))\
  $(eval $(call layout_stage,$(level),cts,$(FLOW_BUILD)/$(level)/place/inputs.sha256))\
  $(eval $(call layout_stage,$(level),route,$(FLOW_BUILD)/$(level)/cts/inputs.sha256))\
  $(eval $(call layout_stage,$(level),final,$(FLOW_BUILD)/$(level)/route/inputs.sha256)))

# parasitics that the final stage writes beside its database
$(foreach level,fre_slice fre_top,$(eval $(FLOW_BUILD)/$(level)/final/$(level).spef: $(FLOW_BUILD)/$(level)/final/$(level).odb ;))

# libraries of the GDS merge
PLATFORM_LAYOUT_DIR = $(FLOW_HOME)/platforms/asap7
fre_slice_LEFS = $(PLATFORM_LAYOUT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LAYOUT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LAYOUT_DIR)/lef/fakeram_256x128.lef $(PLATFORM_LAYOUT_DIR)/lef/fakeram_256x64.lef
fre_top_LEFS = $(filter-out %/fakeram_256x128.lef %/fakeram_256x64.lef,$(fre_slice_LEFS)) \
  $(PLATFORM_LAYOUT_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/fre_slice.lef
fre_slice_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_LAYOUT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
fre_top_CELL_GDS = $(fre_slice_CELL_GDS) $(FLOW_BUILD)/fre_slice/final/fre_slice.gds
fre_slice_DRAWN_PINS := 1
fre_top_DRAWN_PINS := 0

# GDS, picture and routed views of a level
define routed_level
$(FLOW_BUILD)/$(1)/final/$(1).gds: $(FLOW_BUILD)/$(1)/final/$(1).odb $(FLOW_DIR)/lib/gds.py $$(filter %.gds,$$($(1)_CELL_GDS))
	@echo "layout: GDS of $(1)"
	@cd $(CURDIR) && FLOW_LEVEL=$(1) FLOW_DEF=$(FLOW_BUILD)/$(1)/final/$(1).def FLOW_GDS=$$@.new \
	  FLOW_LEFS="$$($(1)_LEFS)" FLOW_CELL_GDS="$$($(1)_CELL_GDS)" FLOW_DRAWN_PINS=$$($(1)_DRAWN_PINS) \
	  klayout -zz -r $(FLOW_DIR)/lib/gds.py > $(FLOW_BUILD)/$(1)/final/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/final/gds.log; exit 1; }
	@mv $$@.new $$@
	@grep '^gds: [0-9w]' $(FLOW_BUILD)/$(1)/final/gds.log

$(FLOW_BUILD)/$(1)/final/layout.png: $(FLOW_BUILD)/$(1)/final/$(1).odb $(FLOW_DIR)/lib/picture.tcl
	@echo "layout: picture of routed $(1)"
	@cd $(CURDIR) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/$(1)/final/$(1).def FLOW_IMAGE=$$@ \
	  FLOW_IMAGE_WIDTH=$($(1)_IMAGE_WIDTH) $(call flow_env,$(1)) $(OPENROAD) -no_init -no_splash -exit \
	  $(FLOW_DIR)/lib/picture.tcl > $(FLOW_BUILD)/$(1)/final/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/final/picture.log; exit 1; }

.PHONY: gds-$(1)
gds-$(1): $(FLOW_BUILD)/$(1)/final/$(1).gds
endef
$(foreach level,fre_slice fre_top,$(eval $(call routed_level,$(level))))

# picture and floorplan check of a placed level
define placed_level
$(FLOW_BUILD)/$(1)/place/layout.png: $(FLOW_BUILD)/$(1)/place/$(1).odb $(FLOW_DIR)/lib/picture.tcl
	@echo "layout: picture of $(1)"
	@cd $(CURDIR) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/$(1)/place/$(1).def FLOW_IMAGE=$$@ \
	  FLOW_IMAGE_WIDTH=$($(1)_IMAGE_WIDTH) $(call flow_env,$(1)) $(OPENROAD) -no_init -no_splash -exit \
	  $(FLOW_DIR)/lib/picture.tcl > $(FLOW_BUILD)/$(1)/place/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/place/picture.log; exit 1; }

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(FLOW_BUILD)/$(1)/place/$(1).odb
	@echo "layout: floorplan check of $(1)"
	@cd $(CURDIR) && $(call flow_env,$(1)) FLOW_CHECK_INPUT=$(FLOW_BUILD)/$(1)/place/$(1).odb \
	  $(PNR_CMD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/$(1)/place/check_floorplan.log 2>&1; \
	  status=$$$$?; grep '^check:' $(FLOW_BUILD)/$(1)/place/check_floorplan.log; exit $$$$status
endef
$(foreach level,fre_slice fre_top,$(eval $(call placed_level,$(level))))

# abstract and timing views of the slice, one session for each corner
$(SLICE_VIEWS)/fre_slice_%.lib: $(FLOW_BUILD)/fre_slice/$(SLICE_VIEW_STAGE)/fre_slice.odb $(FLOW_DIR)/fre_slice/views.tcl
	@mkdir -p $(@D)
	@echo "layout: fre_slice view $*"
	@cd $(CURDIR) && $(call flow_env,fre_slice) FLOW_CORNER=$* FLOW_VIEWS=$(SLICE_VIEWS) \
	  FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE) $(PNR_CMD) $(FLOW_DIR)/fre_slice/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

$(SLICE_VIEWS)/fre_slice.lef: $(SLICE_VIEWS)/fre_slice_ss.lib
$(SLICE_VIEWS)/fre_slice_%.clock: $(SLICE_VIEWS)/fre_slice_%.lib ;

.PHONY: layout-fre_slice layout-fre_top layout
layout-fre_slice: place-fre_slice $(FLOW_BUILD)/fre_slice/place/layout.png gds-fre_slice \
  $(FLOW_BUILD)/fre_slice/final/layout.png \
  $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/fre_slice_$(corner).lib)
layout-fre_top: place-fre_top $(FLOW_BUILD)/fre_top/place/layout.png gds-fre_top \
  $(FLOW_BUILD)/fre_top/final/layout.png
layout: layout-fre_slice layout-fre_top

# Timing ECO of each level: one round on the base revision's final database, with the ECO constraints, into
# build/LEVEL/eco. The top's round reads the ECO slice's views. The base stages' hashes do not take in the
# ECO's files, so an ECO change leaves the base database as it is.
ECO_SDC_fre_slice ?= constraints/fre_slice.eco.func.sdc
ECO_SDC_fre_top ?= constraints/fre_top.eco.func.sdc
ECO_SLICE_VIEWS ?= $(FLOW_BUILD)/fre_slice/eco/views
ECO_HOOKS ?= $(FLOW_HOOKS)/eco
fre_slice_eco_INPUTS = $(ECO_SDC_fre_slice)
fre_top_eco_INPUTS = $(ECO_SDC_fre_top) $(ECO_SLICE_VIEWS)/fre_slice.lef \
  $(foreach corner,$(SLICE_VIEW_CORNERS),$(ECO_SLICE_VIEWS)/fre_slice_$(corner).lib $(ECO_SLICE_VIEWS)/fre_slice_$(corner).clock)

eco_env = FLOW_LEVEL=$(1) FLOW_RESULTS=$(FLOW_BUILD)/$(1) FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$(ECO_SDC_$(1)) \
  FLOW_SLICE_VIEWS=$(ECO_SLICE_VIEWS) FLOW_HOOKS=$(ECO_HOOKS) FLOW_ECO_BASE=$(FLOW_BUILD)/$(1)/final

define eco_stage
$(FLOW_BUILD)/$(1)/eco/inputs.sha256: $(FLOW_BUILD)/$(1)/final/inputs.sha256 $$($(1)_eco_INPUTS) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^) $(FLOW_DIR)/$(1)/eco.tcl $(FLOW_DIR)/eco/round.tcl \
	     $(call flow_common,$(1)) $(wildcard $(ECO_HOOKS)/*.tcl); \
	   echo "$(pnr_identity)"; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(FLOW_BUILD)/$(1)/eco/$(1).odb: $(FLOW_BUILD)/$(1)/eco/inputs.sha256 | $(FLOW_BUILD)/$(1)/final/$(1).odb
	@echo "layout: $(1) eco"
	@cd $(CURDIR) && $(call eco_env,$(1)) $(PNR_CMD) $(FLOW_DIR)/$(1)/eco.tcl \
	  > $(FLOW_BUILD)/$(1)/eco/eco.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/eco/eco.log; exit 1; }
	@grep -E '^(flow|timing|clock|utilisation|route|eco):' $(FLOW_BUILD)/$(1)/eco/eco.log || true

$(FLOW_BUILD)/$(1)/eco/$(1).v $(FLOW_BUILD)/$(1)/eco/$(1).def $(FLOW_BUILD)/$(1)/eco/$(1).spef \
  $(FLOW_BUILD)/$(1)/eco/reports/changes.tsv: $(FLOW_BUILD)/$(1)/eco/$(1).odb ;

$(FLOW_BUILD)/$(1)/eco/$(1).gds: $(FLOW_BUILD)/$(1)/eco/$(1).odb $(FLOW_DIR)/lib/gds.py $$(filter %.gds,$$($(1)_ECO_CELL_GDS))
	@echo "layout: GDS of $(1) eco"
	@cd $(CURDIR) && FLOW_LEVEL=$(1) FLOW_DEF=$(FLOW_BUILD)/$(1)/eco/$(1).def FLOW_GDS=$$@.new \
	  FLOW_LEFS="$$($(1)_ECO_LEFS)" FLOW_CELL_GDS="$$($(1)_ECO_CELL_GDS)" FLOW_DRAWN_PINS=$$($(1)_DRAWN_PINS) \
	  klayout -zz -r $(FLOW_DIR)/lib/gds.py > $(FLOW_BUILD)/$(1)/eco/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/eco/gds.log; exit 1; }
	@mv $$@.new $$@
	@grep '^gds: [0-9w]' $(FLOW_BUILD)/$(1)/eco/gds.log

.PHONY: eco-$(1)
endef
$(foreach level,fre_slice fre_top,$(eval $(call eco_stage,$(level))))

# the GDS merge of the ECO top takes the ECO slice
fre_slice_ECO_LEFS = $(fre_slice_LEFS)
fre_slice_ECO_CELL_GDS = $(fre_slice_CELL_GDS)
fre_top_ECO_LEFS = $(filter-out $(SLICE_VIEWS)/fre_slice.lef,$(fre_top_LEFS)) $(ECO_SLICE_VIEWS)/fre_slice.lef
fre_top_ECO_CELL_GDS = $(filter-out %/fre_slice.gds,$(fre_top_CELL_GDS)) $(FLOW_BUILD)/fre_slice/eco/fre_slice.gds

# views of the ECO slice, one session for each corner
$(ECO_SLICE_VIEWS)/fre_slice_%.lib: $(FLOW_BUILD)/fre_slice/eco/fre_slice.odb $(FLOW_DIR)/fre_slice/views.tcl
	@mkdir -p $(@D)
	@echo "layout: fre_slice eco view $*"
	@cd $(CURDIR) && $(call eco_env,fre_slice) FLOW_CORNER=$* FLOW_VIEWS=$(ECO_SLICE_VIEWS) FLOW_VIEW_STAGE=eco \
	  $(PNR_CMD) $(FLOW_DIR)/fre_slice/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(ECO_SLICE_VIEWS)/fre_slice.lef: $(ECO_SLICE_VIEWS)/fre_slice_ss.lib
$(ECO_SLICE_VIEWS)/fre_slice_%.clock: $(ECO_SLICE_VIEWS)/fre_slice_%.lib ;

.PHONY: eco
eco-fre_slice: $(FLOW_BUILD)/fre_slice/eco/fre_slice.gds \
  $(foreach corner,$(SLICE_VIEW_CORNERS),$(ECO_SLICE_VIEWS)/fre_slice_$(corner).lib)
eco-fre_top: $(FLOW_BUILD)/fre_top/eco/fre_top.gds
eco: eco-fre_slice eco-fre_top

# the floorplan check must fail on a slice with a turned way macro
.PHONY: test-check-floorplan
test-check-floorplan: $(FLOW_BUILD)/fre_slice/place/fre_slice.odb
	@mkdir -p $(FLOW_BUILD)/fre_slice/tests
	@tests/cases/floorplan_turned_way/turn_way.sh $(FLOW_BUILD)/fre_slice/place/fre_slice.def \
	  $(FLOW_BUILD)/fre_slice/tests/turned_way.def
	@if $(call flow_env,fre_slice) FLOW_CHECK_INPUT=$(FLOW_BUILD)/fre_slice/tests/turned_way.def \
	  $(PNR_CMD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/fre_slice/tests/turned_way.log 2>&1; then \
	  echo "test: the check passed a turned way macro"; exit 1; \
	fi
	@grep -E '^check: (FAIL|[0-9])' $(FLOW_BUILD)/fre_slice/tests/turned_way.log
	@grep -q '^check: FAIL way orientation' $(FLOW_BUILD)/fre_slice/tests/turned_way.log \
	  || { echo "test: the check failed, but not on the way rule"; exit 1; }
	@echo "test: the check failed on the turned way macro, as it must"

.PHONY: FORCE
FORCE:

# worst slew at the top's output ports on each revision's extracted wires (a
# report; sign-off judges the limits)
.PHONY: report-port-slews
report-port-slews: $(FLOW_BUILD)/fre_top/final/fre_top.odb $(FLOW_BUILD)/fre_top/eco/fre_top.odb
	@cd $(CURDIR) && $(call flow_env,fre_top) FLOW_SLEW_STAGE=final $(PNR_CMD) $(FLOW_DIR)/fre_top/port_slews.tcl \
	  > $(FLOW_BUILD)/fre_top/final/port_slews.log 2>&1 || { tail -20 $(FLOW_BUILD)/fre_top/final/port_slews.log; exit 1; }
	@grep '^slews:' $(FLOW_BUILD)/fre_top/final/port_slews.log
	@cd $(CURDIR) && $(call eco_env,fre_top) FLOW_SLEW_STAGE=eco $(PNR_CMD) $(FLOW_DIR)/fre_top/port_slews.tcl \
	  > $(FLOW_BUILD)/fre_top/eco/port_slews.log 2>&1 || { tail -20 $(FLOW_BUILD)/fre_top/eco/port_slews.log; exit 1; }
	@grep '^slews:' $(FLOW_BUILD)/fre_top/eco/port_slews.log
