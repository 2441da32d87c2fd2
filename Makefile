# PRACH detector: synthesis, layout and checks

# spatial transform multiply-accumulates a cycle: 8 or 4
SPATIAL_MACS ?= 4
THREADS ?= 8

# checks that one sign-off run makes side by side
SIGNOFF_JOBS ?= 6
USE_SLVT ?= 0

# clk period in ps that the layout is built against: the faster grade's.
# The same layout signs off at 904 ps as well.
CLK_PERIOD_PS ?= 813.8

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

export THREADS USE_SLVT CLK_PERIOD_PS PLATFORM_DIR REPORT_DIR

# the included files' first targets must not become the default
.DEFAULT_GOAL := all

include tools/flow.mk
include eco/eco.mk
include eco/metal.mk
include flow/handoff.mk

.PHONY: all synth floorplan pdn scan place ci ci-flow equivalence early early-fast signoff-ci-fast unit-tests \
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
		SPATIAL_MACS=$(SPATIAL_MACS) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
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
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN= NETLIST=$(SYNTH_DIR)/prach.v DB_OUT=$(FLOW_DIR)/1_floorplan.odb \
		DEF_OUT=$(FLOW_DIR)/1_floorplan.def $(LAYOUT_RUN) flow/floorplan.tcl,\
		$(FLOW_DIR)/1_floorplan.log,$(LAYOUT_FATAL))

$(FLOW_DIR)/2_pdn.stamp: $(FLOW_DIR)/1_floorplan.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_COMMON) flow/pdn.tcl,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN=$(FLOW_DIR)/1_floorplan.odb DB_OUT=$(FLOW_DIR)/2_pdn.odb \
		DEF_OUT=$(FLOW_DIR)/2_pdn.def $(LAYOUT_RUN) flow/pdn.tcl,\
		$(FLOW_DIR)/2_pdn.log,$(LAYOUT_FATAL))

$(FLOW_DIR)/3_scan.stamp: $(FLOW_DIR)/2_pdn.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_COMMON) flow/scan.tcl,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS) SYNC_PATTERNS=$(SYNC_PATTERNS),\
		DB_IN=$(FLOW_DIR)/2_pdn.odb DB_OUT=$(FLOW_DIR)/3_scan.odb DEF_OUT=$(FLOW_DIR)/3_scan.def \
		CHAIN_LIST=$(FLOW_DIR)/scan_chains.txt SYNC_PATTERNS="$(SYNC_PATTERNS)" \
		$(LAYOUT_RUN) flow/scan.tcl,\
		$(FLOW_DIR)/3_scan.log,$(LAYOUT_FATAL))

$(FLOW_DIR)/4_place.stamp: $(FLOW_DIR)/3_scan.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl flow/read_constraints.tcl constraints/prach_func.sdc,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN=$(FLOW_DIR)/3_scan.odb DB_OUT=$(FLOW_DIR)/4_place.odb DEF_OUT=$(FLOW_DIR)/placed.def \
		NETLIST_OUT=$(FLOW_DIR)/placed.v $(LAYOUT_RUN) flow/place.tcl,\
		$(FLOW_DIR)/4_place.log,$(LAYOUT_FATAL))
	@cat $(REPORT_DIR)/timing.txt

# layout stages from the clock tree on, with both corners loaded
.PHONY: cts route finish gds views picture-final signoff-full signoff-vt signoff-fast signoff-fast-vt signoff pin-order

LAYOUT_CORNERS := flow/settings.tcl flow/corners.tcl flow/read_constraints.tcl constraints/prach_func.sdc \
	flow/timing_report.tcl

cts: $(FLOW_DIR)/5_cts.stamp
route: $(FLOW_DIR)/6_route.stamp
finish: $(FLOW_DIR)/7_finish.stamp
gds: $(FLOW_DIR)/8_gds.stamp
views: $(FLOW_DIR)/9_views.stamp

