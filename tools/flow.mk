# Tool command lines of the flow, included by the Makefile. Nothing outside
# tools/ names a tool, its options or its messages.

# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# layout: one script a stage, stopping at the first error
LAYOUT_RUN = laypnr -exit

# pictures, from the DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit

# the GDS merge
GDS_RUN = klayout -zz -r

# Messages that fail the flow: a constraint that matches nothing or does
# nothing, and any error.
SYNTH_FATAL = \[SDC-002\]|^ERROR
LAYOUT_FATAL = STA-03[0-9][0-9]\].* not found|STA-0471|^\[ERROR|^Error
GDS_FATAL = ^ERROR|cells without a layout

# Anything in the placement's check_setup report, which asks only for
# unconstrained endpoints, registers without a clock, loops, registers on
# several clocks and generated clocks without a master, fails CI.
UNCONSTRAINED = .

# Equivalence of the placed netlist with the RTL. The reference and the
# netlist leave out scan_out, which the RTL ties low, and the checker runs
# in the real folder with its inputs one level down, since it refuses paths
# through links. An x in the reference lets any value pass only where the
# reference's findings name one.
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(LIBERTY))))
define EQUIV_CHECK
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	@gatesyn ref --top prach -G SPATIAL_MACS=$(SPATIAL_MACS) $(addprefix --lib ,$(LIBERTY)) --all-boxes \
		--remove-port scan_out --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/prach.v \
		$(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	@python3 tools/eqcheck/drop_port.py $(FLOW_DIR)/placed.v scan_out $(EQUIV_DIR)/net/prach.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	@golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref/findings.txt \
		&& echo dont_care || echo free); \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
		tools/eqcheck/prach.yaml > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -v 'search is at work' run.log | tail -8; exit $$status; }
endef

# Simulation in four states, compiled and run at once on at most four
# threads. A run exits 1 on $error, $fatal or a failed assertion. Netlists
# run in zero delay, with the cells' specify blocks left out.
SIM_RUN = poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps
SIM_GATES = -nospecify
