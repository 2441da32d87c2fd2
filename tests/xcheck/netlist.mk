# Four-state reset check of a layout netlist, included by the Makefile

.PHONY: xcheck-netlist xcheck-netlist-fails

XCHECK_NETLIST ?= $(FLOW_DIR)/final.v
XCHECK_NETLIST_DIR ?= $(OWN_DIR)/xcheck_netlist
MAIN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# The header ahead of the bench makes it probe the clock gate cells.
xcheck-netlist:
	@mkdir -p $(XCHECK_NETLIST_DIR)
	@echo '`define GATE_NETLIST' > $(XCHECK_NETLIST_DIR)/gate_netlist.svh
	@python3 scripts/scan_shift.py --models-only --netlist $(XCHECK_NETLIST) \
		--kit-models $(PLATFORM_DIR)/verilog/stdcell --macro-models $(MACRO_MODELS) \
		--bench $(XCHECK_NETLIST_DIR)/gate_netlist.svh tests/xcheck/xcheck_tb.sv --out $(XCHECK_NETLIST_DIR)
	@cd $(XCHECK_NETLIST_DIR) && $(SIM_RUN) $(SIM_GATES) -f files.f --top xcheck_tb > sim.log 2>&1; \
	$(call sim_verdict,$(XCHECK_NETLIST_DIR)/sim.log,XCHECK PASS,four-state reset check of the netlist failed)

# Ties inactive every input of the named registers' next-state logic that
# comes from the compute reset flop through buffers and inverters, and
# lists those inputs in the file named by report. The compute reset is
# reset_stage[1], high while asserted. Reads the netlist twice.
define UNRESET_AWK
function source(net) {
	inversions = 0
	while ((net in driver) && type[driver[net]] ~ /^(BUF|INV|HB)/) {
		inversions += (type[driver[net]] ~ /^INV/)
		net = pin[driver[net], "A"]
	}
	return driver[net]
}

/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ && $$1 !~ /^(module|input|output|inout|wire|assign)$$/ {
	name = $$2
	if (NR == FNR)
		type[name] = $$1
}

NR == FNR {
	line = $$0
	while (match(line, /\.[A-Za-z0-9_]+\([^)]*\)/)) {
		port = substr(line, RSTART + 1, RLENGTH - 2)
		line = substr(line, RSTART + RLENGTH)
		net = substr(port, index(port, "(") + 1)
		gsub(/ /, "", net)
		port = substr(port, 1, index(port, "(") - 1)
		pin[name, port] = net
		if (port ~ /^(Y|QN|SN|CON|GCLK|H|L)$$/)
			driver[net] = name
		else
			inputs[name] = inputs[name] " " port
	}
	next
}

FNR == 1 {
	for (flop in type)
		if (index(flop, "\\" registers) == 1)
			queue[++last] = pin[flop, "D"]
	for (head = 1; head <= last; head++) {
		gate = driver[queue[head]]
		if (gate == "" || visited[gate]++ || type[gate] ~ /^(SDF|DFF|ICG|fake)/)
			continue
		count = split(inputs[gate], ports, " ")
		for (i = 1; i <= count; i++) {
			net = pin[gate, ports[i]]
			start = source(net)
			if (index(start, "\\" reset) == 1 && pin[start, "QN"] != "") {
				tied[gate] = tied[gate] " " ports[i]
				level[gate, ports[i]] = inversions % 2 ? "1'b0" : "1'b1"
				print gate, ports[i], net, level[gate, ports[i]] > report
			} else if (!queued[net]++)
				queue[++last] = net
		}
	}
}

name in tied {
	count = split(tied[name], ports, " ")
	for (i = 1; i <= count; i++)
		sub("\\." ports[i] "\\([^)]*\\)", "." ports[i] "(" level[name, ports[i]] ")")
}

{
	print
}
endef
export UNRESET_AWK

# The netlist with the report port's output register left without reset
# must fail. The valid flop alone is not enough: in the gates it clears
# itself by the fourth clk edge of reset, as m_axis_tready is high, and only
# the RTL keeps it unknown.
UNRESET_DIR = $(OWN_DIR)/xcheck_netlist_fails
UNRESET_REGISTERS = u_report.out_

xcheck-netlist-fails:
	@mkdir -p $(UNRESET_DIR)
	@rm -f $(UNRESET_DIR)/unreset_inputs.txt
	@awk -v registers='$(UNRESET_REGISTERS)' -v reset='reset_stage[1]$$' -v report=$(UNRESET_DIR)/unreset_inputs.txt \
		"$$UNRESET_AWK" $(XCHECK_NETLIST) $(XCHECK_NETLIST) > $(UNRESET_DIR)/unreset.v
	@! cmp -s $(XCHECK_NETLIST) $(UNRESET_DIR)/unreset.v || { echo "unreset.v: no reset input found"; exit 1; }
	@echo "unreset.v: $$(wc -l < $(UNRESET_DIR)/unreset_inputs.txt) reset inputs of $(UNRESET_REGISTERS)* tied inactive"
	@if $(MAKE) --no-print-directory -f $(MAIN_MAKEFILE) xcheck-netlist XCHECK_NETLIST=$(UNRESET_DIR)/unreset.v \
		XCHECK_NETLIST_DIR=$(UNRESET_DIR)/xcheck_netlist > $(UNRESET_DIR)/netlist-unreset.log 2>&1; then \
		echo "netlist-unreset: the check passed a bad input"; exit 1; fi
	@grep -q 'XCHECK FAIL' $(UNRESET_DIR)/netlist-unreset.log || { tail -n 20 $(UNRESET_DIR)/netlist-unreset.log; \
		echo "netlist-unreset: the check failed, but not with XCHECK FAIL"; exit 1; }
	@echo "netlist-unreset: fails as it should: $$(grep -m1 'XCHECK FAIL' $(UNRESET_DIR)/netlist-unreset.log)"
	@grep -m1 -A1 '^ERROR' $(UNRESET_DIR)/netlist-unreset.log