$(FLOW_DIR)/5_cts.stamp: $(FLOW_DIR)/4_place.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_CORNERS) flow/cts.tcl flow/clock_report.tcl flow/port_registers.tcl flow/gate_report.tcl,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN=$(FLOW_DIR)/4_place.odb DB_OUT=$(FLOW_DIR)/5_cts.odb DEF_OUT=$(FLOW_DIR)/5_cts.def \
		CHAIN_LIST=$(FLOW_DIR)/scan_chains.txt CHAIN_LIST_CTS=$(FLOW_DIR)/scan_chains_cts.txt \
		$(LAYOUT_RUN) flow/cts.tcl,\
		$(FLOW_DIR)/5_cts.log,$(LAYOUT_FATAL))
	@cat $(REPORT_DIR)/timing_cts.txt

$(FLOW_DIR)/6_route.stamp: $(FLOW_DIR)/5_cts.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_CORNERS) flow/route.tcl,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN=$(FLOW_DIR)/5_cts.odb DB_OUT=$(FLOW_DIR)/6_route.odb DEF_OUT=$(FLOW_DIR)/6_route.def \
		$(LAYOUT_RUN) flow/route.tcl,\
		$(FLOW_DIR)/6_route.log,$(LAYOUT_FATAL))

$(FLOW_DIR)/7_finish.stamp: $(FLOW_DIR)/6_route.stamp FORCE
	$(call stage,$@,$< $(LAYOUT_CORNERS) flow/finish.tcl flow/clock_report.tcl flow/port_registers.tcl flow/gate_report.tcl,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN=$(FLOW_DIR)/6_route.odb DB_OUT=$(FLOW_DIR)/7_finish.odb FLOW_DIR=$(FLOW_DIR) \
		$(LAYOUT_RUN) flow/finish.tcl,\
		$(FLOW_DIR)/7_finish.log,$(LAYOUT_FATAL))
	@cat $(REPORT_DIR)/timing_final.txt

# The GDS merge reads the kit's cell layouts by name. The macros have
# none and stay empty, as black boxes.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/8_gds.stamp: $(FLOW_DIR)/7_finish.stamp FORCE
	$(call stage,$@,$< flow/gds.py,,\
		GDS_DEF=$(FLOW_DIR)/final.def GDS_OUT=$(FLOW_DIR)/prach.gds GDS_TOP=prach \
		GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY="fake.*" \
		$(GDS_RUN) flow/gds.py,\
		$(FLOW_DIR)/8_gds.log,$(GDS_FATAL))

# Each view is written in a session with only its own corner loaded.
$(FLOW_DIR)/9_views.stamp: $(FLOW_DIR)/7_finish.stamp FORCE
	$(call stage,$@,$< flow/settings.tcl flow/corners.tcl flow/views.tcl constraints/prach_func.sdc,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN=$(FLOW_DIR)/7_finish.odb FLOW_DIR=$(FLOW_DIR) \
		VIEW=lef CORNER=slow $(LAYOUT_RUN) flow/views.tcl && \
		DB_IN=$(FLOW_DIR)/7_finish.odb FLOW_DIR=$(FLOW_DIR) \
		VIEW=slow CORNER=slow $(LAYOUT_RUN) flow/views.tcl && \
		DB_IN=$(FLOW_DIR)/7_finish.odb FLOW_DIR=$(FLOW_DIR) \
		VIEW=fast CORNER=fast $(LAYOUT_RUN) flow/views.tcl,\
		$(FLOW_DIR)/9_views.log,$(LAYOUT_FATAL))

