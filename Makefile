# PRACH detector: synthesis, layout and checks

# spatial transform multiply-accumulates a cycle: 8 or 4
SPATIAL_MACS ?= 4
THREADS ?= 8
USE_SLVT ?= 0

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow folder that holds the ASAP7 platform)
endif

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports
EQUIV_DIR := $(BUILD)/equivalence
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR := /opt/signoff
MACROS := fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# instance names of the synchronizers, which no scan chain may end on
SYNC_SED := s/^\s*(sync_bit|reset_sync)\b.*\b(u_[A-Za-z0-9_]+)\s*[(]\s*$$/\2/p
SYNC_PATTERNS := $(shell sed -nE '$(SYNC_SED)' $(RTL_FILES) | sort -u)

# slow corner Liberty, every Vt, and the macros last
LIBERTY := $(foreach vt,RVT LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

export THREADS USE_SLVT PLATFORM_DIR REPORT_DIR

include tools/flow.mk

.PHONY: all synth floorplan pdn scan place ci ci-flow eqcheck early \
	check-floorplan check-floorplan-fails picture signoff-ci clean FORCE

all: place

# A stage runs again only when the content of its inputs or settings has
# changed: its stamp holds their hash, and each stamp is an input of the
# next stage. The log of a stage fails it on the fatal messages of its tool.
# $(call stage,stamp,inputs,settings,command,log,fatal messages)
define stage
	@mkdir -p $(REPORT_DIR)
	@key=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$key" ]; then \
		echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
		rm -f $(1); \
		echo "$(notdir $(basename $(1))): running, log in $(strip $(5))"; \
		start=$$(date +%s); \
		( $(4) ) > $(5) 2>&1 || { tail -30 $(5); echo "$(strip $(5)): failed"; exit 1; }; \
		if grep -E '$(strip $(6))' $(5); then echo "$(strip $(5)): fatal messages above"; exit 1; fi; \
		echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s"; \
		echo "$$key" > $(1); \
	fi
endef

LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl

# synthesis
synth: $(SYNTH_DIR)/synth.stamp

$(SYNTH_DIR)/synth.stamp: FORCE
	@mkdir -p $(SYNTH_DIR)
	$(call stage,$@,design.json $(RTL_FILES) tools/synth.tcl constraints/prach_func.sdc,\
		SPATIAL_MACS=$(SPATIAL_MACS),\
		SYNTH_DIR=$(SYNTH_DIR) LIB_DIR=$(LIB_DIR) MACROS="$(MACROS)" SPATIAL_MACS=$(SPATIAL_MACS) \
		RTL_FILES="$(RTL_FILES)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SDC_FILE=constraints/prach_func.sdc \
		$(SYNTH_RUN),$(SYNTH_DIR)/synth.log,$(SYNTH_FATAL))
	@cat $(SYNTH_DIR)/counts.txt

# layout stages
floorplan: $(FLOW_DIR)/1_floorplan.stamp
pdn: $(FLOW_DIR)/2_pdn.stamp
scan: $(FLOW_DIR)/3_scan.stamp
place: $(FLOW_DIR)/4_place.stamp

$(FLOW_DIR)/1_floorplan.stamp: $(SYNTH_DIR)/synth.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_COMMON) flow/floorplan.tcl constraints/prach_func.sdc,\
		USE_SLVT=$(USE_SLVT),\
		DB_IN= NETLIST=$(SYNTH_DIR)/prach.v DB_OUT=$(FLOW_DIR)/1_floorplan.odb \
		DEF_OUT=$(FLOW_DIR)/1_floorplan.def $(LAYOUT_RUN) flow/floorplan.tcl,\
		$(FLOW_DIR)/1_floorplan.log,$(LAYOUT_FATAL))

$(FLOW_DIR)/2_pdn.stamp: $(FLOW_DIR)/1_floorplan.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_COMMON) flow/pdn.tcl,\
		USE_SLVT=$(USE_SLVT),\
		DB_IN=$(FLOW_DIR)/1_floorplan.odb DB_OUT=$(FLOW_DIR)/2_pdn.odb \
		DEF_OUT=$(FLOW_DIR)/2_pdn.def $(LAYOUT_RUN) flow/pdn.tcl,\
		$(FLOW_DIR)/2_pdn.log,$(LAYOUT_FATAL))

$(FLOW_DIR)/3_scan.stamp: $(FLOW_DIR)/2_pdn.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_COMMON) flow/scan.tcl,\
		USE_SLVT=$(USE_SLVT) SYNC_PATTERNS=$(SYNC_PATTERNS),\
		DB_IN=$(FLOW_DIR)/2_pdn.odb DB_OUT=$(FLOW_DIR)/3_scan.odb DEF_OUT=$(FLOW_DIR)/3_scan.def \
		CHAIN_LIST=$(FLOW_DIR)/scan_chains.txt SYNC_PATTERNS="$(SYNC_PATTERNS)" \
		$(LAYOUT_RUN) flow/scan.tcl,\
		$(FLOW_DIR)/3_scan.log,$(LAYOUT_FATAL))

