# Metal-only ECO on the recovered layout: make metal-eco ECO=NAME

METAL_DIR := $(BUILD)/metal/$(ECO)
METAL_REPORT_DIR := $(METAL_DIR)/reports
METAL_CHANGE := eco/metal/$(ECO).tcl
METAL_PATCH := $(wildcard eco/metal/$(ECO).patch)

# 0 routes the changed nets without holding the non-default rule nets at
# their rule, only to show that the spacing check stops the stage
METAL_NDR_HOLD ?= 1

ifneq ($(filter metal-eco metal-synth,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(METAL_CHANGE)),)
$(error metal-eco: ECO=NAME must name a change list eco/metal/NAME.tcl)
endif
endif

.PHONY: metal-eco metal-synth

metal-eco: $(METAL_DIR)/gds.stamp $(METAL_DIR)/views.stamp $(if $(METAL_PATCH),$(METAL_DIR)/synth/synth.stamp)
	@cat $(METAL_REPORT_DIR)/changes.txt $(METAL_REPORT_DIR)/rerouted.txt $(METAL_REPORT_DIR)/timing.txt
	@sed '/^# changed net/,$$d' $(METAL_REPORT_DIR)/ndr_spacing.txt

metal-synth: $(METAL_DIR)/synth/synth.stamp

# change list on the recovered database, and the changed nets unrouted
$(METAL_DIR)/apply.stamp: $(ECO_DIR)/eco.stamp FORCE
	@mkdir -p $(METAL_REPORT_DIR)
	$(call stage,$@,$< flow/settings.tcl flow/corners.tcl eco/metal_apply.tcl $(METAL_CHANGE),\
		USE_SLVT=$(USE_SLVT),\
		DB_IN=$(ECO_DIR)/eco.odb METAL_DIR=$(METAL_DIR) CHANGE_LIST=$(METAL_CHANGE) \
		$(LAYOUT_RUN) eco/metal_apply.tcl,\
		$(METAL_DIR)/apply.log,$(LAYOUT_FATAL))

# the changed nets alone, routed with every other net held, and the
# non-default rule nets at their rule
$(METAL_DIR)/route.stamp: $(METAL_DIR)/apply.stamp FORCE
	$(call stage,$@,$< $(METAL_DIR)/patched.def $(METAL_DIR)/changed_nets.txt flow/settings.tcl eco/metal_route.tcl,\
		METAL_NDR_HOLD=$(METAL_NDR_HOLD),\
		METAL_DIR=$(METAL_DIR) METAL_NDR_HOLD=$(METAL_NDR_HOLD) $(LAYOUT_RUN) eco/metal_route.tcl,\
		$(METAL_DIR)/route.log,$(LAYOUT_FATAL))

$(METAL_DIR)/splice.stamp: $(METAL_DIR)/route.stamp FORCE
	$(call stage,$@,$< $(METAL_DIR)/scratch.def scripts/metal_splice.py,,\
		python3 scripts/metal_splice.py --patched $(METAL_DIR)/patched.def --scratch $(METAL_DIR)/scratch.def \
		--nets $(METAL_DIR)/changed_nets.txt --out $(METAL_DIR)/spliced.def,\
		$(METAL_DIR)/splice.log,^Traceback)

# spacing of the changed nets to the non-default rule nets' wiring
$(METAL_DIR)/spacing.stamp: $(METAL_DIR)/splice.stamp FORCE
	$(call stage,$@,$< $(METAL_DIR)/spliced.def $(METAL_DIR)/changed_nets.txt $(METAL_REPORT_DIR)/ndr_hold.txt \
		eco/metal_spacing.tcl,,\
		METAL_DIR=$(METAL_DIR) $(LAYOUT_RUN) eco/metal_spacing.tcl,\
		$(METAL_DIR)/spacing.log,$(LAYOUT_FATAL))