picture-final: $(FLOW_DIR)/7_finish.stamp
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(abspath $(FLOW_DIR))/final.png PICTURE_WIDTH=2400 \
		$(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1
	@ls -l $(FLOW_DIR)/final.png

# picture of the recovered layout with the spare clusters highlighted
.PHONY: picture-spares
picture-spares: $(ECO_DIR)/eco.stamp
	PICTURE_SPARES=1 PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(abspath $(ECO_DIR))/spares.png PICTURE_WIDTH=1600 \
		$(PICTURE_RUN) flow/picture.tcl > $(ECO_DIR)/picture_spares.log 2>&1
	@ls -l $(ECO_DIR)/spares.png

# every sign-off check on the final layout of this build folder
signoff-full: $(FLOW_DIR)/8_gds.stamp
	signoff run signoff/prach.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff $(RECORD) $(RELEASE)

# every sign-off check on the leakage recovery of this build folder
signoff-vt: $(ECO_DIR)/gds.stamp
	signoff run signoff/prach_vt.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff-vt $(RECORD) $(RELEASE)

# the same two layouts at the faster grade's 813.8 ps
signoff-fast: $(FLOW_DIR)/8_gds.stamp
	signoff run signoff/prach_fast.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff-fast $(RECORD) $(RELEASE)

signoff-fast-vt: $(ECO_DIR)/gds.stamp
	signoff run signoff/prach_fast_vt.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff-fast-vt $(RECORD) $(RELEASE)

# hold-repair cells of the final layout by the pin class they feed, beside
# the layouts named in HOLD_AGAINST (netlists or DEFs of earlier runs)
.PHONY: hold-cells
hold-cells: $(FLOW_DIR)/7_finish.stamp
	@python3 scripts/hold_cells.py --macros "$(MACROS)" $(HOLD_AGAINST) $(FLOW_DIR)/final.v

# port registers' clock arrival against the mean at SS, and the lag
# buffers by gate, on the final layout
.PHONY: port-arrivals
port-arrivals: $(FLOW_DIR)/7_finish.stamp
	env CORNER=slow DB_IN=$(FLOW_DIR)/7_finish.odb SPEF_IN=$(FLOW_DIR)/prach_slow.spef \
		PORT_OUT=$(REPORT_DIR)/port_arrivals.txt $(LAYOUT_RUN) flow/port_arrivals.tcl \
		> $(REPORT_DIR)/port_arrivals.log 2>&1 || { tail -20 $(REPORT_DIR)/port_arrivals.log; exit 1; }
	@if grep -E '$(LAYOUT_FATAL)' $(REPORT_DIR)/port_arrivals.log; then \
		echo "port-arrivals: fatal messages above"; exit 1; fi
	@grep -v ' port ' $(REPORT_DIR)/port_arrivals.txt
	@grep ' port ' $(REPORT_DIR)/port_arrivals.txt | head -5

# Fan-in cone of a register's data pin in the synthesized netlist and in
# each stage's layout, REGISTER=NAME; a name with * gives a table of several.
# It reads the build folder as it stands and has no stage as a
# prerequisite, so that a folder built by other scripts is not rebuilt.
CONE_LAYOUTS ?= $(SYNTH_DIR)/prach.v $(FLOW_DIR)/3_scan.def $(FLOW_DIR)/placed.def $(FLOW_DIR)/5_cts.def \
	$(FLOW_DIR)/6_route.def $(FLOW_DIR)/final.def

.PHONY: register-cone
register-cone:
	@test -n '$(REGISTER)' || { echo "register-cone: give REGISTER=NAME"; exit 1; }
	@python3 scripts/register_cone.py $(CONE_LAYOUTS) --register '$(REGISTER)' --lef $(GDS_LEFS) $(CONE_OPTIONS)

# pin order along each edge, for the neighbors
pin-order: $(FLOW_DIR)/7_finish.stamp
	python3 scripts/pin_order.py $(FLOW_DIR)/final.def --out $(FLOW_DIR)/pin_order.txt

# The whole sign-off: the closure layout to GDS and views, its leakage
# recovery and the hand-off views of that, the sign-off command on both
# at both speed grades, and the project's own checks on both. Every part
# runs, and any failing fails it. RELEASE=--release applies the release
# bars.
signoff: $(FLOW_DIR)/8_gds.stamp $(FLOW_DIR)/9_views.stamp pin-order $(ECO_DIR)/gds.stamp
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory vt-report || status=1; \
	$(MAKE) --no-print-directory signoff-full || status=1; \
	$(MAKE) --no-print-directory signoff-vt || status=1; \
	$(MAKE) --no-print-directory signoff-fast || status=1; \
	$(MAKE) --no-print-directory signoff-fast-vt || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-vt || status=1; \
	exit $$status

# Further draws of the DRC deck's windows on the recovered layout, each in
# its own folder, and the share of the die that the default draw and these
# covered together
DRC_SEEDS ?= 11 12 13 14
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: drc-draws
drc-draws: $(ECO_DIR)/gds.stamp
	@status=0; for seed in $(DRC_SEEDS); do \
		signoff run signoff/prach_vt.toml -j $(THREADS) -D build=$(BUILD) --only drc --seed $$seed \
			--out $(BUILD)/drc-seed-$$seed > $(BUILD)/drc-seed-$$seed.log 2>&1 || status=1; \
		echo "seed $$seed: $$(grep -E '^(PASS|FAIL) +drc' $(BUILD)/drc-seed-$$seed.log)"; \
	done; \
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --die $$(awk '/^die_um/ { print $$2, $$3 }' $(REPORT_DIR)/floorplan.txt) \
		$(BUILD)/signoff-vt/drc $(addprefix $(BUILD)/drc-seed-,$(addsuffix /drc,$(DRC_SEEDS))) || status=1; \
	exit $$status

# The flow's static drop analysis on the flow's and on sign-off's basis,
# with the workload's power from the last sign-off run (run record IR1)
IR_DIR := $(BUILD)/ir

.PHONY: ir-compare
ir-compare: $(FLOW_DIR)/7_finish.stamp
	@test -f $(BUILD)/signoff/power/instances.tsv || { echo "ir-compare: needs the workload's power from make signoff"; exit 1; }
	@mkdir -p $(IR_DIR)
	@DB_IN=$(FLOW_DIR)/7_finish.odb SPEF_IN=$(FLOW_DIR)/prach_slow.spef SIGNOFF_DIR=$(BUILD)/signoff \
		REPORT_DIR=$(IR_DIR) $(LAYOUT_RUN) flow/ir_compare.tcl > $(IR_DIR)/ir_compare.log 2>&1 \
		|| { tail -30 $(IR_DIR)/ir_compare.log; echo "$(IR_DIR)/ir_compare.log: failed"; exit 1; }
	@if grep -E '$(LAYOUT_FATAL)' $(IR_DIR)/ir_compare.log; then echo "$(IR_DIR)/ir_compare.log: fatal messages above"; exit 1; fi
	@cat $(IR_DIR)/ir_summary.txt

# Setup slack of the recovered layout at SS on the flow's extraction and on
# the sign-off command's (from make signoff-fast-vt), endpoint by endpoint:
# what the recovery's guard band has to cover
EXTRACTION_DIR := $(BUILD)/extraction
ENDPOINT_RUN = env CORNER=slow DB_IN=$(ECO_DIR)/eco.odb $(LAYOUT_RUN) flow/endpoint_report.tcl

.PHONY: extraction-compare
extraction-compare: $(ECO_DIR)/eco.stamp
	@test -f $(BUILD)/signoff-fast-vt/parasitics/SS.spef || { \
		echo "extraction-compare: needs sign-off's parasitics from make signoff-fast-vt"; exit 1; }
	@mkdir -p $(EXTRACTION_DIR)
	SPEF_IN=$(ECO_DIR)/prach_slow.spef SLACK_MAX=60 ENDPOINT_OUT=$(EXTRACTION_DIR)/flow.txt \
		$(ENDPOINT_RUN) > $(EXTRACTION_DIR)/flow.log 2>&1
	SPEF_IN=$(BUILD)/signoff-fast-vt/parasitics/SS.spef SLACK_MAX=30 ENDPOINT_OUT=$(EXTRACTION_DIR)/signoff.txt \
		$(ENDPOINT_RUN) > $(EXTRACTION_DIR)/signoff.log 2>&1
	@if grep -E '$(LAYOUT_FATAL)' $(EXTRACTION_DIR)/flow.log $(EXTRACTION_DIR)/signoff.log; then \
		echo "extraction-compare: fatal messages above"; exit 1; fi
	python3 scripts/extraction_compare.py --band 10 $(EXTRACTION_DIR)/flow.txt $(EXTRACTION_DIR)/signoff.txt

# CI: the flow through placement, with no unconstrained endpoint
ci-flow: $(FLOW_DIR)/4_place.stamp
	@if grep -E '$(UNCONSTRAINED)' $(REPORT_DIR)/check_setup.txt; then \
		echo "$(REPORT_DIR)/check_setup.txt: unconstrained or unclocked endpoints"; exit 1; fi
	@echo "ci-flow: passed"

# the placed netlist against the RTL
equivalence: $(FLOW_DIR)/4_place.stamp
	$(EQUIV_CHECK)

# sign-off's early checks on the placed layout
early: $(FLOW_DIR)/4_place.stamp
	signoff run signoff/prach.toml -j $(THREADS) --early $(FLOW_DIR)/placed.def --out $(BUILD)/signoff-early

early-fast: $(FLOW_DIR)/4_place.stamp
	signoff run signoff/prach_fast.toml -j $(THREADS) --early $(FLOW_DIR)/placed.def --out $(BUILD)/signoff-early-fast

signoff-ci:
	signoff run signoff/prach.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# the testbench again at the faster grade's period
signoff-ci-fast:
	signoff run signoff/prach_fast.toml -j $(THREADS) --only design,bench --out $(BUILD)/signoff-ci-fast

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
	@awk '/^ *- s_axis_tvalid \+ NET/ { pin = 1 } pin && /\+ (PLACED|FIXED)/ { sub(/ [0-9]+ \) N ;/, " 42 ) N ;"); pin = 0 } { print }' \
		$(FLOW_DIR)/placed.def > $(BROKEN_DIR)/moved_pin.def
	@awk 'NR == FNR { if (/^ *- s_axis_tdata\[[34]\] \+ NET/) bit = $$2; \
		else if (bit != "" && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) && /(PLACED|FIXED)/) { at[bit] = substr($$0, RSTART, RLENGTH); bit = "" } next } \
		/^ *- s_axis_tdata\[[34]\] \+ NET/ { bit = ($$2 == "s_axis_tdata[3]") ? "s_axis_tdata[4]" : "s_axis_tdata[3]" } \
		bit != "" && /(PLACED|FIXED)/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, at[bit]); bit = "" } { print }' \
		$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.def > $(BROKEN_DIR)/swapped_pins.def
	@# Half the M5 strap pitch east leaves the 64 x 64 register file under one
	@# strap of each rail, since its window for two is narrower than that.
	@# The DEF's units are 1 nm.
	@half_pitch=$$(awk '/^set m5_strap / { gsub(/[{}]/, ""); print $$5 * 500 }' flow/settings.tcl); \
	awk -v shift=$$half_pitch '$$3 == "fakeregfile_64x64" && $$5 == "FIXED" { $$7 += shift } { print }' \
		$(FLOW_DIR)/placed.def > $(BROKEN_DIR)/moved_file.def
	@! cmp -s $(FLOW_DIR)/placed.def $(BROKEN_DIR)/moved_file.def || { echo "moved_file.def: no register file moved"; exit 1; }
	@sed -E '/^0 5 /d' $(FLOW_DIR)/scan_chains.txt > $(BROKEN_DIR)/chains.txt
	@for case in rotated:orientation moved_pin:pin-side swapped_pins:pin-order moved_file:straps; do \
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

# every CI step in turn, with a pass and fail count at the end
ci:
	scripts/ci.sh

unit-tests:
	scripts/unit_tests.sh $(BUILD)/unit

# picture of the placed layout, the floorplan as built with its pin spans
picture: $(FLOW_DIR)/4_place.stamp
	PICTURE_FLOORPLAN=1 PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$(abspath $(FLOW_DIR))/placed.png PICTURE_WIDTH=1600 \
		$(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@ls -l $(FLOW_DIR)/placed.png

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(BUILD)/signoff-early $(BUILD)/signoff-early-fast $(BROKEN_DIR) $(HANDOFF_DIR) $(HANDOFF_WORK)

FORCE:

# The project's own checks, on what the flow has left in this build
# folder: a scan shift through every chain of the final netlist, the
# four-state reset check of the RTL and of the final netlist, the
# threshold mix, the clock gates shut while the block is idle, and the
# spare cells. They build nothing, and a missing input fails them.
.PHONY: scan-shift xcheck vt-mix vt-mix-recovered own-checks own-checks-vt own-checks-fail

OWN_DIR := $(abspath $(BUILD))/own

# A simulation passes on exit status 0 with the bench's pass line in its
# log, and shows its first findings otherwise.
# $(call sim_verdict,log,pass line,message)
define sim_verdict
	if [ $$? -eq 0 ] && grep -q '^$(2)$$' $(1); then tail -n 2 $(1); \
	else head -n 12 $(1); echo "..."; tail -n 3 $(1); echo "$(1): $(3)"; exit 1; fi
endef

MACRO_MODELS := $(foreach macro,$(MACROS),tests/models/$(macro).v)

SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains_cts.txt
SCAN_DIR ?= $(OWN_DIR)/scan

scan-shift:
	@python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
		--kit-models $(PLATFORM_DIR)/verilog/stdcell --macro-models $(MACRO_MODELS) \
		--bench tests/scan/scan_shift_tb.sv --out $(SCAN_DIR)
	@cd $(SCAN_DIR) && $(SIM_RUN) $(SIM_GATES) -f files.f --top scan_shift_tb > sim.log 2>&1; \
	$(call sim_verdict,$(SCAN_DIR)/sim.log,SCAN SHIFT PASS,scan shift failed)

# The RTL with the kit's model of its clock gate cell
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_DIR ?= $(OWN_DIR)/xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_RTL) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(MACRO_MODELS) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(SIM_RUN) -f $(XCHECK_DIR)/files.f --top xcheck_tb > $(XCHECK_DIR)/sim.log 2>&1; \
	$(call sim_verdict,$(XCHECK_DIR)/sim.log,XCHECK PASS,four-state reset check failed)

VT_LAYOUT ?= $(FLOW_DIR)/final.v
VT_REPORT ?= $(REPORT_DIR)/vt_mix.txt
VT_MIX = python3 scripts/vt_mix.py --layout $(VT_LAYOUT) --macros $(MACROS) --report $(VT_REPORT)

vt-mix:
	@$(VT_MIX)

# after the leakage recovery, the RVT share too
vt-mix-recovered:
	@$(VT_MIX) --after-recovery

own-checks: scan-shift xcheck xcheck-netlist vt-mix gate-check spare-check

# The same checks on the leakage recovery's netlist, with the RVT share
# that the recovery must reach
OWN_VT_DIR := $(OWN_DIR)/recovered

own-checks-vt: $(ECO_DIR)/eco.stamp
	@status=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=$(OWN_VT_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_DIR)/final.v \
		XCHECK_NETLIST_DIR=$(OWN_VT_DIR)/xcheck_netlist || status=1; \
	$(MAKE) --no-print-directory vt-mix-recovered VT_LAYOUT=$(ECO_DIR)/final.v \
		VT_REPORT=$(ECO_REPORT_DIR)/vt_mix.txt || status=1; \
	$(MAKE) --no-print-directory spare-check-recovered || status=1; \
	exit $$status

# Each script on inputs broken on purpose must fail, with its own message.
OWN_FAIL_DIR := $(OWN_DIR)/fails
BROKEN_CHAINS := $(OWN_FAIL_DIR)/chains

# $(call expect_failure,case,make arguments,message)
define expect_failure
	@if $(MAKE) --no-print-directory $(2) > $(OWN_FAIL_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -qE '$(3)' $(OWN_FAIL_DIR)/$(1).log || { tail -n 20 $(OWN_FAIL_DIR)/$(1).log; \
		echo "$(1): the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): fails as it should: $$(grep -m1 -E '$(3)' $(OWN_FAIL_DIR)/$(1).log)"
endef

own-checks-fail:
	@rm -rf $(OWN_FAIL_DIR)
	@mkdir -p $(BROKEN_CHAINS) $(OWN_FAIL_DIR)/rtl

	@# chain list: a flop left out, a flop moved to the end of another chain,
	@# two neighbours swapped
	@awk '!($$1 == 3 && $$2 == 1000) { if ($$1 == 3 && $$2 > 1000) $$2 = $$2 - 1; print }' \
		$(SCAN_CHAINS) > $(BROKEN_CHAINS)/removed.txt
	@awk '$$1 == 3 && $$2 == 1000 { moved = $$3; next } $$1 == 3 && $$2 > 1000 { $$2 = $$2 - 1 } \
		$$1 == 4 { chain_4_flops++ } { print } END { print 4, chain_4_flops, moved, "clk" }' \
		$(SCAN_CHAINS) > $(BROKEN_CHAINS)/moved.txt
	@awk 'NR == FNR { if ($$1 == 2 && $$2 == 500) first = $$3; if ($$1 == 2 && $$2 == 501) second = $$3; next } \
		$$1 == 2 && $$2 == 500 { $$3 = second } $$1 == 2 && $$2 == 501 { $$3 = first } { print }' \
		$(SCAN_CHAINS) $(SCAN_CHAINS) > $(BROKEN_CHAINS)/swapped.txt
	$(call expect_failure,chain-removed,scan-shift SCAN_CHAINS=$(BROKEN_CHAINS)/removed.txt \
		SCAN_DIR=$(OWN_FAIL_DIR)/removed,scan shift: FAIL .* on no chain)
	$(call expect_failure,chain-moved,scan-shift SCAN_CHAINS=$(BROKEN_CHAINS)/moved.txt \
		SCAN_DIR=$(OWN_FAIL_DIR)/moved,SCAN SHIFT FAIL)
	$(call expect_failure,chain-swapped,scan-shift SCAN_CHAINS=$(BROKEN_CHAINS)/swapped.txt \
		SCAN_DIR=$(OWN_FAIL_DIR)/swapped,SCAN SHIFT FAIL)

	@# netlist: the scan input of chain 5's flop 900 tied low
	@name=$$(awk '$$1 == 5 && $$2 == 900 { gsub(/\\/, "", $$3); print $$3 }' $(SCAN_CHAINS)) \
		awk 'index($$0, "\\" ENVIRON["name"] " ") { hit = 1 } hit && sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") { hit = 0 } \
		{ print }' $(SCAN_NETLIST) > $(OWN_FAIL_DIR)/broken.v
	@! cmp -s $(SCAN_NETLIST) $(OWN_FAIL_DIR)/broken.v || { echo "broken.v: the scan input was not found"; exit 1; }
	$(call expect_failure,netlist-broken,scan-shift SCAN_NETLIST=$(OWN_FAIL_DIR)/broken.v \
		SCAN_DIR=$(OWN_FAIL_DIR)/broken,SCAN SHIFT FAIL)

	@# RTL: the report port's valid register without its reset
	@cp $(RTL_FILES) $(OWN_FAIL_DIR)/rtl/
	@sed -i '0,/out_valid <= 1.b0;/{/out_valid <= 1.b0;/d}' $(OWN_FAIL_DIR)/rtl/prach_report.v
	@! cmp -s rtl/prach_report.v $(OWN_FAIL_DIR)/rtl/prach_report.v || { echo "prach_report.v: no reset removed"; exit 1; }
	$(call expect_failure,rtl-unreset,xcheck XCHECK_RTL="$(addprefix $(OWN_FAIL_DIR)/,$(RTL_FILES))" \
		XCHECK_DIR=$(OWN_FAIL_DIR)/xcheck,XCHECK FAIL)

	@# netlist: every RVT cell renamed to SLVT, and to LVT for the recovery
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' $(VT_LAYOUT) > $(OWN_FAIL_DIR)/slvt.v
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/' $(VT_LAYOUT) > $(OWN_FAIL_DIR)/lvt.v
	$(call expect_failure,vt-slvt,vt-mix VT_LAYOUT=$(OWN_FAIL_DIR)/slvt.v \
		VT_REPORT=$(OWN_FAIL_DIR)/vt_slvt.txt,FAIL SLVT share)
	$(call expect_failure,vt-rvt,vt-mix-recovered VT_LAYOUT=$(OWN_FAIL_DIR)/lvt.v \
		VT_REPORT=$(OWN_FAIL_DIR)/vt_lvt.txt,FAIL RVT share)
	@$(MAKE) --no-print-directory gate-check-fails
	@$(MAKE) --no-print-directory xcheck-netlist-fails
	@$(MAKE) --no-print-directory spare-check-fails

include tests/gating/gating.mk
include tests/xcheck/netlist.mk
include scripts/spares.mk
