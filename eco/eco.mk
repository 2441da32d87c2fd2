# Leakage recovery on the closure's routed database, its GDS and Vt-mix report

ECO_DIR := $(BUILD)/eco
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_INPUTS := flow/settings.tcl flow/corners.tcl constraints/prach_func.sdc constraints/prach_shift.sdc \
	eco/recover.tcl

.PHONY: eco eco-gds vt-report

eco: $(ECO_DIR)/eco.stamp
eco-gds: $(ECO_DIR)/gds.stamp
vt-report: $(ECO_REPORT_DIR)/vt_report.txt

# The closure's database and parasitics are only read, and stay the
# frozen start that sign-off compares the recovery with.
$(ECO_DIR)/eco.stamp: $(FLOW_DIR)/7_finish.stamp FORCE
	@mkdir -p $(ECO_REPORT_DIR)
	$(call stage,$@,$< $(ECO_INPUTS),\
		USE_SLVT=$(USE_SLVT) CLK_PERIOD_PS=$(CLK_PERIOD_PS),\
		DB_IN=$(FLOW_DIR)/7_finish.odb DB_OUT=$(ECO_DIR)/eco.odb FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) \
		$(LAYOUT_RUN) eco/recover.tcl,\
		$(ECO_DIR)/eco.log,$(LAYOUT_FATAL))
	@cat $(ECO_REPORT_DIR)/passes.txt $(ECO_REPORT_DIR)/timing.txt

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/eco.stamp FORCE
	$(call stage,$@,$< flow/gds.py,,\
		GDS_DEF=$(ECO_DIR)/final.def GDS_OUT=$(ECO_DIR)/prach.gds GDS_TOP=prach \
		GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY="fake.*" \
		$(GDS_RUN) flow/gds.py,\
		$(ECO_DIR)/gds.log,$(GDS_FATAL))

$(ECO_REPORT_DIR)/vt_report.txt: $(ECO_DIR)/eco.stamp scripts/vt_report.py
	python3 scripts/vt_report.py --netlist $(ECO_DIR)/final.v --closure $(FLOW_DIR)/final.v \
		--reports $(ECO_REPORT_DIR) --out $@