# database, DEF and netlist of the spliced layout
$(METAL_DIR)/finish.stamp: $(METAL_DIR)/spacing.stamp FORCE
	$(call stage,$@,$< $(METAL_DIR)/spliced.def flow/settings.tcl eco/metal_finish.tcl,,\
		METAL_DIR=$(METAL_DIR) DB_OUT=$(METAL_DIR)/eco.odb $(LAYOUT_RUN) eco/metal_finish.tcl,\
		$(METAL_DIR)/finish.log,$(LAYOUT_FATAL))

# parasitics, and timing on them, with the libraries of both corners
$(METAL_DIR)/parasitics.stamp: $(METAL_DIR)/finish.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_CORNERS) eco/metal_parasitics.tcl,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN=$(METAL_DIR)/eco.odb METAL_DIR=$(METAL_DIR) $(LAYOUT_RUN) eco/metal_parasitics.tcl,\
		$(METAL_DIR)/parasitics.log,$(LAYOUT_FATAL))

$(METAL_DIR)/gds.stamp: $(METAL_DIR)/finish.stamp FORCE
	$(call stage,$@,$< $(METAL_DIR)/final.def flow/gds.py,,\
		GDS_DEF=$(METAL_DIR)/final.def GDS_OUT=$(METAL_DIR)/prach.gds GDS_TOP=prach \
		GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY="fake.*" \
		$(GDS_RUN) flow/gds.py,\
		$(METAL_DIR)/gds.log,$(GDS_FATAL))

# LEF abstract and one timing view a corner, each in a session of its own
$(METAL_DIR)/views.stamp: $(METAL_DIR)/parasitics.stamp FORCE
	$(call stage,$@,$< $(METAL_DIR)/prach_slow.spef flow/settings.tcl flow/corners.tcl flow/views.tcl \
		constraints/prach_func.sdc,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN=$(METAL_DIR)/eco.odb FLOW_DIR=$(METAL_DIR) \
		VIEW=lef CORNER=slow $(LAYOUT_RUN) flow/views.tcl && \
		DB_IN=$(METAL_DIR)/eco.odb FLOW_DIR=$(METAL_DIR) \
		VIEW=slow CORNER=slow $(LAYOUT_RUN) flow/views.tcl && \
		DB_IN=$(METAL_DIR)/eco.odb FLOW_DIR=$(METAL_DIR) \
		VIEW=fast CORNER=fast $(LAYOUT_RUN) flow/views.tcl,\
		$(METAL_DIR)/views.log,$(LAYOUT_FATAL))

# A functional change: its RTL patch on a copy of the RTL, synthesized as
# the base flow does, and design files that list the patched copy for
# the ECO's own sign-off configuration.
METAL_RTL := $(addprefix $(METAL_DIR)/,$(RTL_FILES))

$(METAL_DIR)/synth/synth.stamp: FORCE
	@test -n "$(METAL_PATCH)" || { echo "metal-synth: eco/metal/$(ECO).patch does not exist"; exit 1; }
	@mkdir -p $(METAL_DIR)/synth
	$(call stage,$@,design.json design_fast.json $(RTL_FILES) $(METAL_PATCH) tools/synth.tcl constraints/prach_func.sdc,\
		SPATIAL_MACS=$(SPATIAL_MACS) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		rm -rf $(METAL_DIR)/rtl && cp --parents $(RTL_FILES) $(METAL_DIR) && \
		patch -p1 --batch --forward -d $(METAL_DIR) < $(METAL_PATCH) && \
		sed 's|"rtl/|"$(METAL_DIR)/rtl/|' design.json > $(METAL_DIR)/design.json && \
		sed 's|"rtl/|"$(METAL_DIR)/rtl/|' design_fast.json > $(METAL_DIR)/design_fast.json && \
		SYNTH_DIR=$(METAL_DIR)/synth LIB_DIR=$(LIB_DIR) MACROS="$(MACROS)" SPATIAL_MACS=$(SPATIAL_MACS) \
		RTL_FILES="$(METAL_RTL)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SDC_FILE=constraints/prach_func.sdc \
		$(SYNTH_RUN),$(METAL_DIR)/synth/synth.log,$(SYNTH_FATAL))
