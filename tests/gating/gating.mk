# Clock gates shut while the block is idle: the top-level testbench's runs
# with a check bound to the kit's clock gate cell

.PHONY: gate-check gate-check-fails

GATE_RTL ?= $(RTL_FILES)
GATE_DIR ?= $(OWN_DIR)/gating

# the bench's runs and clk period, as sign-off passes them
GATE_RUNS ?= $(shell python3 -c 'import json; print(" ".join(arg[6:] for entry in json.load(open("design.json"))["bench"]["plusargs"] for arg in entry.split() if arg.startswith("+test=")))')
GATE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# A run fails on the simulator's exit status, and also on the check's own
# message, so that a simulator that lets $error pass cannot hide it. Every
# run goes ahead after a failure, so that the failing gates of all runs are
# in their logs. A check that never saw the block idle asserted nothing.
gate-check:
	@mkdir -p $(GATE_DIR)
	@printf '%s\n' $(GATE_RTL) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(MACRO_MODELS) tests/tb/prach_tb.sv tests/gating/gate_check.sv > $(GATE_DIR)/files.f
	@failed=0; idle_total=0; \
	for run in $(GATE_RUNS); do \
		start=$$(date +%s); \
		$(SIM_RUN) -f $(GATE_DIR)/files.f --top prach_tb +test=$$run +period_ns=$(GATE_PERIOD) \
			> $(GATE_DIR)/$$run.log 2>&1; \
		status=$$?; \
		if grep -q 'GATE CHECK FAIL' $(GATE_DIR)/$$run.log; then status=1; fi; \
		idle=$$(sed -n 's/^GATE CHECK IDLE: \([0-9]*\) clk edges$$/\1/p' $(GATE_DIR)/$$run.log); \
		if [ -z "$$idle" ]; then echo "$$run: no idle count in the log"; idle=0; status=1; fi; \
		idle_total=$$((idle_total + idle)); \
		if ( (exit $$status); $(call sim_verdict,$(GATE_DIR)/$$run.log,BENCH PASS,gate check failed in run $$run) ); then \
			echo "$$run: passed in $$(( $$(date +%s) - start )) s, $$idle idle clk edges checked"; \
		else \
			failed=1; \
		fi; \
	done; \
	if [ $$idle_total -eq 0 ]; then echo "gate check: no run was ever idle, so no gate was checked"; failed=1; fi; \
	exit $$failed

# The same runs on a copy of the RTL whose clock gates also open whenever
# the check calls the block idle. Gates stand for load enables now, so a
# gate held open changes the function, and the runs then never reach an
# idle stretch. This copy opens every gate exactly where the check must
# see it, and leaves the rest of the run as it was until then.
# The recursive make is given the top makefile, so a copy of it works too.
GATE_FAIL_RTL := $(OWN_FAIL_DIR)/gating_rtl

gate-check-fails:
	@rm -rf $(GATE_FAIL_RTL) $(OWN_FAIL_DIR)/gating
	@mkdir -p $(GATE_FAIL_RTL)/rtl
	@cp $(RTL_FILES) $(GATE_FAIL_RTL)/rtl/
	@sed -i -E 's/\.ENA(\s*)\(enable\)/.ENA\1(enable | prach_tb.idle_state.idle)/' $(GATE_FAIL_RTL)/rtl/clock_gate.v
	@! cmp -s rtl/clock_gate.v $(GATE_FAIL_RTL)/rtl/clock_gate.v || { echo "clock_gate.v: enable not opened"; exit 1; }
	$(call expect_failure,gate-open,-f $(firstword $(MAKEFILE_LIST)) gate-check \
		GATE_RTL="$(addprefix $(GATE_FAIL_RTL)/,$(RTL_FILES))" GATE_DIR=$(OWN_FAIL_DIR)/gating,GATE CHECK FAIL: clock gate prach_tb.dut.u_gate_front)
	@# Every gate must have failed on the open copy, or some gate went unprobed.
	@# The elaborated count is held against the wrapper's instances in the RTL,
	@# which it can only exceed through generate loops.
	@in_rtl=$$(cat $(RTL_FILES) | grep -cE '^\s*clock_gate\s'); \
	gates=$$(sed -n 's/^GATE CHECK GATES: \([0-9]*\)$$/\1/p' $(OWN_FAIL_DIR)/gating/*.log | sort -n | uniq); \
	failing=$$(grep -ho 'GATE CHECK FAIL: clock gate [^ ]*' $(OWN_FAIL_DIR)/gating/*.log | sort -u | wc -l); \
	if [ "$$(echo $$gates | wc -w)" -ne 1 ]; then echo "gate-open: runs disagree on the gate count ($$gates)"; exit 1; fi; \
	if [ $$gates -lt $$in_rtl ]; then echo "gate-open: $$gates gates checked, $$in_rtl clock_gate instances in the RTL"; exit 1; fi; \
	if [ $$failing -ne $$gates ]; then echo "gate-open: only $$failing of $$gates gates failed"; exit 1; fi; \
	echo "gate-open: all $$gates gates failed ($$in_rtl clock_gate instances in the RTL)"