$(FLOW_DIR)/4_place.stamp: $(FLOW_DIR)/3_scan.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_COMMON) flow/place.tcl flow/read_constraints.tcl constraints/prach_func.sdc,\
		USE_SLVT=$(USE_SLVT),\
		DB_IN=$(FLOW_DIR)/3_scan.odb DB_OUT=$(FLOW_DIR)/4_place.odb DEF_OUT=$(FLOW_DIR)/placed.def \
		NETLIST_OUT=$(FLOW_DIR)/placed.v $(LAYOUT_RUN) flow/place.tcl,\
		$(FLOW_DIR)/4_place.log,$(LAYOUT_FATAL))
	@cat $(REPORT_DIR)/timing.txt

# CI: the flow through placement, with no unconstrained endpoint
ci-flow: $(FLOW_DIR)/4_place.stamp
	@if grep -E '$(UNCONSTRAINED)' $(REPORT_DIR)/check_setup.txt; then \
		echo "$(REPORT_DIR)/check_setup.txt: unconstrained or unclocked endpoints"; exit 1; fi
	@echo "ci-flow: passed"

# the placed netlist against the RTL
eqcheck: $(FLOW_DIR)/4_place.stamp
	$(EQUIV_CHECK)

# sign-off's early checks on the placed layout
early: $(FLOW_DIR)/4_place.stamp
	signoff run signoff/prach.toml -j $(THREADS) --early $(FLOW_DIR)/placed.def --out $(BUILD)/signoff-early

signoff-ci:
	signoff run signoff/prach.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci

# floorplan and scan targets on the placed layout
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	--floorplan $(REPORT_DIR)/floorplan.txt --counts $(SYNTH_DIR)/counts.txt \
	--chains $(FLOW_DIR)/scan_chains.txt --lef-dir $(PLATFORM_DIR)/lef \
	--sync "$(SYNC_PATTERNS)"

check-floorplan: $(FLOW_DIR)/4_place.stamp
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/placed.def

# The same check on copies of the layout broken on purpose must fail, each
# for its own reason.
BROKEN_DIR := $(BUILD)/floorplan-fails
check-floorplan-fails: $(FLOW_DIR)/4_place.stamp
	@mkdir -p $(BROKEN_DIR)
	@sed -E '0,/ fakeram7_256x256 \+ FIXED \( ([0-9]+) ([0-9]+) \) (N|FN)/s// fakeram7_256x256 + FIXED ( \1 \2 ) S/' \
		$(FLOW_DIR)/placed.def > $(BROKEN_DIR)/rotated.def
	@awk '/^ *- s_axis_tvalid \+ NET/ { pin = 1 } pin && /\+ PLACED/ { sub(/ [0-9]+ \) N ;/, " 42 ) N ;"); pin = 0 } { print }' \
		$(FLOW_DIR)/placed.def > $(BROKEN_DIR)/moved_pin.def
	@sed -E '/^0 5 /d' $(FLOW_DIR)/scan_chains.txt > $(BROKEN_DIR)/chains.txt
	@for case in rotated:orientation moved_pin:pin-side; do \
		name=$${case%%:*}; expect=$${case##*:}; \
		if $(CHECK_FLOORPLAN) --def $(BROKEN_DIR)/$$name.def > $(BROKEN_DIR)/$$name.log 2>&1; then \
			echo "$$name: the check passed a broken layout"; exit 1; fi; \
		grep -q "FAIL $$expect" $(BROKEN_DIR)/$$name.log || { \
			echo "$$name: the check failed, but not on $$expect"; cat $(BROKEN_DIR)/$$name.log; exit 1; }; \
		echo "$$name: fails on $$expect as it should"; \
	done
	@if $(CHECK_FLOORPLAN) --def $(FLOW_DIR)/placed.def --chains $(BROKEN_DIR)/chains.txt \
		> $(BROKEN_DIR)/chains.log 2>&1; then echo "chains: the check passed a broken chain list"; exit 1; fi
	@grep -q "FAIL chains" $(BROKEN_DIR)/chains.log || { cat $(BROKEN_DIR)/chains.log; exit 1; }
	@echo "chains: fails on chains as it should"

ci: signoff-ci ci-flow eqcheck early check-floorplan check-floorplan-fails

# picture of the placed layout
picture: $(FLOW_DIR)/4_place.stamp
	PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$(abspath $(FLOW_DIR))/placed.png PICTURE_WIDTH=2400 \
		$(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@ls -l $(FLOW_DIR)/placed.png

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(BUILD)/signoff-early $(BROKEN_DIR)

FORCE:
