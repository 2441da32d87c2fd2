# Hand-off views of one routed database, by default the leakage recovery's

HANDOFF_DB ?= $(BUILD)/eco/eco.odb
HANDOFF_DEF ?= $(BUILD)/eco/final.def
HANDOFF_NETLIST ?= $(BUILD)/eco/final.v
HANDOFF_GDS ?= $(BUILD)/eco/prach.gds
HANDOFF_SPEF_DIR ?= $(BUILD)/eco
HANDOFF_STAMPS ?= $(BUILD)/eco/eco.stamp $(BUILD)/eco/gds.stamp
HANDOFF_VT_REPORT ?= $(BUILD)/eco/reports/vt_report.txt

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SOURCE := $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_SPEF_DIR)
HANDOFF_CHECK = python3 scripts/check_views.py

.PHONY: handoff handoff-check handoff-check-fails

handoff: handoff-check $(HANDOFF_WORK)/handoff_pin_order.stamp $(HANDOFF_WORK)/handoff_lef.stamp $(HANDOFF_VT_REPORT)
	@cp $(HANDOFF_VT_REPORT) $(HANDOFF_DIR)/vt_report.txt
	@{ \
		row() { printf '%-16s %-4s %s  %s\n' "$$1" "$$2" "$$(sha256sum < $(HANDOFF_DIR)/$$1 | cut -d' ' -f1)" "$$3"; }; \
		echo "# prach hand-off views, from $(abspath $(HANDOFF_DB))"; \
		echo "# database sha256 $$(sha256sum < $(HANDOFF_DB) | cut -d' ' -f1)"; \
		echo "# file, corner, sha256, how it was written"; \
		row prach.gds all "copy of $(abspath $(HANDOFF_GDS))"; \
		row prach.v all "copy of $(abspath $(HANDOFF_NETLIST))"; \
		row prach_ss.spef ss "copy of $(abspath $(HANDOFF_SPEF_DIR))/prach_slow.spef"; \
		row prach_ff.spef ff "copy of $(abspath $(HANDOFF_SPEF_DIR))/prach_fast.spef"; \
		row prach_func.sdc all "constraints/prach_func.sdc with the clk period of the 904 ps grade"; \
		row prach_func_fast.sdc all "constraints/prach_func.sdc with the clk period of the 813.8 ps grade"; \
		row prach_shift.sdc all "copy of constraints/prach_shift.sdc"; \
		row prach.lef all "flow/views.tcl VIEW=lef on the database"; \
		row prach_ss.lib ss "flow/views.tcl VIEW=lib CORNER=slow on the database and prach_ss.spef, func mode at $(CLK_PERIOD_PS) ps, no driving cells"; \
		row prach_ff.lib ff "flow/views.tcl VIEW=lib CORNER=fast on the database and prach_ff.spef, func mode at $(CLK_PERIOD_PS) ps, no driving cells"; \
		row pin_order.txt all "scripts/pin_order.py $(abspath $(HANDOFF_DEF))"; \
		row vt_report.txt tt "copy of $(abspath $(HANDOFF_VT_REPORT))"; \
	} > $(HANDOFF_WORK)/views.txt
	@mv $(HANDOFF_WORK)/views.txt $(HANDOFF_DIR)/views.txt
	@cat $(HANDOFF_DIR)/views.txt

# GDS, netlist, parasitics and constraints as they are
$(HANDOFF_WORK)/handoff_files.stamp: $(HANDOFF_STAMPS) FORCE
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call stage,$@,$(HANDOFF_STAMPS) constraints/prach_func.sdc constraints/prach_shift.sdc,\
		$(HANDOFF_SOURCE),\
		cp $(HANDOFF_GDS) $(HANDOFF_DIR)/prach.gds && \
		cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/prach.v && \
		cp $(HANDOFF_SPEF_DIR)/prach_slow.spef $(HANDOFF_DIR)/prach_ss.spef && \
		cp $(HANDOFF_SPEF_DIR)/prach_fast.spef $(HANDOFF_DIR)/prach_ff.spef && \
		sed 's/^set clk_period .*/set clk_period 904/' constraints/prach_func.sdc > $(HANDOFF_DIR)/prach_func.sdc && \
		sed 's/^set clk_period .*/set clk_period 813.8/' constraints/prach_func.sdc > $(HANDOFF_DIR)/prach_func_fast.sdc && \
		grep -q '^set clk_period 904$$' $(HANDOFF_DIR)/prach_func.sdc && \
		grep -q '^set clk_period 813.8$$' $(HANDOFF_DIR)/prach_func_fast.sdc && \
		cp constraints/prach_shift.sdc $(HANDOFF_DIR)/,\
		$(HANDOFF_WORK)/handoff_files.log,^cp:)

$(HANDOFF_WORK)/handoff_pin_order.stamp: $(HANDOFF_STAMPS) FORCE
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call stage,$@,$(HANDOFF_STAMPS) scripts/pin_order.py,\
		$(HANDOFF_SOURCE),\
		python3 scripts/pin_order.py $(HANDOFF_DEF) --out $(HANDOFF_DIR)/pin_order.txt,\
		$(HANDOFF_WORK)/handoff_pin_order.log,^Traceback)

$(HANDOFF_WORK)/handoff_lef.stamp: $(HANDOFF_STAMPS) FORCE
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call stage,$@,$(HANDOFF_STAMPS) flow/settings.tcl flow/corners.tcl flow/views.tcl,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(HANDOFF_SOURCE),\
		DB_IN=$(HANDOFF_DB) VIEW=lef CORNER=slow VIEW_OUT=$(HANDOFF_DIR)/prach.lef \
		$(LAYOUT_RUN) flow/views.tcl,\
		$(HANDOFF_WORK)/handoff_lef.log,$(LAYOUT_FATAL))

# Timing models, one session a corner, on the parasitics handed off
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_ff := fast

$(HANDOFF_WORK)/handoff_lib_%.stamp: $(HANDOFF_WORK)/handoff_files.stamp FORCE
	$(call stage,$@,$< flow/settings.tcl flow/corners.tcl flow/views.tcl constraints/prach_func.sdc,\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(HANDOFF_SOURCE),\
		DB_IN=$(HANDOFF_DB) VIEW=lib CORNER=$(HANDOFF_CORNER_$*) SPEF_IN=$(HANDOFF_DIR)/prach_$*.spef \
		VIEW_SDC=$(HANDOFF_WORK)/views_$*.sdc VIEW_OUT=$(HANDOFF_DIR)/prach_$*.lib \
		$(LAYOUT_RUN) flow/views.tcl,\
		$(HANDOFF_WORK)/handoff_lib_$*.log,$(LAYOUT_FATAL))

# A fast view written with the slow corner also loaded, or the slow view
# copied over it, shows the slow clock-to-output or period. The old
# manifest is removed first, so that a failed check leaves none behind.
handoff-check: $(HANDOFF_WORK)/handoff_lib_ss.stamp $(HANDOFF_WORK)/handoff_lib_ff.stamp
	@rm -f $(HANDOFF_DIR)/views.txt
	@$(HANDOFF_CHECK) --slow $(HANDOFF_DIR)/prach_ss.lib --fast $(HANDOFF_DIR)/prach_ff.lib \
		> $(HANDOFF_WORK)/check_views.txt 2>&1; \
	status=$$?; cat $(HANDOFF_WORK)/check_views.txt; exit $$status

# The same check with the slow view given as the fast one must fail.
handoff-check-fails: $(HANDOFF_WORK)/handoff_lib_ss.stamp
	@mkdir -p $(HANDOFF_WORK)/fails
	@cp $(HANDOFF_DIR)/prach_ss.lib $(HANDOFF_WORK)/fails/prach_ff.lib
	@if $(HANDOFF_CHECK) --slow $(HANDOFF_DIR)/prach_ss.lib --fast $(HANDOFF_WORK)/fails/prach_ff.lib \
		> $(HANDOFF_WORK)/fails/check_views.txt 2>&1; then \
		cat $(HANDOFF_WORK)/fails/check_views.txt; echo "handoff-check-fails: the check passed a slow view as the fast one"; exit 1; fi
	@grep -q '^check views: FAIL m_axis_tdata clock to output' $(HANDOFF_WORK)/fails/check_views.txt || { \
		cat $(HANDOFF_WORK)/fails/check_views.txt; echo "handoff-check-fails: the check failed for another reason"; exit 1; }
	@grep '^check views: FAIL' $(HANDOFF_WORK)/fails/check_views.txt
	@echo "handoff-check-fails: fails as it should"
